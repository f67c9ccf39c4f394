# the tree builder spends skew on timing unless a limit bounds it
lappend cts_options -max_skew $::env(CTS_MAX_SKEW)
