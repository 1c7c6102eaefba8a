# ==========================================================================
# pins.tcl : port sides and spans
# ==========================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# --------------------------------------------------------------------------
# Pins of a reference abstract
# --------------------------------------------------------------------------

# A speed grade keeps the pins of the released tile, so each signal pin takes
# the layer and rectangle that the release's LEF gives it.
proc copy_pins {lef_file} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$tech getDbUnitsPerMicron]
  set stream [open $lef_file]
  set pin ""
  set layer ""
  set count 0
  foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN   { set pin [lindex $words 1] }
      LAYER { set layer [$tech findLayer [lindex $words 1]] }
      OBS   { break }
      RECT {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || $bterm eq ""} {
          error "$lef_file: pin $pin is no port of [$block getName]"
        }
        # supply pins come from the grid
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        incr count
      }
    }
  }
  close $stream
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "$lef_file has no pin for port [$bterm getName]"
    }
  }
  puts "pins: $count shapes copied from $lef_file"
}

if {[info exists pin_reference]} {
  copy_pins $pin_reference
  return
}

# --------------------------------------------------------------------------
# Sides and spans
# --------------------------------------------------------------------------

set die_box   [$block getDieArea]
set middle_x  [um [expr {($core_lx + $core_ux) / 2}]]
set spine_low  [um $spine_bottom]
set spine_high [um $spine_top]

# --------------------------------------------------------------------------
# Top edge
# --------------------------------------------------------------------------

# Load on the left half, clock, reset and sync at the middle, trace on the right.
set_io_pin_constraint -region top:[um $core_lx]-[expr {$middle_x - 12}] \
  -pin_names [port_names {ld_*}]
set_io_pin_constraint -region top:[expr {$middle_x - 12}]-[expr {$middle_x + 12}] \
  -pin_names [port_names {clk rst_n sync_*}]
set_io_pin_constraint -region top:[expr {$middle_x + 12}]-[um $core_ux] \
  -pin_names [port_names {trace_*}]

# --------------------------------------------------------------------------
# Left and right edges
# --------------------------------------------------------------------------

# The lane SRAMs stand against both side edges and block M4, so side pins are
# kept to the spine.
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [port_names {reg_* hclk hrst_n}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [port_names {scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2
