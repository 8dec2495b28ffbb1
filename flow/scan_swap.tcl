# every plain flop but the reset synchronizers' becomes a scan flop with the same QN
set block [ord::get_db_block]

# reset synchronizer stages: a chain of flops from a reset port, found by connection
set reset_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] eq "INPUT" && [string match *rst_n [$port getName]] && [$port getNet] ne "NULL"} {
    lappend reset_nets [$port getNet]
  }
}
set reset_stages {}
for {set depth 0} {$depth < 8} {incr depth} {
  set found 0
  foreach inst [$block getInsts] {
    if {[dict exists $reset_stages $inst] || ![regexp {^DFF} [[$inst getMaster] getName]]} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [source_net $data] in $reset_nets} {
      dict set reset_stages $inst 1
      lappend reset_nets [[$inst findITerm QN] getNet]
      incr found
    }
  }
  if {$found == 0} {
    break
  }
}

set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN} [[$inst getMaster] getName]] || [dict exists $reset_stages $inst]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  # until the chains are stitched, each flop shifts into itself
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable SI $output] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![dict exists $reset_stages $inst]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan flops: $swapped swapped; reset synchronizer flops kept: [lsort [lmap inst [dict keys $reset_stages] {$inst getName}]]"
