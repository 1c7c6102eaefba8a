# Registers whose next state the stop-on-error patch changes
u_sequencer.stop_on_error_q new    # STEPS bit 8
u_sequencer.error_q new            # error event of the cycle before
u_sequencer.stop_pending           # error events make a stop pending
u_sequencer.state                  # an error stop begins draining
u_sequencer.stopped_n_q            # follows the next state
u_sequencer.step_count             # holds at the boundary that drains
u_register_port.main_rdata_q[8]    # STEPS bit 8 and IDENT version bit 0
u_register_port.main_rdata_q[9]    # IDENT version bit 1
