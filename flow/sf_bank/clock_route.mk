# Bank partition: settings from the clock tree to the GDS

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(FLOW_DIR)/../constraints/sf_bank.sdc
export BANK_SRAM_CLOCK_EARLY = 90
export BANK_SRAM_CLOCK_REACH = 150
export BANK_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L

# repair margins, in ps
# Hold keeps 22 ps at the fast corner on estimated wires. Sign-off's own
# extraction and its reference register took about 8 ps of a 10 ps margin at
# the bank's ports in release 1.0, and 16 ps of 15 on a scan input at 1.0 ns
# (scan_in[2], -1.0 ps at FF), and flat timing needs 4 to 6 ps more inside
# the bank.
# Hold repair pads no path below the setup margin. With none, it put 55 ps of
# pads on the shared end of a path whose short branch met setup by far, and
# the correction path into writeback_data[80] failed at 1.0 ns.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 22

# routing and finish
export GDS_ALLOW_EMPTY = fakeram.*
export SKIP_REPORT_METRICS = 1
