# ==========================================================================
# settings.tcl : layout settings of leu_tile, by stage
# ==========================================================================

set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir  [file normalize [env_or LEU_BUILD   $project_dir/build/pnr]]
set netlist    [file normalize [env_or LEU_NETLIST $project_dir/build/synth/leu_tile.v]]
set sdc_file   [file normalize [env_or LEU_SDC     $project_dir/constraints/leu_tile.func.sdc]]
set phy_lef    [file normalize [env_or LEU_PHY_LEF $project_dir/views/link_phy.lef]]
set phy_lib    [file normalize [env_or LEU_PHY_LIB $project_dir/views/link_phy_ss.lib]]
file mkdir $build_dir

set design_name  leu_tile
set thread_count 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $phy_lef]

# The kit holds a later SIMPLE RVT FF view beside the one that matches the
# other corners. The dates pick one release for every corner.
set cell_lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# Slow corner only: placement is timed at SS, and hold is left to the tree stage.
set slow_libs {}
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach {group date} $cell_lib_dates {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${date}.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $phy_lib

# The memories have a typical view only, which stands in at both corners.
set fast_libs {}
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach {group date} $cell_lib_dates {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_FF_nldm_${date}.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib
}
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  [file join [file dirname $phy_lib] link_phy_ff.lib]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_margin      2.16
set lanes            16
set pods_per_band    8
set pod_channel      12.0
set top_strip_height 10.0
set spine_height     50.0
set link_band_height 65.0
set sram_halo_x      1.08
set sram_halo_y      0.54

# A channel of 12 um left 479 router faults at the bank pins and straps.
set bank_channel_width 8.0

set phy_left         36.0
set phy_halo         10.0

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# --------------------------------------------------------------------------
# Pins and routing layers
# --------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M4

# The M2 rails are obstructions to the global router and already take their
# tracks out of its capacity, so M2 keeps the same reserve as the layers above.
set route_adjustment     0.25

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width         0.018
set strap_width        1.6
set m9_width           1.6
set strap_spacing      1.0
set m8_cut_pitch       0.114
set stack_cut_pitch    0.114
set stack_columns      4
set m8_row_margin      4

# Link band memories: M5 pairs over the middle of each macro, and M6 straps
# at the width of the kit's multi-cut M5 to M6 via rule (0.288 um). An M5
# strap 0.216 um wide takes the kit's bar via to M4, whose 96 nm M4 pad is an
# even multiple of the M4 width (M4.W.3); at 0.408 um the strap holds the
# stack vias of the lane SRAMs. The V5 bars stand 0.12 um apart, which keeps
# 12 nm of M5 beside the outer ones.
set link_strap_reach   0.5
set link_m5_width      0.408
set link_m5_spacing    1.0
set link_m5_pitch      2.816
set link_m6_width      0.288
set link_m6_spacing    0.48
set link_m6_pitch      1.536
set link_m6_offset     0.5
set link_stack_cut_pitch {0.34 0.08}
set link_bar_cut_pitch {0.12 0.12}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# A second layout for a check of the clock scripts takes LEU_PLACE_DENSITY.
set place_density      [env_or LEU_PLACE_DENSITY 0.60]
set place_seed         1
set setup_margin       0
set setup_passes       20
set max_utilization    60
set clock_gate_cells   ICGx*
set clock_gate_padding 4
set spread_patterns    {u_crossbar.* u_net_memory.*}
set spread_padding     2
set writeback_margin   15.0
set writeback_patterns {
  u_net_memory.*
  u_program_load.step_write_q* u_program_load.bank_write_q* u_program_load.bank_copy_q*
  u_program_load.memory_address_q* u_program_load.memory_data_q* u_program_load.u_memory_gate.*
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     25
set clock_ndr          none
set sram_masters       {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_clock_pins   {clk rclk wclk}
set phy_instance       u_phy
set phy_clock_lead     15
set phy_tap_buffer     BUFx12f_ASAP7_75t_L
set tap_prefix         clock_tap_
set tap_delay_guess    25
set tap_tolerance      10
set tap_passes         4
set taps_per_net       2
set hang_radius        150.0
set hang_distance_cost 0.1

# SRAM clock branch (plan section 6.1). Pins further apart than the band gap
# in y belong to different bands. Columns are gaps of at least the width
# between macros taller than the column height.
set sram_clock_lead    75
set sram_prefix        sram_clock_
set sram_band_gap      20.0
set sram_row_offset    1.5
set sram_column_height 60.0
set sram_column_width  6.0
set sram_leaf_buffers  {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_leaf_span     15.0
set sram_node_buffer   BUFx12f_ASAP7_75t_L
set sram_root_fanout   4
set sram_chain_buffer  BUFx12f_ASAP7_75t_L
set sram_chain_pitch   160.0
set sram_stage_delay   28.0
set sram_clock_passes  4
set sram_root_sizes    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_margin        10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_threads      8
set route_slack_limit  20
# Detailed routing starts with the reserve of the layer adjustment in use on
# at most 0.2% of the 673,000 gcell edges and no edge short of tracks. Runs
# that routed clean used the reserve on 101 to 718 edges. A trial past the
# gate takes LEU_ROUTE_OVERFLOW_LIMIT and says so in its record.
set route_overflow_limit [env_or LEU_ROUTE_OVERFLOW_LIMIT 1400]
set route_iterations   64
# The repair after routing keeps this share of each limit in hand.
set eco_slew_margin    10
set eco_cap_margin     10
set eco_setup_margin   10
# A band of SRAM clock pins whose mean routed lead is off the plan by more
# than the lead tolerance is moved, and a pin off by more than the pin
# tolerance gets its leaf sized.
set eco_lead_tolerance 10
set eco_pin_tolerance  20
set eco_branch_passes  4
set tap_sizes          {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Fill only: decap cells placed after routing can break spacing to the wires.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set rcx_rules          $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set scan_clk_chains    16
set scan_columns       4
set scan_stripe_height 10.0

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------

# A speed grade's settings file is read last and changes only what the grade
# needs. Without one, the settings above stand as they are.
set grade_settings [env_or LEU_SETTINGS ""]
if {$grade_settings ne ""} {
  source [file normalize $grade_settings]
}
