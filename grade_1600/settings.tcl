# ==========================================================================
# settings.tcl : layout settings of the 1600 MHz grade
# ==========================================================================

# Read after flow/settings.tcl, so only what the grade changes stands here.
