# ==========================================================================
# place.tcl : ECO cells placed around the locked design
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $build_dir/1_netlist.odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Fill comes out everywhere and goes in again after the repair.
remove_fillers

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

set new_cells [eco_new_cells $block]
set new_names [lmap inst $new_cells {$inst getName}]
set is_new [dict create]
foreach name $new_names {
  dict set is_new $name 1
}

# --------------------------------------------------------------------------
# First places
# --------------------------------------------------------------------------

# Each pass puts every new cell at the mean of the pins that it joins on
# placed cells, new cells of the pass before included. Passes go on until
# every new cell has a place, however deep in its cone, and then
# eco_place_passes more.
# A leaf buffer stays beside the driver of the start net that it reads, so
# that the start net gains no wire.
set beside [dict create]
foreach inst $new_cells {
  if {![string match ${eco_prefix}_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set beside [$inst getName] [list $x $y]
    }
  }
  if {![dict exists $beside [$inst getName]]} {
    error "leaf buffer [$inst getName] reads a net with no placed driver"
  }
}

set first $beside
set last_pass 1000
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    if {[dict exists $beside [$inst getName]]} {
      dict set next [$inst getName] [dict get $beside [$inst getName]]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > $eco_place_fanout &&
          ![string match ${eco_prefix}_* [$net getName]]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $first [$other_inst getName]]} {
          lassign [dict get $first [$other_inst getName]] x y
        } elseif {[dict exists $is_new [$other_inst getName]]} {
          continue
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$other_inst getLocation] x y
          }
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set first $next
  if {$last_pass == 1000 && [dict size $first] == [llength $new_cells]} {
    set last_pass [expr {$pass + $eco_place_passes}]
  }
}
foreach inst $new_cells {
  if {![dict exists $first [$inst getName]]} {
    error "new cell [$inst getName] joins no placed cell"
  }
  lassign [dict get $first [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Legal places
# --------------------------------------------------------------------------

# Every other cell is locked, so that only new cells move, and gets its
# status back afterwards.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0.0
foreach inst $new_cells {
  lassign [dict get $first [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved [expr {max($moved, (abs($legal_x - $x) + abs($legal_y - $y)) / $dbu)}]
}
puts [format "eco place: %d new cells, largest step from the first place %.1f um" \
  [llength $new_cells] $moved]

write_db $build_dir/2_place.odb
