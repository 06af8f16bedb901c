# Elephantine-RXFE: model, benches, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
BLOCKS := rxfe_antenna rxfe_top

.PHONY: all cases check-cases model-test bench mutants early ci image-antenna clean

all: ci

# Reference model and generated test cases
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

check-cases: cases
	git diff --exit-code --stat tests/cases

# Benches, coverage and mutants through the sign-off command
bench:
	for b in $(BLOCKS); do \
	  signoff run signoff/$$b.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-$$b || exit 1; \
	done

mutants:
	for b in $(BLOCKS); do \
	  signoff run signoff/$$b.toml -j $(JOBS) --only mutants --out build/signoff/mutants-$$b || exit 1; \
	done

# Constraints and taps before routing
early: place-antenna synth-top
	signoff run signoff/rxfe_antenna.toml -j $(JOBS) --early build/flow/rxfe_antenna/3_place.odb --out build/signoff/early-rxfe_antenna
	signoff run signoff/rxfe_top.toml -j $(JOBS) --early build/flow/rxfe_top/1_synth.v --out build/signoff/early-rxfe_top

ci: model-test check-cases bench mutants place-antenna check-floorplan check-floorplan-bad early

# Layout picture for the README
image-antenna: place-antenna
	echo "read_db build/flow/rxfe_antenna/3_place.odb" > build/flow/rxfe_antenna/image.tcl
	echo "write_def build/flow/rxfe_antenna/3_place.def" >> build/flow/rxfe_antenna/image.tcl
	openroad -exit -no_splash build/flow/rxfe_antenna/image.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/flow/rxfe_antenna/3_place.def doc/img/rxfe_antenna_placed.png

clean:
	rm -rf build/*

-include flow/flow.mk
