# Elephantine-RXFE: model, benches, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
BLOCKS := rxfe_antenna rxfe_top

.PHONY: all cases check-cases model-test bench coverage mutants own-checks early ci image-antenna image-top signoff signoff-antenna \
    signoff-top signoff-top-eco handoff clean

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

ci: model-test check-cases bench bench-skew coverage mutants fourstate fourstate-bad place-antenna check-floorplan \
    check-floorplan-bad early

# Layout pictures for the README
# They are drawn from the routed databases as they stand and start no flow
# stage. The partition's fences are taken from its global placement log.
ANTENNA_ROUTED := build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.odb
ANTENNA_FENCE_LOG := build/flow/rxfe_antenna/logs/ihp-sg13g2/rxfe_antenna/base/3_1_place_gp_skip_io.log
TOP_ROUTED := build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.odb

image-antenna: $(ANTENNA_ROUTED) $(ANTENNA_FENCE_LOG)
	mkdir -p build/images
	$(OPENROAD) -python -no_splash -exit scripts/layout_cells.py $(ANTENNA_ROUTED) build/images/rxfe_antenna.npz
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/images/rxfe_antenna.npz doc/img/rxfe_antenna_routed.png \
	  --fences $(ANTENNA_FENCE_LOG)

image-top: $(TOP_ROUTED) $(ANTENNA_ROUTED)
	mkdir -p build/images
	$(OPENROAD) -python -no_splash -exit scripts/layout_cells.py $(TOP_ROUTED) build/images/rxfe_top.npz --partition $(ANTENNA_ROUTED)
	$${PYTHON_EXE:-python3} scripts/layout_image.py build/images/rxfe_top.npz doc/img/rxfe_top_routed.png --font-size 3

# Both levels from a clean checkout to GDS, the top's metal-only ECO that
# brings the core ring's supply taps to the outline edge (eco/README.rst),
# the sign-off command on the partition and on the released top, partition
# first, and the project's own checks on the released databases. Under
# make -j 2 the partition's run overlaps the top's flow (6 threads and JOBS
# cores); each flow stage keeps its pinned thread count either way. Both
# runs write their figures to runs/signoff.csv.
signoff: signoff-antenna signoff-top-eco
	$(MAKE) -j 1 own-checks

signoff-antenna: final-antenna abstract-antenna
	signoff run signoff/rxfe_antenna.toml -j $(JOBS) --record --out build/signoff/rxfe_antenna

# The top as the flow builds it, before the supply-tap ECO. The levels
# check reads the partition's run.
signoff-top: final-top signoff-antenna
	signoff run signoff/rxfe_top.toml -j $(JOBS) --record --out build/signoff/rxfe_top

# The released top, after the ECO
signoff-top-eco: eco-taps signoff-antenna
	signoff run signoff/rxfe_top_eco.toml -j $(JOBS) --record --out build/signoff/rxfe_top_eco

own-checks: check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad scan-sim-antenna scan-sim-top \
    fourstate flat-timing irem-antenna irem-top bist-gate

# Hand-off views of both levels, from the partition's final database and the
# released top's (the ECO's) (scripts/handoff.sh),
# checked against each other by scripts/handoff_check.py
HANDOFF := build/handoff
handoff: final-antenna eco-taps
	HANDOFF_DIR=$(HANDOFF) scripts/handoff.sh

# The check on four broken copies of the views must fail: a partition LEF
# with a pin renamed, a top LEF whose outline is 10 um narrower than the die,
# a top LEF whose TopMetal2 obstruction covers the supply pins again, and one
# whose TopMetal2 obstruction stops 5 um short of the pins' inner ends,
# leaving real metal of the straps neither obstruction nor pin.
.PHONY: handoff-bad
handoff-bad:
	test -s $(HANDOFF)/rxfe_antenna/rxfe_antenna.lef -a -s $(HANDOFF)/rxfe_top/rxfe_top.lef || \
	  { echo "handoff-bad: no hand-off views, run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF)/bad
	sed -e 's/^\(  PIN\|  END\) iq_valid$$/\1 iq_valid_renamed/' $(HANDOFF)/rxfe_antenna/rxfe_antenna.lef \
	  > $(HANDOFF)/bad/rxfe_antenna.lef
	sed -e 's/^\(  SIZE\) 7160 /\1 7150 /' $(HANDOFF)/rxfe_top/rxfe_top.lef > $(HANDOFF)/bad/rxfe_top.lef
	sed -e 's/^    LAYER TopMetal2 ;$$/&\n     RECT  0 0 7160 1520 ;/' $(HANDOFF)/rxfe_top/rxfe_top.lef \
	  > $(HANDOFF)/bad/rxfe_top_covered.lef
	sed -e '/^  OBS/,/^  END$$/{s/ 64\.48 / 69.48 /g;s/ 1456\.48 / 1451.48 /g}' $(HANDOFF)/rxfe_top/rxfe_top.lef \
	  > $(HANDOFF)/bad/rxfe_top_short.lef
	for check in "rxfe_antenna:rxfe_antenna:^FAIL rxfe_antenna netlist ports: .*iq_valid_renamed" \
	    "rxfe_top:rxfe_top:^FAIL rxfe_top LEF outline: LEF 7150 x 1520" \
	    "rxfe_top:rxfe_top_covered:^FAIL rxfe_top LEF supply access: TopMetal2 obstruction over or within 5 um of a supply pin" \
	    "rxfe_top:rxfe_top_short:^FAIL rxfe_top layout TopMetal2 under the LEF"; do \
	  block=$${check%%:*}; rest=$${check#*:}; name=$${rest%%:*}; line=$${rest#*:}; \
	  if $${PYTHON_EXE:-python3} scripts/handoff_check.py --handoff $(HANDOFF) --pdk $(PDK_ROOT) \
	      --lef $$block=$(HANDOFF)/bad/$$name.lef > $(HANDOFF)/bad/$$name.log 2>&1; then \
	    cat $(HANDOFF)/bad/$$name.log; echo "handoff-bad: the broken LEF $$name passed"; exit 1; fi; \
	  grep -E "^(FAIL|note)" $(HANDOFF)/bad/$$name.log; \
	  if ! grep -Eq "$$line" $(HANDOFF)/bad/$$name.log; then \
	    echo "handoff-bad: the broken LEF $$name failed for another reason"; exit 1; fi; \
	done
	@echo "handoff-bad: the four broken LEFs caught"

clean:
	rm -rf build/*

-include flow/flow.mk
-include $(wildcard mk/*.mk)
-include eco/eco.mk
