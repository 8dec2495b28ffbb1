source [file join [file dirname [info script]] setup.tcl]
read_stage final
set ::clock_tree_built 1
set ::writing_views 1
read_constraints
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

read_spef -corner $corner $layout/final.spef
write_timing_model -corner $corner -library_name sdp_top_$corner $views/sdp_top_$corner.lib

# corner-free views once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sdp_top.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/sdp_top.v
  write_sdc $views/sdp_top.sdc
}
