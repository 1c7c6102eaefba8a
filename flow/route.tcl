# ==========================================================================
# route.tcl : global and detailed route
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
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set constraints_file $sdc_file
read_sdc $constraints_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set_placement_padding -masters [get_lib_cells $clock_gate_cells] \
  -left $clock_gate_padding -right $clock_gate_padding
set spread_cells [get_cells -filter {ref_name !~ SDF* && ref_name !~ ICG*} $spread_patterns]
set_placement_padding -instances $spread_cells -left $spread_padding -right $spread_padding

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set congestion_report $build_dir/5_route_congestion.rpt
file delete -force $congestion_report
global_route -verbose -allow_congestion \
  -guide_file $build_dir/5_route.guide \
  -congestion_report_file $congestion_report

# --------------------------------------------------------------------------
# Repair on global route wires
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Gate to detailed route
# --------------------------------------------------------------------------

# The report lists each gcell edge whose usage passes its derated capacity,
# which keeps the reserve of the layer adjustment for the detailed router, and
# no file means none. Detailed routing starts only with the reserve in use on
# at most route_overflow_limit edges.
set reserve_edges 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set reserve_edges [regexp -all {violation type} [read $report]]
  close $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set global_setup [sta::worst_slack -max]
set global_hold  [sta::worst_slack -min]
puts [format "global route: reserve in use on %d gcell edges, slack %.1f ps setup, %.1f ps hold" \
  $reserve_edges $global_setup $global_hold]
if {$reserve_edges > $route_overflow_limit} {
  error "global route uses the reserve on $reserve_edges gcell edges, more than $route_overflow_limit"
}
if {$global_setup < -$route_slack_limit || $global_hold < -$route_slack_limit} {
  error [format "global route slack %.1f ps setup, %.1f ps hold, beyond %.1f ps" \
    $global_setup $global_hold $route_slack_limit]
}

# ASAP7 has no antenna rules, so this finds nothing unless the kit gains them.
if {[check_antennas] > 0} {
  repair_antennas
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set route_start [clock seconds]
detailed_route \
  -output_drc $build_dir/5_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $route_start}] s"

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
