# IHP flow stages

SHELL := /bin/bash

FLOW_WORK     ?= build/flow
RTL_FILE_LIST ?= rtl/files_ihp.f
FLOW_THREADS  := 12

FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/mer_analyzer/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
PLACED_ODB   := $(FLOW_RESULTS)/3_3_place_gp.odb

# ORFS runs from the project root, where the SDCs and hooks find their paths
# A stage names several ORFS targets that must run in order, so ORFS never runs in parallel
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(FLOW_WORK)) \
    RTL_FILE_LIST=$(abspath $(RTL_FILE_LIST)) \
    NUM_CORES=$(FLOW_THREADS)

RTL_FILES = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_FILE_LIST) 2>/dev/null)
SDC_FILES = constraints/flow.sdc constraints/func.sdc

# Inputs of each stage, hashed by content. A stage also hashes the stamp of the one before.
SYNTH_INPUTS     = flow/config.mk $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FILES)
FLOORPLAN_INPUTS = flow/config.mk $(SDC_FILES) flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/route_layers.tcl \
                   flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS     = flow/config.mk flow/backend.mk flow/set_rc.tcl flow/place.mk flow/scan_stitch.tcl
LEGALIZE_INPUTS  = flow/config.mk flow/backend.mk flow/place.mk
CTS_INPUTS       = flow/config.mk flow/backend.mk flow/cts.mk $(SDC_FILES) flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clock.tcl \
                   flow/clock_repair.tcl flow/port_clock.tcl flow/spares.tcl
ROUTE_INPUTS     = flow/config.mk flow/backend.mk flow/route.mk flow/global_route.tcl flow/rebuffer_chains.tcl flow/decap.tcl
FINAL_INPUTS     = flow/config.mk flow/backend.mk flow/route.mk flow/final_report.tcl
GDS_INPUTS       = flow/config.mk flow/backend.mk flow/route.mk

# Run a stage unless its inputs hash as at its last good run and its database exists.
# $(1) stage, $(2) inputs, $(3) previous stage, $(4) database, $(5) ORFS targets
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@set -o pipefail; hash=$$( { $(if $(3),cat $(FLOW_STAMPS)/$(3).sha256 &&) sha256sum $(2) && \
	            echo "$$(yosys -V) $$(openroad -version) $(FLOW_HOME) $(PDK_ROOT)"; } | sha256sum | cut -d' ' -f1 ) \
	    || { echo "$(1): cannot hash its inputs"; exit 1; }; \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, keeping $(FLOW_RESULTS)/$(4)"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1).sha256; \
	    echo "$(1): running $(5)"; \
	    start=$$(date +%s); \
	    $(ORFS) $(5) && echo "$$hash" > $(FLOW_STAMPS)/$(1).sha256 || exit 1; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place legalize placed-timing placed-timing-final cts route final gds eco views check-floorplan check-floorplan-fault

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),synth,2_floorplan.odb,do-floorplan)

# Global placement, with the scan chains stitched by location at its end
place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),floorplan,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair of slew, capacitance and fanout, then legal placement
legalize: place
	$(call run_stage,legalize,$(LEGALIZE_INPUTS),place,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Setup at the slow corner with placement parasitics, and every SRAM read path
placed-timing: legalize
	FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=3_place.odb openroad -exit -no_init -no_splash flow/placed_timing.tcl 2>&1 | tee $(FLOW_WORK)/placed_timing.log

# The same on the last placed database, after the tree and repair on global-route wires
placed-timing-final: route
	FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=5_1_grt.odb openroad -exit -no_init -no_splash flow/placed_timing.tcl 2>&1 | tee $(FLOW_WORK)/placed_timing_final.log

cts: legalize
	$(call run_stage,cts,$(CTS_INPUTS),legalize,4_cts.odb,do-cts)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),cts,5_route.odb,do-route)

final: route
	$(call run_stage,final,$(FINAL_INPUTS),route,6_final.odb,do-finish)

gds: final
	$(call run_stage,gds,$(GDS_INPUTS),final,6_final.gds,do-gds)

# Floorplan and scan targets on the placed database
check-floorplan: place
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py $(PLACED_ODB)

# The same check must pass the placed database and catch a copy with one SRAM turned
check-floorplan-fault: place
	tests/floorplan_fault/run.sh $(PLACED_ODB) $(FLOW_WORK)/floorplan_fault

# Post-route ECO in the variant eco, in a file of its own so that its stamp covers its recipe
include flow/eco.mk

# Hand-off views: GDS, abstract LEF, a timing model and SPEF per corner, netlist and the SDC of
# each mode, from the database that sign-off judges and sign-off's own extraction of it
VIEWS                := build/views
VIEWS_WORK           := build/views-work
VIEWS_ODB             = $(SIGNED_RESULTS)/6_final.odb
VIEWS_PARASITICS     ?= $(VIEWS_WORK)/signoff/parasitics
VIEWS_SIGNOFF_REPORT ?= build/signoff/full/report.json
VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS))

# The worst slacks of the netlist, SPEF and SDC as handed off must come within this of sign-off's.
# Port delays count from one reference register for all corners, where sign-off picks one per corner.
VIEWS_TOLERANCE_NS := 0.010

.PHONY: views-only views-check

views: eco
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D results=$(SIGNED_RESULTS) -j 3 --out $(VIEWS_WORK)/signoff
	$(MAKE) --no-print-directory views-only VIEWS_PARASITICS=$(VIEWS_WORK)/signoff/parasitics
	$(MAKE) --no-print-directory views-check

# Write the views from an existing database and extraction
# Each corner's model is written in a session of its own, because with several corners loaded
# the fast model took the slow corner's clock-to-output.
views-only:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	set -o pipefail; $(VIEWS_ENV) openroad -exit -no_init -no_splash scripts/views/export.tcl 2>&1 | tee $(VIEWS_WORK)/export.log
	set -o pipefail; status=0; pids=(); \
	for mode in func shift; do \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_SDC_SOURCE=constraints/$$mode.sdc VIEWS_NETLIST=$(VIEWS)/mer_analyzer.v \
	        VIEWS_SDC=$(VIEWS)/mer_analyzer_$$mode.sdc \
	        sta -no_init -no_splash -exit scripts/views/write_sdc.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 & pids+=($$!); \
	done; \
	for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	grep -h "^views:\|Error" $(VIEWS_WORK)/sdc_*.log; exit $$status
	set -o pipefail; status=0; pids=(); \
	for corner in slow typ fast; do \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS)/mer_analyzer_func.sdc VIEWS_MODEL=$(VIEWS)/mer_analyzer_$$corner.lib \
	        openroad -threads 1 -exit -no_init -no_splash scripts/views/timing_model.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 & pids+=($$!); \
	done; \
	for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	grep -h "^views:\|Found\|Error" $(VIEWS_WORK)/model_*.log; \
	if grep -l "STA-16[45][0-9]" $(VIEWS_WORK)/model_*.log; then echo "views: SPEF names that the database lacks"; status=1; fi; \
	exit $$status
	cp $(SIGNED_RESULTS)/6_final.gds $(VIEWS)/mer_analyzer.gds
	cp $(VIEWS_PARASITICS)/slow_1p08V_125C.spef $(VIEWS)/mer_analyzer_slow.spef
	cp $(VIEWS_PARASITICS)/typ_1p20V_25C.spef $(VIEWS)/mer_analyzer_typ.spef
	cp $(VIEWS_PARASITICS)/fast_1p32V_m40C.spef $(VIEWS)/mer_analyzer_fast.spef
	ls -l $(VIEWS)

# Read each view back with the tool that consumes it, and compare its timing with sign-off's figures
views-check:
	mkdir -p $(VIEWS_WORK)
	klayout -b -r scripts/views/readback_gds.py -rd gds=$(VIEWS)/mer_analyzer.gds -rd lef=$(VIEWS)/mer_analyzer.lef
	set -o pipefail; VIEWS_DIR=$(VIEWS) openroad -exit -no_init -no_splash scripts/views/readback_abstract.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/readback_abstract.log | grep "views-check\|Error"
	set -o pipefail; status=0; \
	for mode in func shift; do \
	    pids=(); \
	    for corner in slow typ fast; do \
	        VIEWS_DIR=$(VIEWS) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) \
	            VIEWS_TOLERANCE_NS=$(VIEWS_TOLERANCE_NS) \
	            sta -no_init -no_splash -exit scripts/views/readback_timing.tcl > $(VIEWS_WORK)/readback_$${mode}_$$corner.log 2>&1 & pids+=($$!); \
	    done; \
	    for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	    for corner in slow typ fast; do grep -h "views-check\|Error\|Warning" $(VIEWS_WORK)/readback_$${mode}_$$corner.log; done; \
	done; \
	if grep -l "^Warning" $(VIEWS_WORK)/readback_*_*.log; then echo "views-check: OpenSTA warned while reading the views"; status=1; fi; \
	if [ $$status = 0 ]; then echo "views-check: every view read back"; else echo "views-check: FAILED"; fi; \
	exit $$status
