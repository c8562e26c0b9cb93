# Clock tree settings

# Widen the legalizer's window for leaf buffers near the SRAMs, and take the SRAM clock pins
# off the tree, to be joined after it with a lead over their capture flops
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# Liberty allows a fanout of 8 on every net, the clock included
export CTS_CLUSTER_SIZE  = 8
# Buffer the trunk every 200 um: 100 um gave 16 to 17 buffers from the port to a flop, and 300
# left the roots of the PLC detector's gated trees driving 16 to 32 buffers against the fanout
# limit of 8
export CTS_BUF_DISTANCE  = 200
# Port budgets follow the built tree, so repair runs in the hook after the SDC is read again
# and the SRAM clocks are joined
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold margin for the repairs after the tree and before routing
# A margin of 0.03 ns at the tree left scan paths 0.4 ns short on a routed trial.
export HOLD_SLACK_MARGIN = 0.1
