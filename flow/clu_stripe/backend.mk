# clock tree
# the stock repair after the tree is replaced by the second hook, which reads
# the SDC again so that port delays follow the built tree; SDC_FILE is gone by
# then, so the hook takes the path from CLU_SDC
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/clu_stripe/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clu_stripe/clock_repair.tcl
export CLU_SDC
export CLU_CLOCK_BUFFERS      = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLU_CLOCK_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CLU_CLOCK_CLUSTER_SPAN = 20

# slow-corner clock slew aim in ps, so that the typical corner stays under 60
export CLU_CLOCK_SLEW = 45

# repair
# hold is repaired to 15 ps (the SDC is in ps). Hold inside the partition
# reads 4 to 6 ps worse in flat timing at the top, and sign-off picks its own
# reference register for the port delays, which left the input ports 9 ps
# below the flow's figure when the margin was 10
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/clu_stripe/final_report.tcl
