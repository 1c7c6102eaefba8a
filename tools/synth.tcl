# ============================================================================
# synth.tcl : gatesyn synthesis of leu_tile at SS
# ============================================================================

lassign $argv threads out_dir file_list sdc phy_lib
if {$phy_lib eq ""} {
    error "usage: gatesyn tools/synth.tcl THREADS OUT_DIR FILE_LIST SDC PHY_LIB"
}
set_thread_count $threads
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# RVT comes first because the SDC names its buffer as the port driver.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAMs have a typical view only, and the SDC derates them.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $phy_lib

# Every flop must be a DFFHQN, so that the layout can swap it for an SDFH.
# Weak cells stay out as in the platform.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# ============================================================================
# Design
# ============================================================================

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top leu_tile {*}$sources

# Registers stay as the RTL names them, for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules only to count cells by unit. The netlist is written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, which the
# estimate would otherwise take as the clock port plus a tree.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results                 > $out_dir/results.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 5    > $out_dir/paths.txt
report_cell_usage              > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/leu_tile.v

# ============================================================================
# Cells by unit
# ============================================================================

set unit_names {
    u_crossbar       crossbar
    g_lane           lanes
    u_net_memory     {net memory}
    u_sequencer      sequencer
    u_program_load   load
    u_link_adapter   link
    u_register_port  {register port}
    u_trace          trace
}
foreach {prefix name} $unit_names {
    set cells($name) 0
    set flops($name) 0
}
set cells(top) 0
set flops(top) 0
array set threshold {R 0 L 0 SL 0}
set macros 0
set clock_gates 0

set netlist [open $out_dir/leu_tile.v]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master instance]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr macros
        continue
    }
    set unit top
    foreach {prefix name} $unit_names {
        if {[string match $prefix.* $instance] || [string match $prefix\\\[* $instance]} {
            set unit $name
        }
    }
    incr cells($unit)
    incr threshold($vt)
    if {[string match DFF* $master]} {
        incr flops($unit)
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
}
close $netlist

set total [expr {$threshold(R) + $threshold(L) + $threshold(SL)}]
set flop_total 0
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %8s" unit cells flops]
foreach name [list crossbar lanes {net memory} sequencer load link {register port} trace top] {
    puts $report [format "%-16s %8d %8d" $name $cells($name) $flops($name)]
    incr flop_total $flops($name)
}
puts $report [format "%-16s %8d %8d" total $total $flop_total]
puts $report ""
puts $report [format "%-16s %8d" macros $macros]
puts $report [format "%-16s %8d" {clock gates} $clock_gates]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-16s %8d %7.1f%%" $name $threshold($vt) [expr {100.0 * $threshold($vt) / max($total, 1)}]]
}
close $report
