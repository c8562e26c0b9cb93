# Placement settings

# Leave room for repair buffers and the clock tree, which add 15 to 20% of cell area here
export PLACE_DENSITY = 0.55
# Scan pins stay open until the chains are stitched after global placement, so timing weights
# would rest on an unfinished netlist
export GPL_TIMING_DRIVEN = 0
# The routability loop stalled at 23.6% of overflowed tiles for over 15 minutes without
# improving, and its first run ended at its minimum without reaching the target.
# Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The tie cell on a constant pin of E1 is placed 200 um inside the macro, beyond the legalizer's
# default window of 240 um to the nearest free row, so widen the window (um)
export DETAIL_PLACEMENT_ARGS = -max_displacement {400 400}
