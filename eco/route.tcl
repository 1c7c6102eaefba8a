# ==========================================================================
# route.tcl : ECO nets routed on the frozen wiring
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $route_threads

read_db $build_dir/2_place.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# A net is rerouted when it joins a new cell or lost a load to the sweep.
# Every other wire stays as the start database has it.
set changed [dict create]
set list_file [open $build_dir/touched_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
close $list_file
foreach inst [eco_new_cells $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

global_route -start_incremental
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
puts "eco route: [dict size $changed] changed nets, $destroyed wires taken out"

set nets_file [open $build_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $nets_file $name
}
close $nets_file

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/3_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

write_db $build_dir/3_route.odb
