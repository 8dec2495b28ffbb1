# Cells barred from synthesis and from the layout's repairs. Each entry gives the patterns, the stages that
# bar them and the reason.
set barred_cells {
  {*xp*_ASAP7* *x1p*_ASAP7*} {synthesis layout}
    "the weakest sizes of the inverting gates and several complex gates; barred by the platform to ease
     congestion, and not yet measured on this design"
  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*} {synthesis layout}
    "delay cells, freed for hold repair alone, where one takes the place of several small buffers"
  {SDF*} {synthesis}
    "scan flops are swapped in for DFFHQNx1 after the floorplan"
  {SDFL*} {layout}
    "falling-edge scan flops; every register of the design takes the rising edge"
  {DHL* DLL*} {synthesis}
    "latches; the design holds none, and sign-off's structure check lists every latch"
  {DFFL*} {synthesis}
    "falling-edge flops; every register of the design takes the rising edge"
  {DFFASRHQN*} {synthesis}
    "flops with asynchronous set and reset, which have no scan twin; the design resets synchronously"
  {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL} {synthesis}
    "one flop, LVT DFFHQNx1, whose scan twin SDFHx1 takes its place after the floorplan"
  {DFFHQx4_*} {layout}
    "no scan twin, so a repair must not bring one in"
  {ICG*} {layout}
    "clock gates are instantiated in the RTL alone, and a repair must not add one"
}

proc barred {stage} {
  set patterns {}
  foreach {names stages reason} $::barred_cells {
    if {$stage in $stages} {
      lappend patterns {*}$names
    }
  }
  return $patterns
}
