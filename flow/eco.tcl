# ==========================================================================
# eco.tcl : repair on extracted wires, reroute, fill
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set constraints_file $sdc_file
read_sdc $constraints_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters [get_lib_cells $clock_gate_cells] \
  -left $clock_gate_padding -right $clock_gate_padding

# Extraction drops the router's patches, so it never runs on a database that
# is written afterwards. ASAP7 has one set of rules, read into both corners.
define_process_corner -ext_model_index 0 X
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# --------------------------------------------------------------------------
# Violations on the routed wires
# --------------------------------------------------------------------------

extract_both $build_dir/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/5_route_electrical.rpt
set routed_slew_misses [sta::max_slew_violation_count]
set routed_cap_misses  [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "routed: $routed_slew_misses slew and $routed_cap_misses capacitance violations"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The repair prices its own changes on global route wires, while every
# untouched net keeps its extracted values.
# Case analysis hides the slew of the scan enable and reset bypass nets,
# which sign-off still judges, so they are repaired with it off.
# --------------------------------------------------------------------------
# SRAM clock taps by routed arrival
# --------------------------------------------------------------------------

# The taps were hung at the tree stage on estimated wires. Routed, the wire
# from a tree net to a tap far from it is several times slower than the
# estimate, so those SRAM pins lag. Each pass fits the taps' delay against
# the distance to their tree net from the extracted arrivals, moves every tap
# whose lead at SS is out of the window, and routes the moved nets again.
source $flow_dir/clock_taps.tcl
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set sram_taps {}
foreach inst [$block getInsts] {
  if {![string match $tap_prefix* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] in $sram_masters} {
      lappend sram_taps [list $inst $load]
    }
  }
}

# The root of a tap is the first net above it that a buffer does not drive.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc tap_distance {tap_inst net} {
  lassign [box_centre [$tap_inst getBBox]] x y
  lassign [box_centre [[[$net getFirstOutput] getInst] getBBox]] driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
}

proc tap_delay {tap_inst iterm} {
  set net [[$tap_inst findITerm A] getNet]
  return [expr {[get_property [sta_pin $iterm] arrival_max_rise] - \
    [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise]}]
}

# Mid-level nets of the tree drive few buffers, so here each may take a few
# more taps than at the tree stage.
set taps_per_net $eco_taps_per_net
for {set pass 1} {$pass <= $eco_tap_passes} {incr pass} {
  # Delay of a tap against the distance to its tree net, least squares
  set sums {0.0 0.0 0.0 0.0}
  foreach entry $sram_taps {
    lassign $entry tap_inst iterm
    set distance [tap_distance $tap_inst [[$tap_inst findITerm A] getNet]]
    set delay [tap_delay $tap_inst $iterm]
    lassign $sums sum_x sum_y sum_xx sum_xy
    set sums [list [expr {$sum_x + $distance}] [expr {$sum_y + $delay}] \
      [expr {$sum_xx + $distance * $distance}] [expr {$sum_xy + $distance * $delay}]]
  }
  lassign $sums sum_x sum_y sum_xx sum_xy
  set count [llength $sram_taps]
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
  set slope [expr {max(0.0, $slope)}]
  set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
  puts [format "clock taps, pass %d: delay %.1f ps + %.3f ps/um" $pass $intercept $slope]

  set taps_on_net [dict create]
  foreach entry $sram_taps {
    dict incr taps_on_net [[[[lindex $entry 0] findITerm A] getNet] getName]
  }

  global_route -start_incremental
  set moved 0
  foreach entry $sram_taps {
    lassign $entry tap_inst iterm
    set registers [register_arrival $iterm max]
    set lead [expr {$registers - [get_property [sta_pin $iterm] arrival_max_rise]}]
    if {abs($lead - $sram_clock_lead) <= $eco_lead_tolerance} continue
    set tap_input [$tap_inst findITerm A]
    set old_net   [$tap_input getNet]
    dict incr taps_on_net [$old_net getName] -1
    lassign [box_centre [$tap_inst getBBox]] x y
    set net [pick_tree_net [tree_root $old_net] $x $y [expr {$registers - $sram_clock_lead}] \
      $intercept $slope $eco_hang_radius]
    puts [format "clock tap %-16s %-46s lead %6.1f ps, %s -> %s" [$tap_inst getName] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $lead [$old_net getName] [$net getName]]
    if {$net ne $old_net} {
      $tap_input disconnect
      $tap_input connect $net
      incr moved
    }
  }
  puts "clock taps, pass $pass: $moved of [llength $sram_taps] moved"
  global_route -end_incremental
  if {$moved == 0} break
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations
  extract_both $build_dir/6_taps.spef
}

# Taps still out of the window are sized a step a pass, which moves their
# own delay without loading the tree.
for {set pass 1} {$pass <= $eco_size_passes} {incr pass} {
  global_route -start_incremental
  set sized 0
  foreach entry $sram_taps {
    lassign $entry tap_inst iterm
    set lead [expr {[register_arrival $iterm max] - [get_property [sta_pin $iterm] arrival_max_rise]}]
    set step 0
    if {$lead < $sram_clock_lead - $eco_lead_tolerance} {
      set step 1
    } elseif {$lead > $sram_clock_lead + $eco_lead_tolerance} {
      set step -1
    }
    set index [lsearch -exact $tap_sizes [[$tap_inst getMaster] getName]]
    set next [expr {$index + $step}]
    if {$step == 0 || $index < 0 || $next < 0 || $next >= [llength $tap_sizes]} continue
    $tap_inst swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $next]]
    incr sized
    puts [format "clock tap %-16s lead %6.1f ps, now %s" [$tap_inst getName] $lead [lindex $tap_sizes $next]]
  }
  puts "clock taps, size pass $pass: $sized of [llength $sram_taps] sized"
  if {$sized > 0} {
    detailed_placement
  }
  global_route -end_incremental
  if {$sized == 0} break
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations
  extract_both $build_dir/6_taps.spef
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -output_drc $build_dir/6_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $build_dir/6_final.v

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_both $build_dir/6_final.spef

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
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/6_final_electrical.rpt
set final_slew_misses [sta::max_slew_violation_count]
set final_cap_misses  [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "final: $final_slew_misses slew and $final_cap_misses capacitance violations"

# --------------------------------------------------------------------------
# Summary for the checks
# --------------------------------------------------------------------------

# A signal net with two or more terminals and no wire is unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set router_violations 0
if {[file exists $build_dir/6_eco_drc.rpt]} {
  set report [open $build_dir/6_eco_drc.rpt]
  set router_violations [regexp -all {violation type} [read $report]]
  close $report
}
set summary [open $build_dir/6_final_summary.txt w]
puts $summary "unrouted_nets      $unrouted"
puts $summary "router_violations  $router_violations"
puts $summary [format "setup_wns_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [sta::worst_slack -min]]
puts $summary "slew_violations    $final_slew_misses"
puts $summary "cap_violations     $final_cap_misses"
close $summary

# PHY paths, transmit into its pins and receive from them
foreach corner {slow fast} {
  puts "== phy paths at $corner"
  report_checks -path_delay min_max -corner $corner -to [get_pins $phy_instance/tx*] -format end -digits 1
  report_checks -path_delay min_max -corner $corner -through [get_pins $phy_instance/rx*] -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
