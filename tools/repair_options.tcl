# Options of the router's timing repair that the flow's scripts pass on. By default its hold repair also
# pads ends that meet the margin narrowly, which took about 300 of the 485 hold buffers after the clock tree
# on one run; -hold_missed_only stops that. The routed stage's repair aims the ends it mends 5 ps further,
# since wiring the new buffers moved such ends by up to 8 ps.
set hold_repair_options {-hold_missed_only}
set routed_hold_repair_options {-hold_missed_only -hold_beyond 5}
