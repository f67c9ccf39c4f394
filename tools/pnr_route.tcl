# laypnr's router weighs slack unless told not to, and then widens and lifts
# late nets where the lane is already crowded; OpenROAD's does not
lappend route_options -no_timing

# a call that has not closed within the limit stops with its markers left,
# and the next call, or the stage's report, takes over from there
lappend route_options -droute_time_limit $::env(ROUTE_CALL_SECONDS)
