# ==========================================================================
# clock_report.tcl : clock skew, insertion and macro leads per corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 3

# --------------------------------------------------------------------------
# Corner and design
# --------------------------------------------------------------------------

# Only this corner's libraries are read, because with both loaded a
# propagated latency mixes the two corners.
set corner [env_or LEU_CORNER ""]
if {$corner ni {slow fast}} {
  error "LEU_CORNER must be slow or fast, not '$corner'"
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# Late arrivals at SS for setup, early arrivals at FF for hold.
set kind [dict get {slow max fast min} $corner]

set stage      [env_or LEU_CLOCK_STAGE final]
set report_dir [file normalize [env_or LEU_CLOCK_DIR $project_dir/build/clocks]]
file mkdir $report_dir

if {$stage eq "final"} {
  set database   $build_dir/6_final.odb
  set parasitics $build_dir/6_final.spef
} elseif {$stage eq "cts"} {
  set database   $build_dir/4_cts.odb
  set parasitics estimate
} else {
  error "LEU_CLOCK_STAGE must be final or cts, not '$stage'"
}

# The routing step writes the SPEF after the database, so an older SPEF
# belongs to an earlier layout.
if {$parasitics ne "estimate" && [file mtime $parasitics] < [file mtime $database]} {
  error "$parasitics is older than $database"
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
if {$parasitics eq "estimate"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# --------------------------------------------------------------------------
# Report file
# --------------------------------------------------------------------------

# A failed run leaves no report behind, so that no older one is judged.
set report_file [file join $report_dir clocks_${corner}.txt]
file delete -force $report_file
set report [open $report_file.new w]

proc figure {key value} {
  if {[string is integer -strict $value]} {
    set value [format %d $value]
  } elseif {[string is double -strict $value] && ![string equal -nocase $value nan]} {
    set value [format %.1f $value]
  }
  puts $::report [format "%-56s %s" $key $value]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return nan
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
  set value [get_property $pin arrival_${::kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return nan
  }
  return $value
}

# Minimum, mean and maximum of a list of arrivals, nan where it is empty.
proc spread_figures {prefix values} {
  figure $prefix.count [llength $values]
  if {[llength $values] == 0} {
    foreach name {min mean max spread} {
      figure $prefix.$name nan
    }
    return
  }
  set sorted [lsort -real $values]
  figure $prefix.min    [lindex $sorted 0]
  figure $prefix.mean   [mean $sorted]
  figure $prefix.max    [lindex $sorted end]
  figure $prefix.spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

figure corner     $corner
figure arrival    $kind
figure stage      $stage
figure database   $database
figure parasitics $parasitics

# Drivers left without parasitics
with_output_to_variable text {
  report_parasitic_annotation
}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
  set unannotated nan
}
figure parasitics.unannotated_drivers $unannotated

# --------------------------------------------------------------------------
# Register clock pins by clock
# --------------------------------------------------------------------------

set phy_cell   [get_cells $phy_instance]
set phy_master [get_property $phy_cell ref_name]
set macro_masters [concat $sram_masters $phy_master]

# Standard cell registers, with the macros reported apart
set register_pins [dict create]
foreach clock {clk hclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    lappend pins $pin
    dict set register_pins [get_full_name $pin] $clock
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [arrival $pin]
  }
  spread_figures $clock.registers $arrivals
}

# --------------------------------------------------------------------------
# Skew over timed paths
# --------------------------------------------------------------------------

# The stock report counts clock gates, macros, uncertainty and CRPR, so it is
# kept for information beside the register spread above.
foreach clock {clk hclk} {
  foreach check {setup hold} {
    with_output_to_variable text {
      report_clock_skew -$check -clock $clock -digits 3
    }
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
      set skew nan
    }
    figure $clock.path_skew.$check $skew
  }
}

# --------------------------------------------------------------------------
# Registers on a set of pins
# --------------------------------------------------------------------------

# clk registers whose outputs reach the given input pins through logic.
proc feeding_registers {inputs} {
  set found {}
  if {[llength $inputs] == 0} {
    return $found
  }
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $::register_pins $name] && [dict get $::register_pins $name] eq "clk"} {
      lappend found $pin
    }
  }
  return $found
}

# clk registers that capture from the given output pins.
proc capturing_registers {outputs} {
  set found {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $::register_pins $name] && [dict get $::register_pins $name] eq "clk"} {
        lappend found $clock_pin
      }
    }
  }
  return [lsort -unique $found]
}

proc arrivals_of {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  return $values
}

# --------------------------------------------------------------------------
# PHY clock pin
# --------------------------------------------------------------------------

# Transmit registers drive the PHY inputs and receive registers take its
# outputs, both within the link adapter.
set phy_clock_pin [get_pins $phy_instance/clk]
set phy_inputs  [get_pins -of_objects $phy_cell -filter "direction == input && name != clk"]
set phy_outputs [get_pins -of_objects $phy_cell -filter "direction == output"]
set tx_registers {}
foreach pin [feeding_registers $phy_inputs] {
  if {[regexp {^u_link_adapter[./]} [get_full_name $pin]]} {
    lappend tx_registers $pin
  }
}
set rx_registers {}
foreach pin [capturing_registers $phy_outputs] {
  if {[regexp {^u_link_adapter[./]} [get_full_name $pin]]} {
    lappend rx_registers $pin
  }
}
set phy_register_mean [mean [arrivals_of [concat $tx_registers $rx_registers]]]
set phy_pin_arrival   [arrival $phy_clock_pin]

figure phy.pin              $phy_pin_arrival
figure phy.tx_registers     [llength $tx_registers]
figure phy.rx_registers     [llength $rx_registers]
figure phy.registers.mean   $phy_register_mean
if {$phy_register_mean eq "nan" || $phy_pin_arrival eq "nan"} {
  figure phy.balance nan
} else {
  figure phy.balance [expr {$phy_pin_arrival - $phy_register_mean}]
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# A register file has a clock pin per port, and each pin is led against the
# registers of the inputs that its own checks refer to.
set sram_names {}
foreach master $sram_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend sram_names [get_full_name $cell]
  }
}
set sram_cells [lmap name [lsort $sram_names] {get_cells $name}]
set sram_lines {}
set sram_leads {}
set sram_arrivals {}
foreach cell $sram_cells {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach clock_pin $inputs {
    if {[get_property $clock_pin name] ni $macro_clock_pins} continue
    if {[llength [get_nets -quiet -of_objects $clock_pin]] == 0} continue
    set checked {}
    foreach pin $inputs {
      if {[get_property $pin name] in $macro_clock_pins} continue
      if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
        lappend checked $pin
      }
    }
    set feeders [feeding_registers $checked]
    set register_mean [mean [arrivals_of $feeders]]
    set pin_arrival   [arrival $clock_pin]
    if {$register_mean eq "nan" || $pin_arrival eq "nan"} {
      set lead nan
    } else {
      set lead [expr {$register_mean - $pin_arrival}]
      lappend sram_leads $lead
    }
    lappend sram_arrivals $pin_arrival
    lappend sram_lines [list [get_full_name $clock_pin] $lead [llength $feeders]]
  }
}

figure sram.instances [llength $sram_cells]
figure sram.pins      [llength $sram_lines]
spread_figures clk.srams [lsearch -all -inline -not -exact $sram_arrivals nan]
if {[llength $sram_leads] > 0} {
  set sorted [lsort -real $sram_leads]
  figure sram.lead.min  [lindex $sorted 0]
  figure sram.lead.mean [mean $sorted]
  figure sram.lead.max  [lindex $sorted end]
} else {
  foreach name {min mean max} {
    figure sram.lead.$name nan
  }
}

# --------------------------------------------------------------------------
# Hold at SRAM inputs
# --------------------------------------------------------------------------

set sram_hold_slack nan
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] in $macro_clock_pins} continue
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$sram_hold_slack eq "nan" || $slack < $sram_hold_slack} {
      set sram_hold_slack $slack
    }
  }
}
figure sram.hold_slack $sram_hold_slack

# Setup of the SRAM read paths (from the outputs) and write paths (into the inputs)
proc worst_setup {pins} {
  set worst nan
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "nan" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set sram_outputs {}
set sram_data_inputs {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in $macro_clock_pins} continue
    if {[get_property $pin direction] eq "output"} {
      lappend sram_outputs $pin
    } else {
      lappend sram_data_inputs $pin
    }
  }
}
figure sram.read_setup_slack  [worst_setup $sram_outputs]
figure sram.write_setup_slack [worst_setup $sram_data_inputs]

# The hold repair names its buffers hold<N>. A buffer is counted against the
# SRAMs when its output reaches an SRAM data, address or enable pin directly
# or through other buffers.
set reaches_sram [dict create]
proc reaches_sram {inst} {
  set name [$inst getName]
  if {[dict exists $::reaches_sram $name]} {
    return [dict get $::reaches_sram $name]
  }
  dict set ::reaches_sram $name 0
  set found 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next   [$load getInst]
      set master [[$next getMaster] getName]
      if {$master in $::sram_masters && [[$load getMTerm] getName] ni $::macro_clock_pins} {
        set found 1
      } elseif {[string match BUF* $master] && [reaches_sram $next]} {
        set found 1
      }
      if {$found} break
    }
    if {$found} break
  }
  dict set ::reaches_sram $name $found
  return $found
}

set hold_buffers      0
set hold_buffers_sram 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  incr hold_buffers
  incr hold_buffers_sram [reaches_sram $inst]
}
figure hold_buffers.all  $hold_buffers
figure hold_buffers.sram $hold_buffers_sram

# --------------------------------------------------------------------------
# Lead of each SRAM clock pin
# --------------------------------------------------------------------------

foreach line $sram_lines {
  lassign $line pin lead feeders
  figure "lead:$pin" $lead
  figure "feeders:$pin" $feeders
}

close $report
file rename -force $report_file.new $report_file
puts "clock report: $report_file"
