# ============================================================================
# leu_tile_1600.func.sdc : function mode constraints of the 1600 MHz grade
# ============================================================================
# Units are ps and fF, as in the ASAP7 Liberty.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 625   [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Mode
# ============================================================================

# Scan shift, the clock gates' test enable and the reset bypass are off in
# function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival hclk]

# ============================================================================
# clk interfaces
# ============================================================================

# program load
set_input_delay  {*}$main_clock -max 285 [get_ports {ld_valid ld_data[*]}]
set_input_delay  {*}$main_clock -min 0   [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$main_clock -max 285 [get_ports ld_ready]
set_output_delay {*}$main_clock -min 0   [get_ports ld_ready]

# step sync
set_input_delay  {*}$main_clock -max 312.5 [get_ports sync_start]
set_input_delay  {*}$main_clock -min 0   [get_ports sync_start]

# trace
set_output_delay {*}$main_clock -max 249 [get_ports {trace_valid trace_result[*]}]
set_output_delay {*}$main_clock -min 0   [get_ports {trace_valid trace_result[*]}]

# scan chains 0 to 15
set main_scan_in  {}
set main_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend main_scan_in  "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$main_clock -max 200 [get_ports $main_scan_in]
set_input_delay  {*}$main_clock -min 0   [get_ports $main_scan_in]
set_output_delay {*}$main_clock -max 200 [get_ports $main_scan_out]
set_output_delay {*}$main_clock -min 0   [get_ports $main_scan_out]

# ============================================================================
# hclk interfaces
# ============================================================================

# register port
set_input_delay  {*}$host_clock -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$host_clock -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$host_clock -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host_clock -min 0    [get_ports {reg_ack reg_rdata[*]}]

# scan chain 16
set_input_delay  {*}$host_clock -max 200 [get_ports {scan_in[16]}]
set_input_delay  {*}$host_clock -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$host_clock -max 200 [get_ports {scan_out[16]}]
set_output_delay {*}$host_clock -min 0   [get_ports {scan_out[16]}]

# ============================================================================
# Crossings between clk and hclk
# ============================================================================

# Synthesis keeps the units as modules and names their cells with '/'. The
# flat layout netlist joins the same names with '.'.
set unit /
if {![llength [get_cells -quiet u_register_port/main_rdata_q*]]} {
    set unit .
}
set port u_register_port$unit

set request_sync  [get_pins ${port}u_request_sync${unit}stage1_q*/D]
set ack_sync      [get_pins ${port}u_ack_sync${unit}stage1_q*/D]
set request_field [get_cells [list ${port}write_q* ${port}addr_q* ${port}wdata_q*]]
set read_data     [get_cells ${port}main_rdata_q*]

# The request enters the clk domain through its synchronizer. The function
# period of clk (625 ps) bounds the skew between the request and the fields it
# qualifies, in both modes.
set_max_delay 625 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# The captured request fields are held until the access is acknowledged and
# are read only after the request has passed two clk stages.
set_max_delay 625 -ignore_clock_latency -from $request_field -to [get_clocks clk]
set_false_path -hold -from $request_field -to [get_clocks clk]

# The acknowledge returns to the hclk domain through its synchronizer.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# The read data register is loaded with the access and is read on hclk only
# after the acknowledge has passed two hclk stages.
set_max_delay 625 -ignore_clock_latency -from $read_data -to [get_clocks hclk]
set_false_path -hold -from $read_data -to [get_clocks hclk]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset is given its clock only so that its paths count as timed. The
# exceptions below replace that timing.
set_input_delay {*}$main_clock 0 [get_ports rst_n]
set_input_delay {*}$host_clock 0 [get_ports hrst_n]

# rst_n is asynchronous to clk and is sampled by the main reset synchronizer.
# Case analysis does not cut its arc through the scan bypass mux, so this
# bound also covers the reset tree behind the synchronizer.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hrst_n is asynchronous to hclk and is sampled by the host reset synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hrst_n]
set_false_path -hold -from [get_ports hrst_n]
