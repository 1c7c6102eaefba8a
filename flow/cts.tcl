# ==========================================================================
# cts.tcl : clock trees, macro clock pins, setup and hold repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/2_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Legalization keeps the spacing that placement gave.
set_placement_padding -masters [get_lib_cells $clock_gate_cells] \
  -left $clock_gate_padding -right $clock_gate_padding
set spread_cells [get_cells -filter {ref_name !~ SDF* && ref_name !~ ICG*} $spread_patterns]
set_placement_padding -instances $spread_cells -left $spread_padding -right $spread_padding

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would give the memories and the PHY a macro tree of their
# own, balanced apart from the registers. Their clock pins are taken off clk
# here and joined again once the register tree stands.
set held_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $sram_masters} {
    set lead $sram_clock_lead
  } elseif {[$inst getName] eq $phy_instance} {
    set lead $phy_clock_lead
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    lappend held_pins [list $iterm [$iterm getNet] $lead]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $held_pins]"

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The trunks run without the double spacing of a non-default rule, because
# they cross the crowded rows above the banks and in the spine.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr
detailed_placement
estimate_parasitics -placement

source $flow_dir/clock_taps.tcl
source $flow_dir/sram_clock.tcl

# --------------------------------------------------------------------------
# PHY clock pin on the register tree
# --------------------------------------------------------------------------

# The PHY clock pin hangs on the branch of its transmit registers, so that
# the two clock paths share all but their last levels. On another branch
# the derates act on about 100 ps of tree apart on each side, and every
# transmit pin needed hold buffers that cost 82 ps of its setup share.
set taps_on_net [dict create]
set tried [dict create]
set taps {}
set sram_pins {}
foreach held $held_pins {
  lassign $held iterm root lead
  if {[[$iterm getInst] getName] ne $phy_instance} {
    lappend sram_pins $iterm
    continue
  }
  set cell [get_cells [[$iterm getInst] getName]]
  set nets [branch_nets [neighbour_registers $cell 0]]
  set target [expr {[register_arrival $iterm max] - $lead}]
  lassign [box_centre [$iterm getBBox]] x y
  set net [pick_tree_net $nets $x $y $target $tap_delay_guess]
  $iterm connect $net
  set tap_name ${tap_prefix}phy
  insert_buffer -buffer_cell $phy_tap_buffer -net [$net getName] -load_pins [sta_pin $iterm] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $tap_name -net_name $tap_name
  lappend taps [list $iterm $nets $lead [[[$iterm getNet] getFirstOutput] getInst]]
}
detailed_placement
estimate_parasitics -placement

# Later passes know the tap's real delay and move it when it missed its
# target by more than the tolerance. A net tried before is not tried again,
# and the tap then stays on the best net measured.
for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  set moved 0
  foreach tap $taps {
    lassign $tap iterm nets lead tap_inst
    set target  [expr {[register_arrival $iterm max] - $lead}]
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    set tap_input [$tap_inst findITerm A]
    set old_net   [$tap_input getNet]
    dict set tried [$old_net getName] [list $old_net [expr {abs($arrival - $target)}]]
    puts [format "phy clock tap, pass %d: arrival %.1f ps, target %.1f ps, on %s" $pass $arrival $target \
      [$old_net getName]]
    if {abs($arrival - $target) <= $tap_tolerance} continue
    set tap_delay [expr {$arrival - [get_property [sta_pin [$old_net getFirstOutput]] arrival_max_rise]}]
    dict incr taps_on_net [$old_net getName] -1
    lassign [box_centre [$tap_inst getBBox]] x y
    set net [pick_tree_net $nets $x $y $target $tap_delay]
    if {[dict exists $tried [$net getName]]} {
      set best [lindex [lsort -real -index 1 [dict values $tried]] 0 0]
      if {$best ne $old_net} {
        $tap_input disconnect
        $tap_input connect $best
      }
      puts "phy clock tap: stays on [$best getName], the best net measured"
      continue
    }
    $tap_input disconnect
    $tap_input connect $net
    incr moved
  }
  estimate_parasitics -placement
  if {$moved == 0} break
}

# --------------------------------------------------------------------------
# SRAM clock branch
# --------------------------------------------------------------------------

# The branch starts on the net of the tree's root buffer.
set port_net [[$block findBTerm clk] getNet]
set take_off "NULL"
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
    set take_off [[$root_buffer findITerm Y] getNet]
  }
}
if {$take_off eq "NULL"} {
  error "no root buffer on clk"
}
foreach iterm $sram_pins {
  $iterm connect $take_off
}

set columns [open_columns]
set bands [sram_bands $sram_pins]
set branch {}
set index 0
foreach band $bands {
  set row  [band_row $band]
  set name $sram_prefix$index
  set leaves [band_leaves $band]
  set band_root [band_tree $take_off $leaves [band_depth $leaves] $row ${name}_ $sram_root_fanout]
  set path [chain_path [inst_location $root_buffer] [inst_location $band_root] $columns]
  set stages [min_stages $path]
  set chain [build_chain $take_off $band_root $path $stages ${name}_chain]
  lappend branch [list $band $band_root $path $chain $name]
  puts [format "sram clock band %d: %d pins, row at %.2f um, chain of %.0f um, %d stages" \
    $index [llength $band] $row [path_length $path] $stages]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Each pass sets a band's stage count from its error and the measured delay
# of one stage, never below the count that its length needs.
for {set pass 1} {$pass <= $sram_clock_passes} {incr pass} {
  set changed 0
  set updated {}
  foreach entry $branch {
    lassign $entry band band_root path chain name
    set error [band_error $band]
    set delay [stage_delay $chain]
    set stages [expr {max([min_stages $path], [llength $chain] + round($error / $delay))}]
    puts [format "sram clock %s, pass %d: lead error %+.1f ps, stage %.1f ps, %d -> %d stages" \
      $name $pass $error $delay [llength $chain] $stages]
    if {$stages != [llength $chain]} {
      if {[llength $chain] > 0} {
        remove_buffers [lmap stage $chain {get_cells [$stage getName]}]
      }
      set chain [build_chain $take_off $band_root $path $stages ${name}_chain]
      incr changed
    }
    lappend updated [list $band $band_root $path $chain $name]
  }
  set branch $updated
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# The band root takes the size that leaves the smallest error.
foreach entry $branch {
  lassign $entry band band_root path chain name
  set best ""
  set best_error 1e9
  foreach size $sram_root_sizes {
    $band_root swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [band_error $band]
    if {abs($error) < $best_error} {
      set best $size
      set best_error [expr {abs($error)}]
    }
  }
  $band_root swapMaster [[ord::get_db] findMaster $best]
  puts [format "sram clock %s: root %s, lead error %.1f ps" $name $best $best_error]
}
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Constraints behind the tree
# --------------------------------------------------------------------------

# Port delays count from the mean register arrival, which the tree has just set.
set ::clock_tree_built 1
set constraints_file $sdc_file
read_sdc $constraints_file
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization

# Hold is repaired with scan_en free, so that the shift paths into SI get
# their buffers too.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock reports
# --------------------------------------------------------------------------

# Spread of the arrivals at register clock pins alone, without the clock
# gates and macros that the stock reports count as skew.
foreach clock {clk hclk} {
  foreach kind {max min} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![get_property $pin is_register_clock]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
      lappend arrivals [get_property $pin arrival_${kind}_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "%s registers at %s: %d pins, arrival min %.1f mean %.1f max %.1f, spread %.1f ps" \
      $clock [dict get {max SS min FF} $kind] [llength $arrivals] [lindex $arrivals 0] \
      [mean $arrivals] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

foreach corner {slow fast} {
  puts "== clocks at $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

# Lead of each macro clock pin over its registers, late arrivals at SS and
# early arrivals at FF.
set sram_lead_slow {}
set sram_lead_fast {}
foreach held $held_pins {
  lassign $held iterm root lead
  set cell [get_cells [[$iterm getInst] getName]]
  set pin  [sta_pin $iterm]
  set lead_slow [expr {[register_arrival $iterm max] - [get_property $pin arrival_max_rise]}]
  set lead_fast [expr {[register_arrival $iterm min] - [get_property $pin arrival_min_rise]}]
  puts [format "lead %-48s %6.1f ps at SS %6.1f ps at FF" [get_full_name $pin] $lead_slow $lead_fast]
  if {[get_full_name $cell] eq $phy_instance} {
    puts [format "phy clock pin: registers minus pin %.1f ps at SS, %.1f ps at FF" $lead_slow $lead_fast]
  } else {
    lappend sram_lead_slow $lead_slow
    lappend sram_lead_fast $lead_fast
  }
}
foreach corner {slow fast} {
  set leads [lsort -real [set sram_lead_$corner]]
  puts [format "sram clock lead at %s: min %.1f mean %.1f max %.1f ps over %d pins" \
    $corner [lindex $leads 0] [mean $leads] [lindex $leads end] [llength $leads]]
}

# --------------------------------------------------------------------------
# Hold reports
# --------------------------------------------------------------------------

set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    lappend sram_inputs $pin
  }
}
set sram_hold 1e9
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $sram_hold} {
    set sram_hold $slack
  }
}
puts [format "worst hold slack at sram inputs: %.1f ps" $sram_hold]

# A new cell counts for the memories when its chain of new cells ends there.
proc feeds_sram {inst depth} {
  if {$depth > 16} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[[$next getMaster] getName] in $::sram_masters} {
        return 1
      }
      if {![dict exists $::cells_before [$next getName]] && [feeds_sram $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set hold_cells 0
set hold_cells_sram 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  incr hold_cells
  incr hold_cells_sram [feeds_sram $inst 0]
}
puts "hold cells: $hold_cells in all, $hold_cells_sram on sram inputs"

# --------------------------------------------------------------------------
# Timing reports and database
# --------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "== timing at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $build_dir/4_cts_paths.rpt
report_checks -path_delay max -through [get_pins $phy_instance/*] -group_path_count 4 \
  -digits 1 >> $build_dir/4_cts_paths.rpt

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
