# Post-route ECO

# Setup and hold to their margins, slew, capacitance and the scan ports' buffers, on sign-off's
# extraction of the routed wires. A clock tree over its limits fails the ECO. The ECO's database is the one that sign-off judges.
ECO_RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/mer_analyzer/eco
ECO_PARASITICS := $(FLOW_WORK)/eco_parasitics
# The stitch order of the scan chains, which the ECO keeps, goes with the database
FLOW_REPORTS   := $(FLOW_WORK)/reports/ihp-sg13g2/mer_analyzer/base
ECO_REPORTS    := $(FLOW_WORK)/reports/ihp-sg13g2/mer_analyzer/eco
ECO_INPUTS      = flow/config.mk flow/backend.mk flow/set_rc.tcl flow/route.mk flow/eco.mk flow/eco.tcl flow/clock_repair.tcl flow/rebuffer_chains.tcl
SIGNED_RESULTS := $(ECO_RESULTS)

# Each round reads sign-off's extraction of the database it starts from, and the ECO ends at the
# first round that finds nothing to repair and both margins met. A fourth round that still repairs leaves its own
# changes unread, which the log states.
ECO_ROUNDS := 4
# The ECO runs alone after the routed database, and its detailed routes are most of its time:
# at 8 threads the router's iterations used 7.7 cores' time per elapsed unit (run R15 of
# 2026-12-22), and a round took over two hours. It runs at 12 threads, pinned, and leaves three
# cores to the reference synthesis and the benches that run beside it.
ECO_THREADS := 12

eco: gds
	@mkdir -p $(FLOW_STAMPS)
	@set -o pipefail; hash=$$( { cat $(FLOW_STAMPS)/gds.sha256 && sha256sum $(ECO_INPUTS) && \
	            echo "$$(yosys -V) $$(openroad -version) $$(signoff --version) $(FLOW_HOME) $(PDK_ROOT)"; } | sha256sum | cut -d' ' -f1 ) \
	    || { echo "eco: cannot hash its inputs"; exit 1; }; \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/eco.sha256 2>/dev/null)" ]; then \
	    echo "eco: inputs unchanged, keeping $(ECO_RESULTS)/6_final.gds"; \
	else \
	    rm -f $(FLOW_STAMPS)/eco.sha256; \
	    start=$$(date +%s); \
	    rm -rf $(ECO_RESULTS) $(ECO_PARASITICS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
	    cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/ && \
	    cp $(FLOW_REPORTS)/3_3_scan_chains.txt $(ECO_REPORTS)/ || exit 1; \
	    clean=0; \
	    for round in $$(seq 1 $(ECO_ROUNDS)); do \
	        signoff run $(SIGNOFF_CONFIG) --only parasitics -D results=$(ECO_RESULTS) -j 4 \
	            --out $(ECO_PARASITICS)/round$$round || exit 1; \
	        ECO_ROUND=$$round ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS))/round$$round/parasitics \
	            $(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	            RUN_LOG_NAME_STEM=6_0_eco_round$$round || exit 1; \
	        status=$$(cat $(ECO_RESULTS)/eco_round_$$round.txt) || exit 1; \
	        echo "eco: round $$round: $$status"; \
	        case "$$status" in clean*) clean=1; break;; esac; \
	        cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb && \
	        cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || exit 1; \
	    done; \
	    if [ $$clean = 0 ]; then \
	        echo "eco: round $(ECO_ROUNDS) still repaired; its changes have not been read back"; \
	    fi; \
	    if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	        cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb && \
	        cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc || exit 1; \
	    fi; \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    echo "$$hash" > $(FLOW_STAMPS)/eco.sha256 || exit 1; \
	    echo "eco: done in $$(( $$(date +%s) - start )) s"; \
	fi
