# ==========================================================================
# model_check.tcl : tile timing model against the flat netlist
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

set corner    [env_or LEU_CORNER ""]
set side      [env_or LEU_SIDE ""]
set views_dir [file normalize [env_or LEU_VIEWS $project_dir/build/views]]
set check_dir [file normalize [env_or LEU_MODEL_CHECK $views_dir/model_check]]

switch -- $corner {
  slow    { set corner_libs $slow_libs; set view ss }
  fast    { set corner_libs $fast_libs; set view ff }
  default { error "LEU_CORNER must be slow or fast, not '$corner'" }
}

set views_sdc  $views_dir/$design_name.views.sdc
set model_lib  $views_dir/${design_name}_$view.lib
set flat_file  $check_dir/flat_$corner.txt
set table_file $check_dir/model_check_$corner.txt

# The model's cell and the netlist's module are both named leu_tile, and
# after the netlist has been read the wrapper's instance would bind to the
# module. The flat netlist and the model are therefore timed in two sessions
# of the same corner, flat first, and the model session writes the table.
switch -- $side {
  flat    { file delete $flat_file $table_file }
  model   { file delete $table_file }
  default { error "LEU_SIDE must be flat or model, not '$side'" }
}

foreach file [list $views_sdc $model_lib $views_dir/$design_name.v $views_dir/$design_name.spef] {
  if {![file exists $file]} {
    error "missing view $file"
  }
}
file mkdir $check_dir

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

set port_groups {
  ld_inputs     input  {ld_valid ld_data[*]}
  ld_ready      output {ld_ready}
  sync_start    input  {sync_start}
  trace_outputs output {trace_valid trace_result[*]}
  reg_inputs    input  {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_outputs   output {reg_ack reg_rdata[*]}
}
set group_labels {
  ld_inputs     "ld_ inputs"
  ld_ready      "ld_ready"
  sync_start    "sync_start"
  trace_outputs "trace_ outputs"
  reg_inputs    "reg_ inputs"
  reg_outputs   "reg_ outputs"
}
set checks {setup hold}

# {port slack} of each port of a group that has a path of the check. A
# group with none fails here, and the model session fails on any port whose
# paths differ from the flat run's (reg_wdata[31:11] load nothing in either).
proc port_slacks {direction ports check} {
  set delay [dict get {setup max hold min} $check]
  set slacks {}
  foreach port [get_ports $ports] {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set name  [get_full_name $port]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "unparsed $check slack '$slack' at $name"
      }
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  if {![dict size $slacks]} {
    error "no $check path at $ports"
  }
  return $slacks
}

proc group_slacks {} {
  set slacks {}
  foreach {group direction ports} $::port_groups {
    foreach check $::checks {
      dict set slacks $group $check [port_slacks $direction $ports $check]
    }
  }
  return $slacks
}

proc worst {slacks} {
  tcl::mathfunc::min {*}[dict values $slacks]
}

foreach lib $corner_libs {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Flat netlist
# --------------------------------------------------------------------------

if {$side eq "flat"} {
  read_verilog $views_dir/$design_name.v
  link_design $design_name
  read_spef $views_dir/$design_name.spef
  set ::clock_tree_built 1
  read_sdc $views_sdc

  set lines {}
  foreach clock {clk hclk} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4} {
      error "$clock has no reference register: $reference"
    }
    set pin   [lindex $reference 3]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend lines [list reference $clock [get_full_name $pin] $early $late]
  }
  dict for {group checks} [group_slacks] {
    dict for {check slacks} $checks {
      lappend lines [list slack $group $check [worst $slacks] [dict keys $slacks]]
    }
  }
  set file [open $flat_file w]
  puts $file [join $lines \n]
  close $file
  exit
}

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

if {![file exists $flat_file]} {
  error "missing $flat_file: run the flat session of this corner first"
}
set references {}
set flat {}
set file [open $flat_file]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    reference { dict set references [lindex $line 1] [lrange $line 2 end] }
    slack     { dict set flat {*}[lrange $line 1 2] [lrange $line 3 4] }
    ""        {}
    default   { error "unparsed line in $flat_file: $line" }
  }
}
close $file
foreach clock {clk hclk} {
  if {![dict exists $references $clock]} {
    error "no reference register of $clock in $flat_file"
  }
}

read_liberty $model_lib
set model_cell [get_lib_cells ${design_name}_[string toupper $view]/$design_name]
if {![llength $model_cell] || [get_property $model_cell filename] ne $model_lib} {
  error "$model_lib holds no cell $design_name in library ${design_name}_[string toupper $view]"
}

# Wrapper netlist
set scalars {}
set buses {}
foreach pin [get_lib_pins [get_full_name $model_cell]/*] {
  set name      [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $buses $bus]} {
      lassign [dict get $buses $bus] direction high low
      dict set buses $bus [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
    } else {
      dict set buses $bus [list $direction $bit $bit]
    }
  } else {
    dict set scalars $name $direction
  }
}
set port_names [concat [lsort [dict keys $scalars]] [lsort [dict keys $buses]]]

set wrapper $check_dir/${design_name}_model_$corner.v
set file [open $wrapper w]
puts $file "// Generated by flow/model_check.tcl (make model-check). Do not edit."
puts $file "module ${design_name}_model ([join $port_names {, }]);"
foreach name [lsort [dict keys $scalars]] {
  puts $file "  [dict get $scalars $name] $name;"
}
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction high low
  puts $file "  $direction \[$high:$low\] $name;"
}
puts $file "  $design_name u_tile ([join [lmap name $port_names {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${design_name}_model
set ::clock_tree_built 1
read_sdc $views_sdc

# The model has no registers, so at_mean_arrival finds no reference pin and
# the port delays of the SDC count from the bare edge at the top ports. In
# the flat run they count from the arrival of the reference register that it
# chose (early for -min, late for -max). The model's arcs carry the insertion
# from its clock pin, so the pin is placed ahead of the ports by exactly that
# arrival, as the level above sees the tile when it clocks its own registers
# with the reference register. The pin takes the arrival as a negative ideal
# latency, the late one on the early side and the early one on the late side,
# because a shift back in time swaps them. Source latency on the clock would
# move the pin together with the ports. Both runs then count every port delay
# from the same instants, and the difference in the table is the model's own
# error. With the mean arrival instead, each check would differ by half of
# the reference register's early to late spread (about 22 ps at SS), and with
# no latency at all by the whole arrival.
dict for {clock reference} $references {
  lassign $reference pin early late
  set_clock_latency -min [expr {-$late}]  [get_pins u_tile/$clock]
  set_clock_latency -max [expr {-$early}] [get_pins u_tile/$clock]
}
set model [group_slacks]

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set corner_name [dict get {slow SS fast FF} $corner]
set lines {}
lappend lines "Model check at $corner_name, [file tail $model_lib] against the flat netlist with SPEF"
lappend lines "Views: $views_dir"
lappend lines "Slack in ps, difference is model minus flat (positive: model optimistic)."
dict for {clock reference} $references {
  lassign $reference pin early late
  lappend lines [format "Port delays of %-4s count from %s, %.2f early, %.2f late." $clock $pin $early $late]
}
lappend lines ""
lappend lines [format "%-16s %-6s %12s %12s %14s" "Port group" Check Flat Model "Model - flat"]
lappend lines [string repeat - 66]
foreach {group direction ports} $port_groups {
  foreach check $checks {
    if {![dict exists $flat $group $check]} {
      error "no flat $check slack of $group in $flat_file"
    }
    lassign [dict get $flat $group $check] flat_worst flat_ports
    set model_ports [dict keys [dict get $model $group $check]]
    foreach port $flat_ports {
      if {$port ni $model_ports} {
        error "the model has no $check path at $port, which the flat netlist times"
      }
    }
    foreach port $model_ports {
      if {$port ni $flat_ports} {
        error "the model has a $check path at $port, which the flat netlist does not time"
      }
    }
    set flat_slack  [format %.2f $flat_worst]
    set model_slack [format %.2f [worst [dict get $model $group $check]]]
    set difference  [format %.2f [expr {$model_slack - $flat_slack + 0.0}]]
    if {$difference == 0} {
      set difference 0.00
    }
    lappend lines [format "%-16s %-6s %12s %12s %14s" [dict get $group_labels $group] $check \
      $flat_slack $model_slack $difference]
  }
}

# Written only once complete, so that make never takes a partial table
set file [open $table_file w]
puts $file [join $lines \n]
close $file
