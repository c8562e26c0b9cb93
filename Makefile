# MER analyzer build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mer_analyzer.toml
export TMPDIR := /tmp

.PHONY: ci help bench bench-sky130 lanes2 lanes2-fault ci-lanes2 reference check-floorplan signoff-ci signoff-early signoff signoff-tool \
        own-checks macro-pins macro-pins-fault four-state four-state-fault scan-shift scan-fault compare-netlists compare-fault check-spares spare-fault \
        sram-clock-lead power-sources views pin-table pin-table-fault pictures clean

help:
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make model-check    model self-checks and the echo study"
	@echo "make bench          every bench run on the RTL (Verilator)"
	@echo "make lanes2         LANES=2 build against the model's two-lane results"
	@echo "make lanes2-fault   the two-lane bench on a copy without the lanes' sum read addresses; it must fail"
	@echo "make reference      sky130 reference synthesis and its slow-corner timing"
	@echo "make synth|floorplan|place|cts|route|final|gds|eco   IHP flow stages; eco gives the database that sign-off judges"
	@echo "make check-floorplan   floorplan and scan targets on the placed design"
	@echo "make signoff-ci     signoff lock, design, bench and mutants"
	@echo "make signoff-early  signoff --early on the placed database"
	@echo "make signoff        sign-off of the routed database after the ECO, with the own checks"
	@echo "make own-checks     scan shift, four-state run, macro pins, netlist comparison, floorplan and spare checks"
	@echo "make macro-pins     macro pins against the asynchronous core reset, on the RTL"
	@echo "make pin-table      pin-order and clock-cell tables of the integration notes"
	@echo "make pictures       the routed GDS's wires, and the placement with the spare groups, in build/pictures"

include model/model.mk
include flow/flow.mk

# Bench
bench:
	scripts/run_bench.sh

bench-sky130:
	scripts/run_bench.sh --kit sky130 workload

# The two-lane build against the model's two-lane results
# Sign-off's bench and mutant draw build only the LANES default, so this is the only bench run of the two-lane branches
lanes2:
	scripts/run_bench.sh --lanes 2

lanes2-fault:
	tests/lanes2_fault/run.sh build/tb/lanes2_fault

# The two-lane bench, then its planted fault, one after the other
ci-lanes2:
	$(MAKE) lanes2
	$(MAKE) lanes2-fault

# sky130 reference
reference:
	scripts/run_reference.sh

# CI: sign-off of the sources and bench, the two-lane bench, and the flow through global placement
# The sign-off of the sources and the two-lane bench run beside the flow, which holds 12 threads at its few parallel steps
ci:
	$(MAKE) -j 3 signoff-ci place ci-lanes2
	$(MAKE) check-floorplan
	$(MAKE) macro-pins
	$(MAKE) signoff-early

# Sign-off
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -D results=$(FLOW_RESULTS) --early $(PLACED_ODB) --out build/signoff/early

# The feed points follow the routed grid, so a changed grid shows as a difference here
power-sources: eco
	openroad -exit -no_init -no_splash -python scripts/power_sources.py $(SIGNED_RESULTS)/6_final.odb build/power_sources.toml
	diff signoff/mer_analyzer.power.toml build/power_sources.toml

# The whole sign-off, beside the project's own checks, which run even when sign-off is open
# and whose log is printed after it (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv).
# The own checks are mostly single-threaded simulations, so they take about a core beside sign-off.
signoff: eco power-sources
	@mkdir -p build/signoff
	$(MAKE) own-checks > build/signoff/own-checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D results=$(SIGNED_RESULTS) --out build/signoff/full; status=$$?; \
	wait $$checks || { echo "own checks failed"; status=1; }; \
	echo "--- own checks (build/signoff/own-checks.log)"; cat build/signoff/own-checks.log; exit $$status

# Project checks that sign-off does not make
own-checks: eco reference
	status=0; \
	for check in scan-shift four-state macro-pins compare-netlists sram-clock-lead check-spares; do \
	    $(MAKE) $$check || status=1; \
	done; \
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py $(SIGNED_RESULTS)/6_final.odb $(PLACED_ODB) || status=1; \
	exit $$status

# Macro pins on the RTL at both lane counts, and the check on a reset address, a reset-gated enable and a kept flag
macro-pins:
	scripts/check_macro_pins.py --lanes 1 --build build/macro_pins/lanes1
	scripts/check_macro_pins.py --lanes 2 --build build/macro_pins/lanes2

macro-pins-fault:
	tests/macro_pins_fault/run.sh build/macro_pins/fault

# Spare groups on the database that sign-off judges, and the check on a removed group and a floating input
check-spares: eco
	openroad -exit -no_init -no_splash -python scripts/check_spares.py $(SIGNED_RESULTS)/6_final.odb \
	    --chains $(ECO_REPORTS)/3_3_scan_chains.txt

spare-fault: eco
	tests/spare_fault/run.sh $(SIGNED_RESULTS)/6_final.odb build/spare_fault

scan-shift: eco
	scripts/gate/scan_shift.sh --odb $(SIGNED_RESULTS)/6_final.odb

scan-fault: eco
	tests/scan_fault/run.sh $(SIGNED_RESULTS)/6_final.odb build/gate/scan_fault

compare-netlists: eco
	scripts/gate/compare_netlists.sh --odb $(SIGNED_RESULTS)/6_final.odb

compare-fault: compare-netlists
	scripts/gate/compare_fault.sh build/gate/compare

sram-clock-lead: eco
	LEAD_ODB=$(SIGNED_RESULTS)/6_final.odb LEAD_SPEF=$(SIGNED_RESULTS)/6_final.spef \
	    openroad -exit -no_init -no_splash scripts/sram_clock_lead.tcl

four-state: eco
	scripts/four_state.sh --odb $(SIGNED_RESULTS)/6_final.odb

four-state-fault: eco
	tests/four_state_fault/run.sh $(SIGNED_RESULTS)/6_final.odb

# Pin-order and clock-cell tables of the integration notes, from the database that sign-off judges
pin-table: eco
	openroad -exit -no_init -no_splash -python scripts/pin_table.py $(SIGNED_RESULTS)/6_final.odb doc/pin_order.rst

pin-table-fault: eco
	tests/pin_table_fault/run.sh $(SIGNED_RESULTS)/6_final.odb build/pin_table_fault

# Pictures of the database that sign-off judges: its wires (from the GDS), and its cells with the spare groups
pictures: eco
	mkdir -p build/pictures
	$(PYTHON_EXE) scripts/gds_image.py $(SIGNED_RESULTS)/6_final.gds build/pictures/layout.png
	LAYOUT_ODB=$(SIGNED_RESULTS)/6_final.odb LAYOUT_BOXES=build/pictures/boxes.txt \
	    openroad -exit -no_init -no_splash flow/layout_boxes.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=build/pictures/boxes.txt -rd png=build/pictures/spares.png

clean:
	rm -rf build/*
