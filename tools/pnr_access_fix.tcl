# opens by metal alone, from the router's own wiring check
set open_nets [check_wiring]
