# ==========================================================================
# place.tcl : global placement, scan chains, repair, detailed placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Clock wires are priced at the values of M5, where the tree will mostly run,
# in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# Until the tree is built, each clock gate drives its whole gated net. Four of
# them side by side on one channel rail dropped 14.8 mV, so they keep apart.
set_placement_padding -masters [get_lib_cells $clock_gate_cells] \
  -left $clock_gate_padding -right $clock_gate_padding

# The slot multiplexers and the write-back merge are built from wide AND-OR
# cells whose pins fill M2 where they sit side by side. Their padding spreads
# them over the empty rows at the ends of the spine and the link band.
set spread_cells [get_cells -filter {ref_name !~ SDF* && ref_name !~ ICG*} $spread_patterns]
set_placement_padding -instances $spread_cells -left $spread_padding -right $spread_padding

# The destination and write registers, the write-back merge and the load
# unit's link band copy stay beside the banks. Left free, the placer pulls
# them into the spine, and the 512 bank write wires then climb the two centre
# channels of the lower lanes together with the bank bus.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set memory_lx [$core xMax]
set memory_ux [$core xMin]
set lane_bottom [$core yMax]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master_name in {fakeregfile_128x64 fakeram_256x64} && ![string match -nocase *import* [$inst getName]]} {
    set memory_lx [expr {min($memory_lx, [$box xMin])}]
    set memory_ux [expr {max($memory_ux, [$box xMax])}]
  } elseif {$master_name eq "fakeram_256x128"} {
    set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
  }
}
set margin [expr {round($writeback_margin * $dbu)}]
set writeback_region [odb::dbRegion_create $block writeback]
$writeback_region setRegionType INCLUSIVE
odb::dbBox_create $writeback_region [expr {$memory_lx - $margin}] [$core yMin] \
  [expr {$memory_ux + $margin}] $lane_bottom
set writeback_group [odb::dbGroup_create $writeback_region writeback]
set writeback_count 0
foreach inst [get_cells $writeback_patterns] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} continue
  $writeback_group addInst $db_inst
  incr writeback_count
}
puts [format "write-back region: %d cells in %.1f to %.1f um, up to %.1f um" $writeback_count \
  [expr {double($memory_lx - $margin) / $dbu}] [expr {double($memory_ux + $margin) / $dbu}] \
  [expr {double($lane_bottom) / $dbu}]]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Legalization treats a region as a fence for every other cell, and kept the
# clock taps of the banks 30 um from their pins, at the foot of the lane
# channels, where their wires dropped 18.5 mV on the short channel rails. The
# region has done its work once the cells are spread, so it goes before any
# cell is added or moved.
odb::dbGroup_destroy $writeback_group
odb::dbRegion_destroy $writeback_region

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------

# scan_en is held at 0 by case analysis in the function SDC, and a net under
# case analysis keeps its loads. The case is lifted for this repair alone, so
# that scan_en gets its port buffer and its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/2_place_paths.rpt

set scan_enable [[ord::get_db_block] findNet scan_en]
puts "scan_en drives [llength [$scan_enable getITerms]] pins directly"

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def
