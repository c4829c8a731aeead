SHELL := /bin/bash
CONFIG := signoff/salida_vdsp.toml
JOBS ?= 8

.PHONY: all ci function bench mutants early fourstate slices8 resets-late-copy flow-tests scan-shift gated-share check-clock idle-power cases signoff handoff handoff-views clean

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

# The FFT, Viterbi and Reed-Solomon runs with the design at SLICES = 8, the smallest accepted size, and the ACS
# runs at SLICES = 13, where a trellis step takes three operations.
slices8:
	bash scripts/slices8.sh

# The resets runs with the core copy of fe_rst_n held one core_clk edge late.
resets-late-copy:
	bash scripts/resets_late_copy.sh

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
ci: function ci-flow early check-floorplan fourstate slices8 resets-late-copy flow-tests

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

# HAND-OFF VIEWS
# The views of the final layout for chip integration (doc/integration.rst, Hand-off views). CI builds
# no layout, so ci leaves them out. handoff-views reads only HANDOFF_RESULTS and HANDOFF_SRAM_LIB, so
# it also serves a copy of a layout.
HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_SRAM_LIB ?= $(FLOW_SRAM_LIB)
HANDOFF_SESSION = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF) HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB)
HANDOFF_TCL = openroad -no_init -no_splash -exit -threads $(JOBS) scripts/handoff_views.tcl
handoff: final
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	set -o pipefail; $(HANDOFF_SESSION) HANDOFF_VIEW=abstract $(HANDOFF_TCL) 2>&1 | tee $(HANDOFF)/abstract.log
	set -o pipefail; $(HANDOFF_SESSION) HANDOFF_VIEW=model HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final_slow.spef \
	    $(HANDOFF_TCL) 2>&1 | tee $(HANDOFF)/model_slow.log
	set -o pipefail; $(HANDOFF_SESSION) HANDOFF_VIEW=model HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final_fast.spef \
	    $(HANDOFF_TCL) 2>&1 | tee $(HANDOFF)/model_fast.log
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/salida_vdsp.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/salida_vdsp.v
	cp $(HANDOFF_RESULTS)/6_final_slow.spef $(HANDOFF)/salida_vdsp_ss_100C_1v60.spef
	cp $(HANDOFF_RESULTS)/6_final_fast.spef $(HANDOFF)/salida_vdsp_ff_n40C_1v95.spef
	cp constraints/salida_vdsp_func.sdc constraints/salida_vdsp_shift.sdc $(HANDOFF)/
	set -o pipefail; python3 scripts/check_handoff.py $(HANDOFF) --db $(HANDOFF_RESULTS)/6_final.odb | tee $(HANDOFF)/check.log

clean:
	rm -rf build/flow build/ci build/signoff build/handoff
