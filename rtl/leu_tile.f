rtl/leu_sram_256x128.v
rtl/leu_sram_256x64.v
rtl/leu_regfile_128x64.v
rtl/leu_clock_gate.v
rtl/leu_sync.v
rtl/leu_reset_sync.v
rtl/leu_register_port.v
rtl/leu_program_load.v
rtl/leu_crossbar.v
rtl/leu_lane.v
rtl/leu_net_memory.v
rtl/leu_sequencer.v
rtl/leu_link_adapter.v
rtl/leu_trace.v
rtl/leu_tile.v
