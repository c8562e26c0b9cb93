# Release 1.2: a functional change in metal on release 1.1's database (runs at commit a0550b3, outside the build)

# The patched copy of the project, where the cases are regenerated and the changed RTL is synthesized
RELEASE_COPY       := build/release_1_2
RELEASE_PATCH      := eco/release_1_2.patch
RELEASE_STAMPS     := build/release_1_2_stamps
RELEASE_SYNTH      := $(RELEASE_COPY)/build/flow/results/ihp-sg13g2/mer_analyzer/base/1_2_yosys.v
RELEASE_REFERENCE  := $(RELEASE_COPY)/build/reference/results/sky130hd/mer_analyzer_sky130/base/1_2_yosys.v
METAL_CONFIG       := signoff/mer_analyzer_1_2.toml
METAL_RESULTS      := $(FLOW_WORK)/results/ihp-sg13g2/mer_analyzer/metal_1_2
METAL_REPORTS      := $(FLOW_WORK)/reports/ihp-sg13g2/mer_analyzer/metal_1_2
METAL_LOGS         := $(FLOW_WORK)/logs/ihp-sg13g2/mer_analyzer/metal_1_2
METAL_WORK         := $(FLOW_WORK)/metal_1_2
METAL_CHECKS       := build/release_1_2_checks

# Release 1.1's signed-off database, as its record gives it; the change is made on this one only
START_ODB_SHA256   := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' eco/start_odb.sha256)

.PHONY: release-copy release-cases release-synth release-reference metal-1.2 signoff-1.2 own-checks-1.2 spare-fault-1.2 gds-layers-1.2

# Copy the project and apply the patch
# tests/cases and build/ stay out of the copy: the copy regenerates its cases and builds its own.
release-copy:
	@mkdir -p $(RELEASE_COPY) $(RELEASE_STAMPS)
	rsync -a --delete --exclude /build --exclude /.git --exclude /tests/cases ./ $(RELEASE_COPY)/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_COPY) < $(RELEASE_PATCH)

# Regenerate the copy's cases from its model, unless the model hashes as at the last run
release-cases: release-copy
	@set -o pipefail; hash=$$(cd $(RELEASE_COPY) && cat model/*.py model/model.mk | sha256sum | cut -d' ' -f1); \
	if [ -d $(RELEASE_COPY)/tests/cases/workload ] && [ "$$hash" = "$$(cat $(RELEASE_STAMPS)/cases.sha256 2>/dev/null)" ]; then \
	    echo "release-cases: model unchanged, keeping $(RELEASE_COPY)/tests/cases"; \
	else \
	    rm -f $(RELEASE_STAMPS)/cases.sha256; \
	    $(MAKE) --no-print-directory -C $(RELEASE_COPY) cases && echo "$$hash" > $(RELEASE_STAMPS)/cases.sha256; \
	fi

# Synthesize the changed RTL with the flow's own synthesis, which the copy's stamps keep
release-synth: release-copy
	$(MAKE) --no-print-directory -C $(RELEASE_COPY) synth

release-reference: release-copy
	cd $(RELEASE_COPY) && scripts/run_reference.sh

# Design description of the change: the copy's RTL, model, testbench and cases, named from the
# project's root, where sign-off runs and compares the project with its lock
RELEASE_DESIGN := build/release_1_2_design.json

$(RELEASE_DESIGN): design.json eco/release_design.py release-cases
	$(PYTHON) eco/release_design.py design.json $(RELEASE_COPY) $@

# The change in metal, in the flow variant metal_1_2
# The stage starts from release 1.1's database only, makes the connections on spare cells,
# routes the changed nets with every other net held, splices their wiring in and writes the
# database and GDS through the flow's own report and GDS steps. A routing pass that leaves a
# violation against a held signal net releases that net for the next one, three passes at most.
METAL_INPUTS   = eco/start_odb.sha256 eco/metal_1_2_connect.py eco/metal_1_2_route.py eco/metal_1_2_splice.py eco/def_routes.py \
                 eco/release_1_2.mk
METAL_THREADS := 12

metal-1.2: eco
	@mkdir -p $(FLOW_STAMPS)
	@set -o pipefail; hash=$$( { cat $(FLOW_STAMPS)/eco.sha256 && sha256sum $(METAL_INPUTS) && \
	            echo "$$(openroad -version) $(FLOW_HOME) $(PDK_ROOT)"; } | sha256sum | cut -d' ' -f1 ) \
	    || { echo "metal-1.2: cannot hash its inputs"; exit 1; }; \
	if [ -f $(METAL_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/metal_1_2.sha256 2>/dev/null)" ]; then \
	    echo "metal-1.2: inputs unchanged, keeping $(METAL_RESULTS)/6_final.gds"; \
	else \
	    rm -f $(FLOW_STAMPS)/metal_1_2.sha256; \
	    start=$$(date +%s); \
	    actual=$$(sha256sum $(ECO_RESULTS)/6_final.odb | cut -d' ' -f1); \
	    if [ "$$actual" != "$(START_ODB_SHA256)" ]; then \
	        echo "metal-1.2: $(ECO_RESULTS)/6_final.odb hashes $$actual, not release 1.1's $(START_ODB_SHA256)"; exit 1; \
	    fi; \
	    echo "metal-1.2: the start database is release 1.1's ($$actual)"; \
	    rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(METAL_WORK) && \
	    mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(METAL_WORK) && \
	    cp $(ECO_RESULTS)/6_final.odb $(METAL_WORK)/start.odb && \
	    cp $(ECO_REPORTS)/3_3_scan_chains.txt $(METAL_REPORTS)/ || exit 1; \
	    openroad -exit -no_init -no_splash -threads 1 -python eco/metal_1_2_connect.py $(METAL_WORK)/start.odb \
	        $(METAL_WORK)/patched.odb $(METAL_WORK)/patched.def $(METAL_RESULTS)/metal_1_2_spares.json \
	        2>&1 | tee $(METAL_LOGS)/6_0_connect.log || exit 1; \
	    for pass in 1 2 3; do \
	        $(ORFS) FLOW_VARIANT=metal_1_2 NUM_CORES=$(METAL_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/metal_1_2_route.py \
	            RUN_LOG_NAME_STEM=6_0_route_pass$$pass METAL_BOTTOM_LAYER=Metal1 METAL_TOP_LAYER=Metal3 \
	            METAL_PATCHED_DEF=$(abspath $(METAL_WORK))/patched.def METAL_SPARES=$(abspath $(METAL_RESULTS))/metal_1_2_spares.json \
	            METAL_ROUTED_DEF=$(abspath $(METAL_WORK))/routed.def || exit 1; \
	        $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(0 if r["router_violations"] and r["release_next"] else 1)' \
	            $(METAL_RESULTS)/metal_1_2_spares.json || break; \
	    done; \
	    openroad -exit -no_init -no_splash -threads 1 -python eco/metal_1_2_splice.py $(METAL_WORK)/patched.odb \
	        $(METAL_RESULTS)/metal_1_2_spares.json $(METAL_WORK)/routed.def $(METAL_RESULTS)/6_1_fill.odb \
	        2>&1 | tee $(METAL_LOGS)/6_0_splice.log || exit 1; \
	    cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	    $(ORFS) FLOW_VARIANT=metal_1_2 do-6_report do-gds && \
	    echo "$$hash" > $(FLOW_STAMPS)/metal_1_2.sha256 || exit 1; \
	    echo "metal-1.2: done in $$(( $$(date +%s) - start )) s"; \
	fi

# The change's sign-off, and beside it the project's own checks on the change's database
signoff-1.2: metal-1.2 release-synth $(RELEASE_DESIGN)
	@mkdir -p build/signoff
	$(MAKE) own-checks-1.2 > build/signoff/own-checks-1.2.log 2>&1 & checks=$$!; \
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/release_1_2; status=$$?; \
	wait $$checks || { echo "own checks of release 1.2 failed"; status=1; }; \
	echo "--- own checks of release 1.2 (build/signoff/own-checks-1.2.log)"; cat build/signoff/own-checks-1.2.log; exit $$status

# The own checks run in the copy where they need its testbench and cases: the four-state run
# and the comparison with the sky130 netlist of the changed RTL
METAL_ODB = $(abspath $(METAL_RESULTS))/6_final.odb

own-checks-1.2: metal-1.2 release-cases release-reference
	status=0; \
	scripts/gate/scan_shift.sh --odb $(METAL_ODB) --report $(METAL_REPORTS)/3_3_scan_chains.txt \
	    --build $(METAL_CHECKS)/scan || status=1; \
	(cd $(RELEASE_COPY) && scripts/four_state.sh --odb $(METAL_ODB) --build $(abspath $(METAL_CHECKS))/four_state) || status=1; \
	(cd $(RELEASE_COPY) && scripts/gate/compare_netlists.sh --odb $(METAL_ODB) --sky130 $(abspath $(RELEASE_REFERENCE)) \
	    --build $(abspath $(METAL_CHECKS))/compare) || status=1; \
	LEAD_ODB=$(METAL_RESULTS)/6_final.odb LEAD_SPEF=$(METAL_RESULTS)/6_final.spef \
	    openroad -exit -no_init -no_splash scripts/sram_clock_lead.tcl || status=1; \
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py $(METAL_RESULTS)/6_final.odb $(PLACED_ODB) || status=1; \
	openroad -exit -no_init -no_splash -python scripts/check_spares.py $(METAL_RESULTS)/6_final.odb \
	    --chains $(METAL_REPORTS)/3_3_scan_chains.txt --used $(METAL_RESULTS)/metal_1_2_spares.json || status=1; \
	exit $$status

# The spare check on the change's database must still fail on a removed group and a floating input
spare-fault-1.2: metal-1.2
	tests/spare_fault/run.sh $(METAL_RESULTS)/6_final.odb $(METAL_CHECKS)/spare_fault $(METAL_RESULTS)/metal_1_2_spares.json

# The GDS layers that the change re-makes: every layer of release 1.1's GDS and the change's,
# compared by XOR, since a GDS header carries the time of writing
gds-layers-1.2: metal-1.2
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) eco/gds_layers.py $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds $(METAL_CHECKS)/gds_layers.txt
