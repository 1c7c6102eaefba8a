# ==========================================================================
# taps.tcl : row cuts, stock taps and channel taps
# ==========================================================================

# --------------------------------------------------------------------------
# Rows out of the PHY halo and the M8 bands
# --------------------------------------------------------------------------

proc cut_rows {lx ly ux uy} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $uy || [$box yMax] <= $ly} continue
    if {[$box xMin] >= $ux || [$box xMax] <= $lx} continue

    set row_site   [$row getSite]
    set row_orient [$row getOrient]
    set row_name   [$row getName]
    set row_y      [$box yMin]
    set left_sites  [expr {max(0, ($lx - [$box xMin]) / $::site_width)}]
    set right_x     [expr {[$box xMin] + int(ceil(double($ux - [$box xMin]) / $::site_width)) * $::site_width}]
    set right_sites [expr {max(0, ([$box xMax] - $right_x) / $::site_width)}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${row_name}_left $row_site [$box xMin] $row_y \
        $row_orient HORIZONTAL $left_sites $::site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${row_name}_right $row_site $right_x $row_y \
        $row_orient HORIZONTAL $right_sites $::site_width
    }
  }
}

set halo_box [$phy_blockage getBBox]
cut_rows [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]
foreach band $m8_bands {
  lassign $band strap_y band_low band_high
  cut_rows $core_lx $band_low $core_ux $band_high
}

# --------------------------------------------------------------------------
# Stock taps
# --------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_y

# --------------------------------------------------------------------------
# Channel taps
# --------------------------------------------------------------------------

# The stock insertion leaves rows under 14 um beside a macro without a tap,
# which covers every pod channel. Each such row gets one tap at its middle.
set tap_cell  [$db findMaster $tap_master]
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend tap_boxes [$inst getBBox]
  }
}

set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tap_boxes {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue

  set sites [$row getSiteCount]
  set tap_sites [expr {[$tap_cell getWidth] / $site_width}]
  if {$sites < $tap_sites} continue
  set tap_x [expr {[$box xMin] + (($sites - $tap_sites) / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_cell TAP_CHANNEL_$channel_taps]
  $tap setOrient [$row getOrient]
  $tap setLocation $tap_x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr channel_taps
}
puts "taps: [llength $tap_boxes] from the stock insertion, $channel_taps in channels"
