# the tree evened out on the global routes, with the limit that built it
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -rounds 3
hold_clock_trunk
