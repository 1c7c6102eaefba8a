# ==========================================================================
# sram_clock.tcl : SRAM clock branch off the tree root
# ==========================================================================

# The 43 SRAM clock pins hang on a branch of their own, taken off the net of
# the tree's root buffer. Each band of pins (upper lanes, lower lanes, link
# band) gets a balanced binary tree laid along the row just above its macros,
# fed by a chain of buffers from the root. The chain length sets the band's
# insertion to the mean arrival of its registers less the lead.

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Pins in bands, from the bottom up
proc sram_bands {iterms} {
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm {*}[lrange [pin_location $iterm] 1 1]}]]
  set bands {}
  set band {}
  set last_y ""
  foreach entry $sorted {
    lassign $entry iterm y
    if {$last_y ne "" && $y - $last_y > $::sram_band_gap} {
      lappend bands $band
      set band {}
    }
    lappend band $iterm
    set last_y $y
  }
  lappend bands $band
  return $bands
}

# Row just above the band's macros, where its buffers stand
proc band_row {iterms} {
  set top 0
  foreach iterm $iterms {
    set top [expr {max($top, [[[$iterm getInst] getBBox] yMax])}]
  }
  return [expr {$top / double($::dbu) + $::sram_row_offset}]
}

# Columns between the lane macros, open from the top of the tile to the
# link band, which the chains follow downward.
proc open_columns {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box dy] / double($::dbu) < $::sram_column_height} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set columns {}
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    set gaps {}
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set left  [lindex $spans [expr {$i - 1}] 1]
      set right [lindex $spans $i 0]
      if {($right - $left) / double($::dbu) >= $::sram_column_width} {
        lappend gaps [list $left $right]
      }
    }
    lappend columns $gaps
  }
  # A column is a gap found in every row.
  set common {}
  foreach gap [lindex $columns 0] {
    lassign $gap left right
    set open 1
    foreach gaps [lrange $columns 1 end] {
      set found 0
      foreach other $gaps {
        if {[lindex $other 0] <= $left + $::dbu && [lindex $other 1] >= $right - $::dbu} {
          set found 1
        }
      }
      set open [expr {$open && $found}]
    }
    if {$open} {
      lappend common [expr {($left + $right) / 2.0 / $::dbu}]
    }
  }
  if {[llength $common] == 0} {
    error "no column free of macros from the top of the tile to the link band"
  }
  return $common
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Band trees
# --------------------------------------------------------------------------

# Leaves of a band as {x pins} from left to right. Each macro is a leaf, and
# neighbours whose pins lie within the leaf span share one while the pins fit
# the largest leaf buffer (the two memories of a lane pod).
proc band_leaves {iterms} {
  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  set single {}
  dict for {name pins} $macros {
    lappend single [list [mean [lmap iterm $pins {lindex [pin_location $iterm] 0}]] $pins]
  }
  set leaves {}
  foreach leaf [lsort -real -index 0 $single] {
    lassign $leaf x pins
    if {[llength $leaves] > 0} {
      lassign [lindex $leaves end] last_x last_pins
      set count [expr {[llength $pins] + [llength $last_pins]}]
      if {$x - $last_x <= $::sram_leaf_span && $count <= [llength $::sram_leaf_buffers]} {
        set joined [concat $last_pins $pins]
        set leaves [lreplace $leaves end end \
          [list [mean [lmap iterm $joined {lindex [pin_location $iterm] 0}]] $joined]]
        continue
      }
    }
    lappend leaves $leaf
  }
  return $leaves
}

proc tree_depth {count} {
  set depth 0
  while {(1 << $depth) < $count} {
    incr depth
  }
  return $depth
}

# Consecutive parts of near-equal size, the larger first
proc split_even {items parts} {
  set parts [expr {min($parts, [llength $items])}]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {([llength $items] - $start + $parts - $part - 1) / ($parts - $part)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# A subtree of a band: a leaf buffer at a macro, else a buffer midway over
# its children, which split its leaves by x into up to the fan-out. A single
# leaf below a level still gets a buffer there, so that every pin of a band
# sits at the same depth. Returns the subtree's buffer.
proc band_tree {net leaves depth row name {fanout 2}} {
  if {$depth == 0} {
    lassign [lindex $leaves 0] x pins
    set loads [lmap iterm $pins {sta_pin $iterm}]
    set size  [expr {min([llength $pins], [llength $::sram_leaf_buffers]) - 1}]
    set cell  [lindex $::sram_leaf_buffers $size]
  } else {
    set children {}
    set part 0
    foreach group [split_even $leaves $fanout] {
      lappend children [band_tree $net $group [expr {$depth - 1}] $row $name$part]
      incr part
    }
    set x [mean [lmap child $children {lindex [inst_location $child] 0}]]
    set loads [lmap child $children {get_pins [$child getName]/A}]
    set cell $::sram_node_buffer
  }
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
    -location [list $x $row] -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Depth of a band's tree with the root's fan-out on top
proc band_depth {leaves} {
  set groups [expr {([llength $leaves] + $::sram_root_fanout - 1) / $::sram_root_fanout}]
  return [expr {1 + [tree_depth $groups]}]
}

# --------------------------------------------------------------------------
# Chains from the root
# --------------------------------------------------------------------------

# Stages stand evenly along the path from the root buffer across to the
# column nearest the band's root, down it, and across to the band's root.
proc chain_path {source target columns} {
  lassign $source source_x source_y
  lassign $target target_x target_y
  set column [nearest $columns $target_x]
  return [list [list $source_x $source_y] [list $column $source_y] \
    [list $column $target_y] [list $target_x $target_y]]
}

proc path_length {path} {
  set length 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc path_point {path distance} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $i == [llength $path] - 1} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
}

# One stage stands at the root buffer, so that the root net sees a short
# stub, and the rest share the path at no more than the pitch.
proc min_stages {path} {
  return [expr {max(1, int(ceil([path_length $path] / $::sram_chain_pitch)))}]
}

# Builds the chain from the band's end, so that each new stage drives the
# one after it. Returns the stages from the root down.
proc build_chain {net band_root path stages name} {
  set length [path_length $path]
  set chain {}
  set load [get_pins [$band_root getName]/A]
  for {set k $stages} {$k >= 1} {incr k -1} {
    set location [path_point $path [expr {$length * ($k - 1) / double($stages)}]]
    set buffer [insert_buffer -buffer_cell $::sram_chain_buffer -net [$net getName] \
      -load_pins $load -location $location -buffer_name ${name}_$k -net_name ${name}_${k}_net]
    set load [get_pins [get_full_name $buffer]/A]
    set chain [linsert $chain 0 [[ord::get_db_block] findInst [get_full_name $buffer]]]
  }
  return $chain
}

# Stages and root of a band, found from one of its pins by walking up to
# the tree's root buffer
proc band_branch {iterm} {
  set walk {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match $::sram_prefix* [$inst getName]]} break
    set walk [linsert $walk 0 $inst]
    set iterm [$inst findITerm A]
  }
  set chain {}
  foreach inst $walk {
    if {![string match *_chain_* [$inst getName]]} {
      return [list $chain $inst]
    }
    lappend chain $inst
  }
  error "no branch above [[$iterm getInst] getName]"
}

# Leaf buffer of a pin
proc pin_leaf {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

# Lead of an SRAM clock pin over its registers at SS
proc pin_lead {iterm} {
  return [expr {[register_arrival $iterm max] - [get_property [sta_pin $iterm] arrival_max_rise]}]
}

# Mean lead of a band less the plan's lead, positive when the branch is
# early and needs more delay
proc band_error {iterms} {
  return [expr {[mean [lmap iterm $iterms {pin_lead $iterm}]] - $::sram_clock_lead}]
}

proc stage_delay {chain} {
  set delays {}
  foreach stage $chain {
    set input  [get_property [get_pins [$stage getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$stage getName]/Y] arrival_max_rise]
    set net [[$stage findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set output [get_property [sta_pin $load] arrival_max_rise]
      }
    }
    lappend delays [expr {$output - $input}]
  }
  if {[llength $delays] == 0} {
    return $::sram_stage_delay
  }
  return [mean $delays]
}
