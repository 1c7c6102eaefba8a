# ==========================================================================
# ir_drop.tcl : static IR drop of the grid at SS
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage [env_or LEU_STAGE 2_place]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc $sdc_file

# --------------------------------------------------------------------------
# Sheet resistances
# --------------------------------------------------------------------------

# The platform's RC values are per micron of minimum-width wire, and the
# grid analysis takes them per square and per cut. M8 and M9, which the
# platform leaves out, take the value of M7, which has the same pitch class.
set tech [ord::get_db_tech]
set rc_channel [open $platform_dir/setRC.tcl]
set rc_text [read $rc_channel]
close $rc_channel
foreach {line layer_name kilohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $layer_name]
  set sheet($layer_name) [expr {$kilohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
}
foreach {line via_name kilohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
  set sheet($via_name) [expr {$kilohms * 1000.0}]
}
foreach layer_name {M8 M9} {
  set sheet($layer_name) $sheet(M7)
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists sheet($name)]} {
    error "no resistance for $name in $platform_dir/setRC.tcl"
  }
  [$tech findLayer $name] setResistance $sheet($name)
}
puts [format "sheet resistance (ohm): M1 %.3f, M2 %.3f, M7 %.3f, M8 and M9 %.3f, V8 %.1f" \
  $sheet(M1) $sheet(M2) $sheet(M7) $sheet(M9) $sheet(V8)]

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
