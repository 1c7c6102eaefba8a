# ==========================================================================
# floorplan.tcl : outline, macros, taps, grid, pins, scan flops
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set lane_master [$db findMaster fakeram_256x128]
set ram_width   [$lane_master getWidth]
set ram_height  [$lane_master getHeight]

# Pods stand back to back on the site grid, so each pod is rounded up to whole
# sites.
set channel      [expr {round($pod_channel * $dbu)}]
set right_offset [expr {int(ceil(double($ram_width + $channel) / $site_width)) * $site_width}]
set pod_pitch    [expr {int(ceil(double($right_offset + $ram_width) / $site_width)) * $site_width}]

# The M4 pins and obstructions of two SRAMs back to back reach their edges, so
# they keep at least the M4 spacing apart. The term SRAM steps left for it, by
# a step that keeps its pins where they were against the M3 and M5 tracks.
set tech       [$db getTech]
set macro_gap  [[$tech findLayer M4] getSpacing]
set macro_step $site_width
foreach layer {M3 M5} {
  set pitch [[$tech findLayer $layer] getPitch]
  set a $macro_step
  set b $pitch
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set macro_step [expr {$macro_step / $a * $pitch}]
}
while {$pod_pitch - $right_offset - $ram_width < $macro_gap} {
  set right_offset [expr {$right_offset - $macro_step}]
}
set core_width   [expr {$pods_per_band * $pod_pitch}]

set top_rows   [expr {int(ceil($top_strip_height * $dbu / $row_height))}]
set lane_rows  [expr {int(ceil(double($ram_height) / $row_height))}]
set spine_rows [expr {int(ceil($spine_height * $dbu / $row_height))}]
set link_rows  [expr {int(ceil($link_band_height * $dbu / $row_height))}]
set core_rows  [expr {$top_rows + 2 * $lane_rows + $spine_rows + $link_rows}]
set core_height [expr {$core_rows * $row_height}]

set margin     [expr {round($core_margin * $dbu)}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, pod pitch %.3f um, channel %.3f um" \
  [um $die_width] [um $die_height] [um $core_width] [um $core_height] \
  [um $pod_pitch] [um [expr {$right_offset - $ram_width}]]]
puts [format "bands (rows): top %d, lanes %d, spine %d, link %d" $top_rows $lane_rows $spine_rows $link_rows]

# --------------------------------------------------------------------------
# Supply strap positions
# --------------------------------------------------------------------------

# M9 runs at a quarter of the pod pitch, with one VDD and VSS pair centred on
# each channel, so every lane SRAM and every channel gets both nets. A strap
# offset gives the centre line of the first strap, not its edge.
set strap_pair  [expr {2 * $strap_width + $strap_spacing}]
set m9_pair     [expr {2 * $m9_width + $strap_spacing}]
set m9_pitch    [expr {[um $pod_pitch] / 4.0}]
set channel_mid [expr {[um [expr {$ram_width + $right_offset}]] / 2.0}]
set m9_offset   [expr {fmod($channel_mid - $m9_pair / 2.0 + $m9_width / 2.0, $m9_pitch)}]

# --------------------------------------------------------------------------
# Macros and scan flops
# --------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/scan_swap.tcl

# --------------------------------------------------------------------------
# M8 strap bands
# --------------------------------------------------------------------------

# M8 runs parallel to the rails, so a strap would cut off every rail of the
# other net beneath it. Each M8 pair therefore lies over a band without rows,
# one across the PHY at half its height and one at the middle of the spine.
set phy_box     [$phy getBBox]
set band_margin [expr {$m8_row_margin * $row_height}]
set band_height [expr {round($strap_pair * $dbu)}]
set m8_bands {}
foreach middle [list [expr {([$phy_box yMin] + [$phy_box yMax]) / 2}] \
                     [expr {($spine_bottom + $spine_top) / 2}]] {
  set strap_y [snap_y [expr {$middle - $band_height / 2}]]
  lappend m8_bands [list $strap_y [expr {$strap_y - $band_margin}] \
    [expr {$strap_y + $band_height + $band_margin}]]
}

# --------------------------------------------------------------------------
# Taps, grid, pins
# --------------------------------------------------------------------------

source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------

set core_box  [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization: %.2f %% (cells, taps and macros over a core of %.1f um2)" \
  [expr {100.0 * $used_area / $core_area}] $core_area]

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
