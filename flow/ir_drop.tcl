# ==========================================================================
# ir_drop.tcl : static IR drop of the placed grid at SS
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage [env_or LEU_STAGE 2_place]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance (PSM-0021), so they take the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# --------------------------------------------------------------------------
# Supplies and macro powers
# --------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr {[dict get $macro_power_mw $master_name] * 1e-3}]
  }
}

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
  analyze_power_grid -net $net_name -source_type STRAPS \
    -voltage_file $build_dir/${stage}_ir_$net_name.csv
}

# --------------------------------------------------------------------------
# Worst drop and drop at the PHY pins
# --------------------------------------------------------------------------

set limit_mv [expr {$supply_voltage * $ir_drop_limit_pct * 10.0}]
set phy_name [[$block findInst u_phy] getName]
set misses 0
foreach net_name {VDD VSS} {
  set nominal [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set worst 0.0
  set worst_phy -1.0
  set channel [open $build_dir/${stage}_ir_$net_name.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $nominal) * 1000.0}]
    set worst [expr {max($worst, $drop)}]
    if {[lindex $fields 0] eq $phy_name} {
      set worst_phy [expr {max($worst_phy, $drop)}]
    }
  }
  close $channel
  if {$worst_phy < 0} {
    error "no $net_name pin of $phy_name in the voltage file"
  }
  foreach {place drop} [list "worst pin" $worst "PHY pin" $worst_phy] {
    set verdict [expr {$drop <= $limit_mv ? "met" : "MISSED"}]
    puts [format "IR drop %s %-9s %7.3f mV, limit %.1f mV, %s" $net_name $place $drop $limit_mv $verdict]
    if {$drop > $limit_mv} {
      incr misses
    }
  }
}
if {$misses > 0} {
  error "$misses IR drop limits missed"
}
