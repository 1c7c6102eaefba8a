# ==========================================================================
# settings.tcl : settings of the stop-on-error ECO
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set eco_dir   [file normalize [file dirname [info script]]]
set start_dir [file normalize [env_or LEU_ECO_START $project_dir/build/pnr]]

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Cells and nets that the ECO adds start with this prefix. The added register
# keeps its RTL name, which the equivalence check pairs it by.
set eco_prefix      eco1
set eco_cone_file   $build_dir/cones.tcl
set eco_leaf_buffer BUFx2_ASAP7_75t_R
set eco_port_depth  6

# Each added register takes the clock leaf, scan enable and chain place of a
# register beside it in the RTL.
set eco_siblings {
  u_sequencer.stop_on_error_q$_DFFE_PP_ u_sequencer.steps_last[0]$_DFFE_PP_
  u_sequencer.error_q$_DFF_P_           u_sequencer.stop_pending$_DFF_P_
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# A new cell starts at the mean of the pins that it joins, leaving out start
# nets of more than this many pins (clock and scan enable).
set eco_place_fanout  16
set eco_place_passes  4

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

# Cone cells and buffers go by the prefix, and the added registers by the
# names in the cone file.
proc eco_new_cells {block} {
  source $::eco_cone_file
  set added {}
  foreach register $eco_registers {
    lassign $register kind name
    if {$kind eq "added"} {
      lappend added [string map {[ \\[ ] \\]} $name]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${::eco_prefix}_* $name] || $name in $added} {
      lappend cells $inst
    }
  }
  return $cells
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# New paths are repaired with the worst setup slack of the start database
# (31.9 ps at SS, record r14) as the margin, so that the patch takes the
# tile's margin only where sizing the new cells cannot reach it.
set eco_repair_setup_margin 30
