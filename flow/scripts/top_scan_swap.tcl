# scan flops
# the swap replaces every flop instance, and an exception that names a flop
# (the multicycle from lite_edges) is dropped with the old instance, so the
# constraints are read again on the new ones
source $::env(CLU_FLOW_SCRIPTS)/scan_swap.tcl

read_sdc $::env(CLU_SDC)
