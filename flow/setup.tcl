set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set netlist $::env(NETLIST)
set_thread_count 4

# physical libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram7_256x32}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

# threshold flavours used by synthesis; scan flops and clock gates are LVT
set netlist_file [open $netlist]
set flavours [lsort -unique [concat L [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} [read $netlist_file]]]]
close $netlist_file
set flavours [lsort -unique [string map {_ASAP7_75t_ {}} $flavours]]
puts "threshold flavours from the netlist: $flavours"

# timing libraries, slow and fast
# views for the top level are written one corner a session, so that no view takes another corner's delays
set corner_processes {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_processes [list $::env(VIEW_CORNER) [dict get $corner_processes $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_processes]
set vt_names {L LVT R RVT SL SLVT}
foreach {corner process} $corner_processes {
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

proc read_netlist {} {
  read_verilog $::netlist
  link_design sdp_top
}

proc read_stage {name} {
  read_db $::layout/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  # the platform leaves the power layers without resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# The timing repairs trade slack above zero for area, which left the four lanes' probe loops from 130 to
# 240 ps on one netlist. The layout stages hold each loop, from any register to an index SRAM's address
# pins, to 180 ps of margin; sign-off and the views time it against the clock alone.
proc hold_probe_loops {} {
  set address [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] \
    -filter "name =~ addr_in*"]
  set_max_delay [expr {$::core_period - 180}] -from [all_registers] -to $address
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# barred cells, from the list that synthesis reads too
source [expr {[info exists ::env(CELL_LIST)] ? $::env(CELL_LIST) : [file join [file dirname [info script]] cells.tcl]}]
set_dont_use [barred layout]

# The delay cells serve hold repair alone, where one takes the place of several small buffers. Elsewhere
# they stay barred, so that no port or setup repair takes one for a buffer.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The address nets of the index SRAMs are held untouched during hold repair, so that the short path from
# the load address is delayed on its own branch. A delay cell on the address net itself would sit in the
# probe loop.
source [file join [file dirname [info script]] .. tools repair_options.tcl]
proc repair_hold {margin {options {}}} {
  if {$options eq ""} {
    set options $::hold_repair_options
  }
  set address_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] -filter "name =~ addr_in*"]]
  set_dont_touch $address_nets
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::delay_cells
  unset_dont_touch $address_nets
}

proc write_stage {name} {
  write_db $::layout/$name.odb
  write_def $::layout/$name.def
  write_verilog $::layout/$name.v
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the net behind any buffers and inverters
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
