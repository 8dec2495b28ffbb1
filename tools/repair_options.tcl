# Options of the router's hold repair that the flow's repair_hold passes on. By default the repair also
# pads ends that meet the margin narrowly on the nets it mends; -hold_missed_only stops that.
# -setup_margin keeps 25 ps of setup where hold repair would take it: on an input that also reaches late
# registers, the repair otherwise put its delay on the shared input (layout route-32).
set hold_repair_options {-hold_missed_only -setup_margin 25}
