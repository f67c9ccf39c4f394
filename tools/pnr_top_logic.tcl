# Both revisions of the top come from one netlist and are compared register
# by register, so the repair keeps the synthesized logic: no rebuilt cones,
# swapped pins, dropped inverters or copied clock gates, only sizes and buffers.
set_opt_config -keep_logic 1
