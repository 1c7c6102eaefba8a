# ==========================================================================
# clock_taps.tcl : SRAM and PHY clock taps on the register tree
# ==========================================================================

# Nets of the tree below a net, through buffers only, so that gated branches
# are never picked.
proc tree_nets {root} {
  set found [list $root]
  set index 0
  while {$index < [llength $found]} {
    set net [lindex $found $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of the registers that feed a macro, and with loads set, of those
# that take its outputs too.
proc neighbour_registers {cell with_loads} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ni $::macro_clock_pins} {
      lappend inputs $pin
    }
  }
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$with_loads && [llength $outputs] > 0} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set load [get_cells -of_objects $pin]
      if {[get_full_name $load] eq [get_full_name $cell]} continue
      foreach clock_pin [get_pins -of_objects $load -filter "is_register_clock"] {
        lappend clock_pins $clock_pin
      }
    }
  }
  return $clock_pins
}

# The PHY is balanced against all registers that it talks to. An SRAM clock
# pin is led against the registers feeding the inputs that are checked
# against that pin, so the read and write clocks of a register file each get
# their own target, as the clock report measures them.
proc register_arrival {iterm kind} {
  set cell [get_cells [[$iterm getInst] getName]]
  if {[get_full_name $cell] eq $::phy_instance} {
    set pins [neighbour_registers $cell 1]
  } else {
    set clock_pin [sta_pin $iterm]
    set checked {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] in $::macro_clock_pins} continue
      if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
        lappend checked $pin
      }
    }
    set pins {}
    foreach pin [get_fanin -to $checked -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_${kind}_rise]
  }
  return [mean $arrivals]
}

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
    -filter "name == [[$iterm getMTerm] getName]"]
}

# Nets above a set of register clock pins, up to the root of their tree
proc branch_nets {clock_pins} {
  set found [dict create]
  foreach pin $clock_pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property $pin name]] getNet]
    while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
      dict set found [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
    }
  }
  return [dict values $found]
}

# A tap is a buffer at the macro pin, fed from the net whose late arrival,
# with the tap's own delay and its wire, is nearest to the mean of the
# macro's registers less its lead. Far drivers are priced by distance, and
# each net feeds at most a few taps, so that no branch of the tree is slowed.
proc pick_tree_net {nets x y target tap_delay {wire_delay 0.0} {radius ""}} {
  if {$radius eq ""} {
    set radius $::hang_radius
  }
  set best "NULL"
  set best_error 1e9
  foreach net $nets {
    if {[string match $::tap_prefix* [$net getName]]} continue
    if {[dict exists $::taps_on_net [$net getName]] &&
        [dict get $::taps_on_net [$net getName]] >= $::taps_per_net} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    if {$distance > $radius} continue
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    set error [expr {abs($arrival + $tap_delay + $wire_delay * $distance - $target) \
      + $::hang_distance_cost * $distance}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree within $radius um of ($x, $y)"
  }
  dict incr ::taps_on_net [$best getName]
  return $best
}
