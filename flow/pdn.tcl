# ==========================================================================
# pdn.tcl : rails, M9 straps, macro connections
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strap positions
# --------------------------------------------------------------------------

# M9 runs at a quarter of the pod pitch, with one VDD and VSS pair centred on
# each channel, so every lane SRAM and every channel gets both nets.
set pair_width   [expr {2 * $strap_width + $strap_spacing}]
set m9_pitch     [expr {[um $pod_pitch] / 4.0}]
set channel_mid  [expr {[um [expr {$ram_width + $right_offset}]] / 2.0}]
set m9_offset    [expr {fmod($channel_mid - $pair_width / 2.0, $m9_pitch)}]

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

define_pdn_grid -macro -name memories -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# The PHY supply pins on M8 are joined straight to the M9 straps above them.
define_pdn_grid -macro -name phy -voltage_domains CORE -instances u_phy
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch [list $m8_cut_pitch $m8_cut_pitch]

pdngen
