# ==========================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ==========================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {}
}

# --------------------------------------------------------------------------
# Feed-throughs of the netlist
# --------------------------------------------------------------------------

# The netlist ties each scan output to its input until the chains exist. The
# buffer between them is removed, and the output port is joined to its chain
# further down.
set chain_count [expr {$scan_clk_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net    [port_net "scan_in\[$chain\]"]
  set out_net   [port_net "scan_out\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  $out_bterm disconnect
  if {$out_net ne $in_net} {
    set driver [net_driver $out_net]
    if {[lindex $driver 0] eq "inst"} {
      odb::dbInst_destroy [[lindex $driver 1] getInst]
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  set stray [llength [$in_net getITerms]]
  if {$stray > 0} {
    error "scan_in\[$chain\] still drives $stray pins after the feed-through was removed"
  }
}

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

# The clock is traced back from CLK through clock gates and buffers to a port.
set domain_of_net [dict create]

proc clock_source {net} {
  set seen {}
  set origin none
  while {$net ne "NULL" && [llength $seen] < 32} {
    set name [$net getName]
    if {[dict exists $::domain_of_net $name]} {
      set origin [dict get $::domain_of_net $name]
      break
    }
    lappend seen $name
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[lindex $driver 0] eq "port"} {
      set origin [lindex $driver 1]
      break
    }
    set inst [[lindex $driver 1] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $seen {
    dict set ::domain_of_net $name $origin
  }
  return $origin
}

set flops_by_domain [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_domain $domain]} {
    error "scan flop [$inst getName] is clocked from $domain, not clk or hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $domain [list $inst $x $y]
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Flops are split into equal groups, first by x and then by y, and each group
# is walked as a serpentine over stripes of the given height.
proc serpentine {flops stripe} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

set stripe [expr {round($scan_stripe_height * $dbu)}]
set chains {}
foreach column [split_even [lsort -integer -index 1 [dict get $flops_by_domain clk]] $scan_columns] {
  foreach group [split_even [lsort -integer -index 2 $column] [expr {$scan_clk_chains / $scan_columns}]] {
    lappend chains [serpentine $group $stripe]
  }
}
lappend chains [serpentine [dict get $flops_by_domain hclk] $stripe]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# The chain list is the expected order for the scan shift simulation.
set chain_list [open $build_dir/scan_chains.txt w]
set chain 0
foreach flops $chains {
  puts $chain_list [format "chain %d %s %d" $chain \
    [expr {$chain < $scan_clk_chains ? "clk" : "hclk"}] [llength $flops]]
  foreach inst $flops {
    puts $chain_list "  [$inst getName]"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts [format "scan chain %2d: %-4s %5d flops" $chain \
    [expr {$chain < $scan_clk_chains ? "clk" : "hclk"}] [llength $flops]]
  incr chain
}
close $chain_list
