# Elephantine-RXFE: model, benches, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
BLOCKS := rxfe_antenna rxfe_top

.PHONY: all cases check-cases model-test bench coverage mutants own-checks early ci image-antenna image-top signoff handoff clean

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

coverage:
	for b in $(BLOCKS); do \
	  signoff run signoff/$$b.toml -j $(JOBS) --only coverage --out build/signoff/coverage-$$b || exit 1; \
	done

mutants:
	for b in $(BLOCKS); do \
	  signoff run signoff/$$b.toml -j $(JOBS) --only mutants --out build/signoff/mutants-$$b || exit 1; \
	done

# Constraints and taps before routing
early: place-antenna
	$(MAKE) synth-top ANTENNA_STAGE=3_place
	signoff run signoff/rxfe_antenna.toml -j $(JOBS) --early build/flow/rxfe_antenna/3_place.odb --out build/signoff/early-rxfe_antenna
	signoff run signoff/rxfe_top.toml -j $(JOBS) --early build/flow/rxfe_top/1_synth.v --out build/signoff/early-rxfe_top

ci: model-test check-cases bench coverage mutants fourstate fourstate-bad place-antenna check-floorplan \
    check-floorplan-bad early

# Layout pictures for the README and the run records
image-antenna: final-antenna
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.def \
	  doc/img/rxfe_antenna_routed.png --width 480

# Layout picture of the routed top
image-top: final-top
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.def \
	  doc/img/rxfe_top_routed.png \
	  --lef build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/rxfe_antenna.lef --width 960

# Both levels from a clean checkout to GDS, the sign-off command on each,
# partition first, and the project's own checks
signoff: final-antenna abstract-antenna final-top
	signoff run signoff/rxfe_antenna.toml -j $(JOBS) --out build/signoff/rxfe_antenna
	signoff run signoff/rxfe_top.toml -j $(JOBS) --out build/signoff/rxfe_top
	$(MAKE) own-checks

own-checks: check-floorplan check-floorplan-bad scan-sim-antenna scan-sim-top fourstate flat-timing irem-antenna irem-top

# Hand-off views of both levels
HANDOFF := build/handoff
handoff: final-antenna abstract-antenna final-top abstract-top
	mkdir -p $(HANDOFF)/rxfe_antenna $(HANDOFF)/rxfe_top
	cd build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base && \
	  cp 6_final.gds 6_final.v 6_final.spef 6_final.sdc rxfe_antenna.lef rxfe_antenna_slow.lib \
	  rxfe_antenna_typ.lib rxfe_antenna_fast.lib $(CURDIR)/$(HANDOFF)/rxfe_antenna/
	cd build/flow/rxfe_top/results/ihp-sg13g2/rxfe_top/base && \
	  cp 6_final.gds 6_final.v 6_final.spef 6_final.sdc rxfe_top.lef rxfe_top_slow.lib rxfe_top_typ.lib \
	  rxfe_top_fast.lib $(CURDIR)/$(HANDOFF)/rxfe_top/
	cp constraints/*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/*

-include flow/flow.mk
-include $(wildcard mk/*.mk)
