# ==========================================================================
# macros.tcl : lane pods, link band memories and the PHY
# ==========================================================================

set core_box [$block getCoreArea]
set core_lx  [$core_box xMin]
set core_ly  [$core_box yMin]
set core_ux  [$core_box xMax]
set core_uy  [$core_box yMax]

proc snap_x {x} {
  set offset [expr {$x - $::core_lx}]
  return [expr {$::core_lx + int(round(double($offset) / $::site_width)) * $::site_width}]
}

proc snap_y {y} {
  set offset [expr {$y - $::core_ly}]
  return [expr {$::core_ly + int(round(double($offset) / $::row_height)) * $::row_height}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Lane pods
# --------------------------------------------------------------------------

# The router reaches a macro pin only on a track of the pin's layer. The lane
# SRAMs have their pins on M4, so each band starts on a row that is also on
# the M4 track grid. Both bands round down, which keeps the spine within a
# row of its planned height.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}
set lane_grid [lcm $row_height [[$tech findLayer M4] getPitch]]

proc snap_down {value grid} {
  return [expr {$::core_ly + (($value - $::core_ly) / $grid) * $grid}]
}

# The select SRAM is mirrored on the left of each pod and the term SRAM stands
# on the right, so both pin edges face the channel.
set link_top      [snap_down [expr {$core_ly + $link_rows * $row_height}] $lane_grid]
set lower_lane_y  $link_top
set upper_lane_y  [snap_down [expr {$core_uy - ($top_rows + $lane_rows) * $row_height}] $lane_grid]
set spine_bottom  [expr {$lower_lane_y + $ram_height}]
set spine_top     $upper_lane_y

set lane_srams [macros_of fakeram_256x128]
if {[llength $lane_srams] != 2 * $lanes} {
  error "expected [expr {2 * $lanes}] lane SRAMs, found [llength $lane_srams]"
}
foreach inst $lane_srams {
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\].*u_(term|select)_sram} $name -> lane kind]} {
    error "lane SRAM $name has no lane index or kind in its name"
  }
  set pod  [expr {$lane % $pods_per_band}]
  set band [expr {$lane / $pods_per_band}]
  set x [expr {$core_lx + $pod * $pod_pitch}]
  set y [expr {$band == 0 ? $upper_lane_y : $lower_lane_y}]
  if {$kind eq "select"} {
    place_at $inst $x $y MY
  } else {
    place_at $inst [expr {$x + $right_offset}] $y R0
  }
}

# --------------------------------------------------------------------------
# PHY and its halo
# --------------------------------------------------------------------------

set phy [$block findInst u_phy]
if {$phy eq "NULL"} {
  error "PHY instance u_phy not found"
}
# The PHY pins are on M5, so its origin keeps to the sites and the M5 tracks.
set phy_master [$phy getMaster]
set phy_grid   [lcm $site_width [[$tech findLayer M5] getPitch]]

# The drop analysis draws the PHY's whole current at the middle of its M8
# pins, so the PHY takes the place nearest phy_left whose middle lies on an
# M9 pair. Midway between two pairs its pins dropped 28.7 mV.
set phy_half     [expr {[$phy_master getWidth] / 2}]
set pair_middle  [expr {round(($m9_offset - $m9_width / 2.0 + $m9_pair / 2.0) * $dbu)}]
set pitch_dbu    [expr {round($m9_pitch * $dbu)}]
set phy_step     [expr {round($phy_left * $dbu / $phy_grid)}]
set phy_x        ""
set phy_miss     0
foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14} {
  set x [expr {$core_lx + ($phy_step + $shift) * $phy_grid}]
  set miss [expr {($x + $phy_half - $core_lx - $pair_middle) % $pitch_dbu}]
  set miss [expr {min($miss, $pitch_dbu - $miss)}]
  if {$phy_x eq "" || $miss < $phy_miss} {
    set phy_x $x
    set phy_miss $miss
  }
}
puts [format "PHY at x %.3f um, its middle %.3f um from an M9 pair" [um $phy_x] [um $phy_miss]]
place_at $phy $phy_x $core_ly R0

set halo [expr {round($phy_halo * $dbu)}]
set halo_lx [expr {max($core_lx, $phy_x - $halo)}]
set halo_ux [expr {min($core_ux, $phy_x + [$phy_master getWidth] + $halo)}]
set halo_uy [expr {$core_ly + [$phy_master getHeight] + $halo}]
set phy_blockage [odb::dbBlockage_create $block $halo_lx $core_ly $halo_ux $halo_uy]

# --------------------------------------------------------------------------
# Link band memories
# --------------------------------------------------------------------------

# Banks 0 to 3 stand in two facing pairs at the centre, the sequencer SRAM
# faces its own channel to their right, and the import bank stands against
# the PHY halo with its pins turned away from it.
set bank_master       [$db findMaster fakeregfile_128x64]
set bank_width        [$bank_master getWidth]
set bank_channel      [expr {round($bank_channel_width * $dbu)}]
set bank_right_offset [expr {int(ceil(double($bank_width + $bank_channel) / $site_width)) * $site_width}]
set pair_width        [expr {int(ceil(double($bank_right_offset + $bank_width) / $site_width)) * $site_width}]

# Pairs stand back to back at least the M4 spacing apart, in whole sites.
# Router faults were seen on M1 to M3 at a gap of 0.01 um, and a gap of a
# whole pin step left no room for the supply straps of the middle banks.
while {$pair_width - $bank_right_offset - $bank_width < $macro_gap} {
  incr pair_width $site_width
}

set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 5} {
  error "expected 5 register file banks, found [llength $banks]"
}
set bank_by_index [dict create]
foreach inst $banks {
  set name [$inst getName]
  if {[string match -nocase *import* $name]} {
    dict set bank_by_index 4 $inst
  } elseif {[regexp {u_bank_?\[?(\d)} $name -> index]} {
    dict set bank_by_index $index $inst
  } else {
    error "bank $name has no index in its name"
  }
}

set group_width [expr {2 * $pair_width}]
# The import bank stands against the PHY halo and faces bank 0 across a
# channel at least as wide as the pairs' own. A narrower gap had no M9 pair
# over its rows, and the grid fed them with straps 0.1 um wide and 60 nm
# apart, which the deck rejects (M9.S.5).
set import_ux   [expr {[snap_x $halo_ux] + $bank_width}]
set group_x     [snap_x [expr {max(($core_lx + $core_ux - $group_width) / 2, $import_ux + $bank_channel)}]]
foreach index {0 1 2 3} {
  set inst [dict get $bank_by_index $index]
  set pair_x [expr {$group_x + ($index / 2) * $pair_width}]
  if {$index % 2 == 0} {
    place_at $inst $pair_x $core_ly MY
  } else {
    place_at $inst [expr {$pair_x + $bank_right_offset}] $core_ly R0
  }
}
place_at [dict get $bank_by_index 4] [snap_x $halo_ux] $core_ly MY

set sequencer_srams [macros_of fakeram_256x64]
if {[llength $sequencer_srams] != 1} {
  error "expected one sequencer SRAM, found [llength $sequencer_srams]"
}
set sequencer_x [expr {$group_x + $group_width + $bank_right_offset - $bank_width}]
place_at [lindex $sequencer_srams 0] $sequencer_x $core_ly R0

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-48s %-18s %-3s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
