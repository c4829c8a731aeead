SHELL := /bin/bash
CONFIG := signoff/salida_vdsp.toml
JOBS ?= 8

.PHONY: all test bench mutants early check-floorplan signoff model cases fourstate clean

all: place

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/ci/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/ci/mutants -j $(JOBS)

cases:
	python3 tests/gen_cases.py

fourstate:
	bash scripts/fourstate.sh

# IMPLEMENTATION
include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/ci/early -j $(JOBS)

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

# SIGN-OFF
signoff: final
	signoff run $(CONFIG) -j $(JOBS)

test:
	bash .ci/run

clean:
	rm -rf build/flow build/ci build/signoff
