# Routing and finishing settings

# Heavier adjustments for the router only, after placement has used the light ones
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Skip repair at global routing
# Setup reads about 0.6 ns worse on global-route wires than after the tree and better again once
# extracted, so repair there chases paths that the routed design does not have. Repair runs after
# the clock tree instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Plain fill, since the kit's decap cells break Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
