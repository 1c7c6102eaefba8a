# ==========================================================================
# repair.tcl : ECO repair on extracted wires, fill, final database
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $route_threads

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/3_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Extraction drops the router's patches, so it never runs on a database that
# is written afterwards.
define_process_corner -ext_model_index 0 X
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_stage {label} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] $slew $cap]
}

# --------------------------------------------------------------------------
# Violations on the routed wires
# --------------------------------------------------------------------------

extract_both $build_dir/3_route.spef
report_stage routed
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells ${eco_prefix}_*]] \
  -format end -digits 1

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Start cells and nets are kept as they are, so the repair can only size the
# new cells and buffer the nets that join them. Without that, hold padding
# also takes start endpoints that meet hold with less than the margin. Case
# analysis hides the slew of the scan enable and reset bypass nets, which
# sign-off still judges.
set new_names [dict create]
set free_nets [dict create]
foreach inst [eco_new_cells $block] {
  dict set new_names [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set free_nets [$net getName] 1
    }
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $new_names]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [dict keys $free_nets]]
puts "eco repair: [dict size $new_names] new cells and [dict size $free_nets] nets open to the repair"
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getLocation]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_repair_setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# The repair shifts a neighbour aside when it sizes a cell up, start cells
# included. Each start cell goes back to its place, and the placement below
# moves the new cell instead.
set restored 0
dict for {name location} $cells_before {
  if {[dict exists $new_names $name] || [string match ${eco_prefix}_* $name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
}
puts "eco repair: $restored start cells put back in place"

# Buffers of the repair take the ECO's prefix, so they can be found by name.
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst rename ${eco_prefix}_buffer_[incr buffers]
  }
}
set buffer_nets 0
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    $net rename ${eco_prefix}_buffer_net_[incr buffer_nets]
  }
}
puts "eco repair: $buffers cells and $buffer_nets nets added"

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[string match ${eco_prefix}_* [$inst getName]]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_route -end_incremental
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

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
report_stage final
report_design_area
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "== timing at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells ${eco_prefix}_*]] \
  -format end -digits 1
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/6_final_electrical.rpt
set final_slew_misses [sta::max_slew_violation_count]
set final_cap_misses  [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# --------------------------------------------------------------------------
# Summary for the checks
# --------------------------------------------------------------------------

# A signal net with two or more terminals and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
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
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
