SHELL := /bin/bash
CONFIG := signoff/salida_vdsp.toml
JOBS ?= 8

.PHONY: all ci function bench mutants early fourstate slices8 flow-tests scan-shift gated-share check-clock idle-power cases signoff clean

all: place

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/bench -j $(JOBS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(JOBS)

cases:
	python3 tests/gen_cases.py

fourstate:
	bash scripts/fourstate.sh

# The FFT, Viterbi and Reed-Solomon runs with the design at SLICES = 8, the smallest accepted size.
slices8:
	bash scripts/slices8.sh

# Tests of the flow's own report reading (tests/flow).
flow-tests:
	openroad -no_init -exit tests/flow/antenna_margin.tcl | tee build/flow_tests.log
	grep -q 'ANTENNA MARGIN TEST PASS' build/flow_tests.log

scan-shift: place
	bash scripts/scan_shift.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_scan_chains.txt

check-clock:
	CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_CORNER=slow CLOCK_ROUTED=0 openroad -no_init -exit -threads $(JOBS) scripts/check_clock_tree.tcl
	CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_CORNER=fast CLOCK_ROUTED=0 openroad -no_init -exit -threads $(JOBS) scripts/check_clock_tree.tcl

idle-power: final
	bash scripts/idle_power.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

gated-share: synth
	python3 scripts/gated_share.py $(FLOW_RESULTS)/1_2_yosys.v

# IMPLEMENTATION
include flow/flow.mk

early: global-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/ci/early -j $(JOBS)

# CONTINUOUS INTEGRATION
ci: function ci-flow early check-floorplan fourstate slices8 flow-tests

# SIGN-OFF
# The command's run, then the project's own checks on the final layout; every one runs, and
# the target fails if any failed.
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	python3 scripts/check_floorplan.py $(FINAL_DB) --config flow/config.mk --routed || status=1; \
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final_slow.spef CLOCK_CORNER=slow CLOCK_ROUTED=1 openroad -no_init -exit -threads $(JOBS) scripts/check_clock_tree.tcl || status=1; \
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final_fast.spef CLOCK_CORNER=fast CLOCK_ROUTED=1 openroad -no_init -exit -threads $(JOBS) scripts/check_clock_tree.tcl || status=1; \
	RESET_DB=$(FINAL_DB) RESET_SPEF=$(FLOW_RESULTS)/6_final_slow.spef RESET_CORNER=slow openroad -no_init -exit -threads $(JOBS) scripts/reset_paths.tcl || status=1; \
	RESET_DB=$(FINAL_DB) RESET_SPEF=$(FLOW_RESULTS)/6_final_fast.spef RESET_CORNER=fast openroad -no_init -exit -threads $(JOBS) scripts/reset_paths.tcl || status=1; \
	bash scripts/scan_shift.sh $(FINAL_DB) $(FLOW_REPORTS)/3_scan_chains.txt || status=1; \
	bash scripts/idle_power.sh $(FINAL_DB) $(FLOW_RESULTS)/6_final.spef || status=1; \
	python3 scripts/gated_share.py $(FLOW_RESULTS)/1_2_yosys.v || status=1; \
	bash scripts/fourstate.sh || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/ci build/signoff
