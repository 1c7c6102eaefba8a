# ==========================================================================
# groute.tcl : global route of the repaired placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

global_route -allow_congestion -verbose \
  -guide_file $build_dir/3_groute.guide \
  -congestion_report_file $build_dir/3_groute_congestion.rpt

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/3_groute_paths.rpt

write_db  $build_dir/3_groute.odb
write_def $build_dir/3_groute.def
