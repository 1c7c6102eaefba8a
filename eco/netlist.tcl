# ==========================================================================
# netlist.tcl : ECO cones, dead gates and the added scan flop
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
source $eco_cone_file

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name not found in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# --------------------------------------------------------------------------
# Added registers
# --------------------------------------------------------------------------

# Each becomes the scan twin of its synthesized flop, as scan_swap.tcl does
# for the rest of the design.
set added_nets [dict create]
set added_insts {}
set index 0
foreach register $eco_registers {
  lassign $register kind name master
  if {$kind ne "added"} continue
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    error "added register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] [db_name $name]]
  set net [odb::dbNet_create $block ${eco_prefix}_net_reg_[incr index]]
  [$inst findITerm QN] connect $net
  dict set added_nets $name $net
  lappend added_insts $inst
}

# --------------------------------------------------------------------------
# Cone cells
# --------------------------------------------------------------------------

# Inputs reach the copied cones through the port's own input buffer, as
# every other load of the port does.
proc port_buffer_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A start net that a copied cone reads on the way to an output port, and the
# net behind each input port's buffer, gets one buffer of its own beside its
# driver, which drives every new load. The port paths then keep their timing
# to within one small input. Other start nets take the new loads directly,
# since a buffer on every one cost the new paths more than their slack.
proc reaches_output {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BLOCK* [$master getType]] || [string match {SDFH*} [$master getName]] ||
        [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [reaches_output [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc isolated {net} {
  if {[reaches_output $net $::eco_port_depth]} {
    return [leaf_net $net]
  }
  return $net
}

set leaf_nets [dict create]
proc leaf_net {net} {
  if {[dict exists $::leaf_nets [$net getName]]} {
    return [dict get $::leaf_nets [$net getName]]
  }
  set index [expr {[dict size $::leaf_nets] + 1}]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_leaf_buffer] ${::eco_prefix}_leaf_$index]
  set output [odb::dbNet_create $::block ${::eco_prefix}_leaf_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  dict set ::leaf_nets [$net getName] $output
  return $output
}

set new_nets [dict create]
proc reference_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    port {
      set bterm [$::block findBTerm [db_name $name]]
      if {$bterm eq "NULL"} {
        error "port $name not found"
      }
      return [leaf_net [port_buffer_net [$bterm getNet]]]
    }
    inst {
      return [isolated [pin_net [find_inst $name] $pin]]
    }
    added {
      return [dict get $::added_nets $name]
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
  }
  error "cannot read net reference $reference"
}

set cone_insts {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} {
    error "cannot create cell $name ($master)"
  }
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin ($name)"
    }
    $iterm connect [reference_net $reference]
  }
  lappend cone_insts $inst
}
puts "eco netlist: [llength $cone_insts] cone cells, [dict size $new_nets] cone nets, [dict size $leaf_nets] leaf buffers"

# --------------------------------------------------------------------------
# Changed registers
# --------------------------------------------------------------------------

set old_nets {}
foreach register $eco_registers {
  lassign $register kind name master reference
  if {$kind eq "added"} {
    set inst [find_inst $name]
  } else {
    set inst [find_inst $name]
    set data [$inst findITerm D]
    lappend old_nets [$data getNet]
    $data disconnect
  }
  [$inst findITerm D] connect [reference_net $reference]
  puts "eco netlist: $kind register $name"
}

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------

# A net left without loads loses its driver when that is a gate, and the
# gate's inputs are tried in turn. Registers, macros, clock gates and ports
# are never removed. Nets that keep a wire but lose a load are rerouted.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed_cells {}
set touched [dict create]
set work $old_nets
while {[llength $work] > 0} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[loads $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[string match BLOCK* [$master getType]] || [string match {SDFH*} [$master getName]] ||
      [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    dict set touched [$net getName] 1
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ni $work} {
      lappend work $input
    }
  }
}
puts "eco netlist: [llength $removed_cells] dead cells removed"

# --------------------------------------------------------------------------
# Clock, scan enable and chain of the added registers
# --------------------------------------------------------------------------

# The added flop goes into the sibling's chain just ahead of it, so the chain
# list gains one name and every other chain stays as it was.
set chain_names [dict create]
foreach {name sibling_name} $eco_siblings {
  set inst    [find_inst $name]
  set sibling [find_inst $sibling_name]
  [$inst findITerm CLK] connect [pin_net $sibling CLK]
  [$inst findITerm SE] connect [pin_net $sibling SE]
  set scan_input [$sibling findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [pin_net $inst QN]
  dict set chain_names [$sibling getName] [$inst getName]
  foreach net [list [pin_net $sibling CLK] [pin_net $sibling SE] $previous] {
    dict set touched [$net getName] 1
  }
  puts "eco netlist: $name clocked from [[pin_net $sibling CLK] getName], ahead of $sibling_name in its chain"
}

set input  [open $start_dir/scan_chains.txt]
set output [open $build_dir/scan_chains.txt w]
set inserted 0
set header ""
set members {}
proc write_chain {output header members} {
  if {$header eq ""} return
  lassign $header word number clock count
  puts $output "chain $number $clock [llength $members]"
  foreach member $members {
    puts $output "  $member"
  }
}
foreach line [split [string trimright [read $input] \n] \n] {
  if {[string match "chain *" $line]} {
    write_chain $output $header $members
    set header $line
    set members {}
    continue
  }
  set member [string trim $line]
  if {[dict exists $chain_names $member]} {
    lappend members [dict get $chain_names $member]
    incr inserted
  }
  lappend members $member
}
write_chain $output $header $members
close $input
close $output
if {$inserted != [dict size $chain_names]} {
  error "scan chain list: $inserted of [dict size $chain_names] added flops placed"
}

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

global_connect

set record [open $build_dir/eco_netlist.txt w]
puts $record "cone_cells      [llength $cone_insts]"
puts $record "leaf_buffers    [dict size $leaf_nets]"
puts $record "added_registers [llength $added_insts]"
puts $record "removed_cells   [llength $removed_cells]"
foreach cell $removed_cells {
  puts $record "  removed [lindex $cell 0] [lindex $cell 1]"
}
close $record
set nets_file [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file

write_db $build_dir/1_netlist.odb
