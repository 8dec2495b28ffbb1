# Options of the router's hold repair that the flow's repair_hold passes on. By default the repair also
# pads ends that meet the margin narrowly on the nets it mends; -hold_missed_only stops that.
set hold_repair_options {-hold_missed_only}
