source [file join [file dirname [info script]] setup.tcl]
read_stage final
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# timing models are of mode func; a session in mode shift writes only its constraints
if {$mode eq "func"} {
  read_spef -corner $corner $layout/final.spef
  write_timing_model -corner $corner -library_name sdp_top_$corner $views/sdp_top_$corner.lib
}

# constraints of each mode, and the corner-free views, from the slow sessions; mode func at either grade
if {$corner eq "slow" && $mode eq "func"} {
  foreach {name period} {sdp_top_func 1000 sdp_top_func_1g1 909} {
    set ::env(CORE_PERIOD_PS) $period
    read_sdc $::env(SDC)
    write_sdc $views/$name.sdc
  }
} elseif {$corner eq "slow"} {
  write_sdc $views/sdp_top_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/sdp_top.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/sdp_top.v
}
