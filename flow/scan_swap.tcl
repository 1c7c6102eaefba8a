# ==========================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ==========================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. The
# first stage of each synchronizer stays a plain flop, so no chain can end on it.
# SE joins scan_en at once, and SI is left open until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue
  set name [$inst getName]
  if {[string match *stage1_q* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set connections {}
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      lappend connections $term $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept synchronizer first stages kept"
