SHELL := /bin/bash
CONFIG := signoff/salida_vdsp.toml
JOBS ?= 8

.PHONY: all ci function bench mutants early fourstate cases signoff clean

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

# IMPLEMENTATION
include flow/flow.mk

early: global-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/ci/early -j $(JOBS)

# CONTINUOUS INTEGRATION
ci: function ci-flow early check-floorplan fourstate

# SIGN-OFF
signoff: final
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/ci build/signoff
