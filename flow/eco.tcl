# ==========================================================================
# eco.tcl : repair on extracted wires, reroute, fill
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set constraints_file $sdc_file
read_sdc $constraints_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters [get_lib_cells $clock_gate_cells] \
  -left $clock_gate_padding -right $clock_gate_padding

# Extraction drops the router's patches, so it never runs on a database that
# is written afterwards. ASAP7 has one set of rules, read into both corners.
define_process_corner -ext_model_index 0 X
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# --------------------------------------------------------------------------
# Violations on the routed wires
# --------------------------------------------------------------------------

extract_both $build_dir/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/5_route_electrical.rpt
set routed_slew_misses [sta::max_slew_violation_count]
set routed_cap_misses  [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "routed: $routed_slew_misses slew and $routed_cap_misses capacitance violations"

# --------------------------------------------------------------------------
# SRAM clock branch on routed wires
# --------------------------------------------------------------------------

# The branch was set on estimated wires. Each pass moves a band whose mean
# lead is off the plan by more than the tolerance: by whole chain stages at
# the band's root, or by the root's size when less than a stage is missing.
# A pin still out by more than its own tolerance then gets its leaf sized.
source $flow_dir/clock_taps.tcl
source $flow_dir/sram_clock.tcl
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend sram_pins $iterm
    }
  }
}
set bands [sram_bands $sram_pins]

proc step_size {inst sizes step} {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  set next  [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  return 1
}

for {set pass 1} {$pass <= $eco_branch_passes} {incr pass} {
  global_route -start_incremental
  set changed 0
  set index 0
  foreach band $bands {
    lassign [band_branch [lindex $band 0]] chain band_root
    set error [band_error $band]
    set delay [stage_delay $chain]
    set stages [expr {round($error / $delay)}]
    set action "kept"
    if {abs($error) <= $eco_lead_tolerance} {
      set stages 0
    } elseif {$stages > 0} {
      set location [inst_location $band_root]
      for {set k 1} {$k <= $stages} {incr k} {
        set name ${sram_prefix}${index}_chain_eco${pass}_$k
        insert_buffer -buffer_cell $sram_chain_buffer -net [[[$band_root findITerm A] getNet] getName] \
          -load_pins [get_pins [$band_root getName]/A] -location $location \
          -buffer_name $name -net_name ${name}_net
      }
      set action "$stages stages added"
    } elseif {$stages < 0 && [llength $chain] > 1} {
      set count [expr {min(-$stages, [llength $chain] - 1)}]
      remove_buffers [lmap stage [lrange $chain end-[expr {$count - 1}] end] {get_cells [$stage getName]}]
      set action "$count stages removed"
    } elseif {[step_size $band_root $sram_root_sizes [expr {$error > 0 ? -1 : 1}]]} {
      set action "root now [[$band_root getMaster] getName]"
    } else {
      set action "out of sizes"
    }
    if {$action ni {kept "out of sizes"}} {
      incr changed
    }
    puts [format "sram clock band %d, pass %d: lead error %+.1f ps, stage %.1f ps, %s" \
      $index $pass $error $delay $action]
    incr index
  }

  if {$changed == 0} {
    foreach iterm $sram_pins {
      set error [expr {[pin_lead $iterm] - $sram_clock_lead}]
      if {abs($error) <= $eco_pin_tolerance} continue
      set leaf [pin_leaf $iterm]
      if {[step_size $leaf $tap_sizes [expr {$error > 0 ? -1 : 1}]]} {
        incr changed
        puts [format "sram clock leaf %-24s %-44s lead error %+.1f ps, now %s" [$leaf getName] \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $error [[$leaf getMaster] getName]]
      }
    }
  }
  if {$changed > 0} {
    detailed_placement
  }
  global_route -end_incremental
  puts "sram clock branch, pass $pass: $changed changes"
  if {$changed == 0} break
  detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter $route_iterations
  extract_both $build_dir/6_branch.spef
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The repair prices its own changes on global route wires, while every
# untouched net keeps its extracted values.
# Case analysis hides the slew of the scan enable and reset bypass nets,
# which sign-off still judges, so they are repaired with it off.

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_passes \
  -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
  -output_drc $build_dir/6_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $build_dir/6_final.v

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_both $build_dir/6_final.spef

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "== timing at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $build_dir/6_final_electrical.rpt
set final_slew_misses [sta::max_slew_violation_count]
set final_cap_misses  [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "final: $final_slew_misses slew and $final_cap_misses capacitance violations"

# --------------------------------------------------------------------------
# Summary for the checks
# --------------------------------------------------------------------------

# A signal net with two or more terminals and no wire is unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set router_violations 0
if {[file exists $build_dir/6_eco_drc.rpt]} {
  set report [open $build_dir/6_eco_drc.rpt]
  set router_violations [regexp -all {violation type} [read $report]]
  close $report
}
set summary [open $build_dir/6_final_summary.txt w]
puts $summary "unrouted_nets      $unrouted"
puts $summary "router_violations  $router_violations"
puts $summary [format "setup_wns_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [sta::worst_slack -min]]
puts $summary "slew_violations    $final_slew_misses"
puts $summary "cap_violations     $final_cap_misses"
close $summary

# PHY paths, transmit into its pins and receive from them
foreach corner {slow fast} {
  puts "== phy paths at $corner"
  report_checks -path_delay min_max -corner $corner -to [get_pins $phy_instance/tx*] -format end -digits 1
  report_checks -path_delay min_max -corner $corner -through [get_pins $phy_instance/rx*] -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $build_dir/6_final_paths.rpt
