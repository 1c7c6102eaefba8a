# ==========================================================================
# place.tcl : timing-driven global and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# --------------------------------------------------------------------------
# Repair and detailed placement
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def
