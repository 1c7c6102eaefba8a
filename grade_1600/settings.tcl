# ==========================================================================
# settings.tcl : layout settings of the 1600 MHz grade
# ==========================================================================

# Read after flow/settings.tcl, so only what the grade changes stands here.

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The grade drops into release 1.1's place in the chip, so its signal pins are
# copied from release 1.1's hand-off LEF rather than placed anew.
set pin_reference $project_dir/views/leu_tile.lef

# --------------------------------------------------------------------------
# Repair after routing
# --------------------------------------------------------------------------

# The repair prices the buffers it adds on global route wires. In the grade's
# second layout two of its own new nets came out of detailed routing at a
# 340 ps slew, 18% over that estimate, against the 320 ps limit, so it keeps
# a quarter of the slew limit in hand.
set eco_slew_margin 25
