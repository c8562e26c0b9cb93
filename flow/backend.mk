# MER analyzer on IHP SG13G2: placement to GDS

# Wire RC fitted to sign-off's extraction, for every estimate from placement on
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# One file a stage, so that the flow's stamps redo only the stages whose settings changed
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
