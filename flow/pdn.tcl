# ==========================================================================
# pdn.tcl : rails, M8 and M9 straps, macro connections
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $strap_spacing \
  -pitch $m9_pitch -offset $m9_offset

# Each rail joins a strap through a stack of a few cuts across it, so that
# the M7 pads stay within their maximum width (640 nm) and the M5 pads off the
# forbidden multiples of the minimum width.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
  -max_columns $stack_columns

# --------------------------------------------------------------------------
# M8 straps
# --------------------------------------------------------------------------

# M8 has a grid of its own. In the core grid it would be the first layer above
# the rails, and the channel repair then sees every rail between two M8 pairs
# as cut off (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
foreach band $m8_bands {
  set strap_y [lindex $band 0]
  add_pdn_stripe -grid mesh -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch [um [$core_box dy]] -number_of_straps 1 \
    -offset [expr {[um [expr {$strap_y - $core_ly}]] + $strap_width / 2.0}]
}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch]

# --------------------------------------------------------------------------
# Supply pair over the PHY
# --------------------------------------------------------------------------

# The PHY draws its 45 mA through the middle of its M8 pins, so a pair must
# stand over that line, each strap within the strap spacing of it. The PHY is
# placed for this in the floorplan.
set phy_middle [um [expr {([$phy_box xMin] + [$phy_box xMax]) / 2 - $core_lx}]]
set pair_middle [expr {$m9_offset - $m9_width / 2.0 + $m9_pair / 2.0}]
set phy_offset [expr {$phy_middle - $pair_middle - round(($phy_middle - $pair_middle) / $m9_pitch) * $m9_pitch}]
puts [format "PHY supply pair: middle %.3f um from the PHY middle" $phy_offset]
if {abs($phy_offset) > $strap_spacing / 2.0} {
  error [format "no M9 pair within %.3f um of the PHY middle (%.3f um off)" \
    [expr {$strap_spacing / 2.0}] $phy_offset]
}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# Lane SRAMs: each M4 supply pin joins every M9 strap that crosses it.
define_pdn_grid -macro -name memories -voltage_domains CORE -cells {fakeram_256x128} \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
  -max_columns $stack_columns

# Link band memories draw up to 15 mA each at sign-off's powers, about six
# times a lane SRAM's, through the middle of their M4 pins. Where an M9 strap
# of each net crosses the macro, M5 straps over its middle take the current
# off the pins at once, and M6 straps carry it to the M9 crossings with a
# stack at each. Those stacks keep one column of V6 bars, so that the M7 pads
# stay 0.288 um wide, an odd multiple of the M7 width and under its maximum,
# at a pitch that leaves the 45 nm the deck asks between V6 and V7 cuts. A
# macro that misses a net keeps the direct stacks, and the grid adds a strap
# over it.
foreach master_name {fakeregfile_128x64 fakeram_256x64} {
  foreach inst [macros_of $master_name] {
    set box [$inst getBBox]
    set left [um [expr {[$box xMin] - $core_lx}]]
    set right [um [expr {[$box xMax] - $core_lx}]]
    set width [expr {$right - $left}]
    set crossed 0
    foreach index {0 1} {
      set first [expr {$m9_offset + $index * ($m9_width + $strap_spacing)}]
      for {set centre $first} {$centre < $right + $m9_width} {set centre [expr {$centre + $m9_pitch}]} {
        set overlap [expr {min($right, $centre + $m9_width / 2.0) - max($left, $centre - $m9_width / 2.0)}]
        if {$overlap >= $link_strap_reach} {
          incr crossed
          break
        }
      }
    }

    set grid_name "link_[$inst getName]"
    define_pdn_grid -macro -name $grid_name -voltage_domains CORE -instances [$inst getName] \
      -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
    add_pdn_connect -grid $grid_name -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
      -max_columns $stack_columns
    if {$crossed < 2} {
      puts "link grid: [$inst getName] has direct stacks"
      continue
    }
    puts "link grid: [$inst getName] has M5 and M6 straps"

    set pairs [expr {max(1, int($width / $link_m5_pitch))}]
    set m5_offset [expr {$sram_halo_x + ($width - $pairs * $link_m5_pitch) / 2.0 \
      + ($link_m5_pitch - 2 * $link_m5_width - $link_m5_spacing) / 2.0}]
    add_pdn_stripe -grid $grid_name -layer M5 -width $link_m5_width -spacing $link_m5_spacing \
      -pitch $link_m5_pitch -offset $m5_offset -number_of_straps $pairs -snap_to_grid
    add_pdn_stripe -grid $grid_name -layer M6 -width $link_m6_width -spacing $link_m6_spacing \
      -pitch $link_m6_pitch -offset $link_m6_offset -snap_to_grid
    add_pdn_connect -grid $grid_name -layers {M4 M5} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] \
      -max_columns $stack_columns
    add_pdn_connect -grid $grid_name -layers {M5 M6} -cut_pitch $link_bar_cut_pitch
    add_pdn_connect -grid $grid_name -layers {M6 M9} -cut_pitch $link_stack_cut_pitch \
      -max_columns 1
  }
}

# The PHY supply pins on M8 are joined straight to the M9 straps above them.
define_pdn_grid -macro -name phy -voltage_domains CORE -instances u_phy
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch]

pdngen

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
