# Cells barred from synthesis and from the layout's repairs. Each entry gives the patterns, the stages that
# bar them and the reason. An entry without stages records cells that were measured and admitted, and a cell
# that any other entry names stays barred in that entry's stages.
set barred_cells {
  {*xp*_ASAP7* *x1p*_ASAP7*} {}
    "the small sizes of the inverting gates and the complex gates that come only in them, admitted. With the
     two entries below barred, synthesis gives 36,559 cells and 9,779.0 um2 (SRAMs included) in place of 38,998
     and 10,386.3, and the die shrinks from 19,913 to 18,777 um2. Every pin has access, and detailed routing
     closed without a marker in all four placements. Global route ended with 0 to 17 tracks of overflow on
     edges with free tracks, against 0 to 1 with these cells barred (run record Small cell sizes
     admitted)"
  {INVxp33_ASAP7* NAND2xp33_ASAP7* AOI21xp33_ASAP7* AOI22xp33_ASAP7* OAI21xp33_ASAP7* OAI22xp33_ASAP7*} {synthesis layout}
    "the weakest size of six gates whose next size up has the same footprint, so they save no area and only
     drive less. Admitted, synthesis took 14,223 of them and its estimate missed the clock by 11 ps at
     9,772.6 um2, where it met it by 4 ps at 9,763.2 um2 without them (run record Small cell sizes
     admitted, lists A and C)"
  {OAI31xp67_ASAP7*} {synthesis layout}
    "its A1 pin is a 72 nm stub at the cell edge. Beside a scan flop's SI pin the router could not clear the
     M2 end-of-line rules there, and every marker that detailed routing left in the candidate layouts (2 to 4
     in three of eight) sat at one. The repairs bring it in by upsizing OAI31xp33 (run record Small cell
     sizes admitted)"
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
