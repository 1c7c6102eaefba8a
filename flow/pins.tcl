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
