# IR drop and grid current density at 1.25 times peak power, both levels

IR_EM_DIR ?= build/ir_em
IR_EM_STAGE ?= 6_final
IR_EM_THREADS ?= 2
IR_EM_ANTENNA_POWER ?= build/signoff/rxfe_antenna/report.json
IR_EM_TOP_POWER ?= build/signoff/rxfe_top_eco/report.json
# The released top is the ECO's database, fed at the pins of its sign-off
# configuration (eco/README.rst)
IR_EM_TOP_RESULTS ?= build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base
IR_EM_TOP_CONFIG ?= signoff/rxfe_top_eco.toml
IR_EM = $(PYTHON) scripts/ir_em.py --stage $(IR_EM_STAGE) --threads $(IR_EM_THREADS)

.PHONY: irem-antenna irem-top irem-bad irem-bad-drop irem-bad-current irem-bad-via irem-bad-feed irem-maps irem-power-antenna irem-power-top

# Workload power of each level from the sign-off command. The check reads
# the whole runs of make signoff by default, and fails without a report for
# the database that it reads. These targets give a power report on its own
# (pass it as IR_EM_ANTENNA_POWER or IR_EM_TOP_POWER); each has its own
# folder, because a run empties the folder that it writes.
irem-power-antenna:
	signoff run signoff/rxfe_antenna.toml -j 3 --only power --out build/signoff/irem-power-ant

irem-power-top:
	signoff run $(IR_EM_TOP_CONFIG) -j 3 --only power --out build/signoff/irem-power-top

irem-antenna:
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/rxfe_antenna

# The top adds its drop to the partition's, so it reads the partition's result
irem-top: $(IR_EM_DIR)/rxfe_antenna/summary.txt
	$(IR_EM) --level rxfe_top --power-report $(IR_EM_TOP_POWER) --out $(IR_EM_DIR)/rxfe_top \
	  --results $(IR_EM_TOP_RESULTS) --config $(IR_EM_TOP_CONFIG) --partition-summary $(IR_EM_DIR)/rxfe_antenna/summary.txt

$(IR_EM_DIR)/rxfe_antenna/summary.txt: build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/$(IR_EM_STAGE).odb \
    $(wildcard $(IR_EM_ANTENNA_POWER))
	$(MAKE) --no-print-directory irem-antenna || true
	test -s $@

# Drop maps of the last runs of both levels, for the run record
irem-maps:
	$(IR_EM) --level rxfe_antenna --out $(IR_EM_DIR)/rxfe_antenna --drop-map doc/img/rxfe_antenna_drop.png
	$(IR_EM) --level rxfe_top --out $(IR_EM_DIR)/rxfe_top --drop-map doc/img/rxfe_top_drop.png

# Bad inputs, each of which must fail
irem-bad: irem-bad-drop irem-bad-current irem-bad-via irem-bad-feed

# The partition at 20 times peak power must fail on its drop
irem-bad-drop:
	mkdir -p $(IR_EM_DIR)
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/bad-drop \
	  --scale 20 > $(IR_EM_DIR)/bad-drop.log 2>&1; \
	status=$$?; cat $(IR_EM_DIR)/bad-drop.log; \
	if [ $$status -eq 0 ]; then echo "20 times peak power passed the check"; exit 1; fi; \
	grep -q "^VDD .* FAIL" $(IR_EM_DIR)/bad-drop/report.txt || { echo "no drop failure at 20 times peak power"; exit 1; }

# The partition at 8 times peak power must fail on the current of a grid
# layer, whether or not its drop fails too
irem-bad-current:
	mkdir -p $(IR_EM_DIR)
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/bad-current \
	  --scale 8 > $(IR_EM_DIR)/bad-current.log 2>&1; \
	status=$$?; cat $(IR_EM_DIR)/bad-current.log; \
	if [ $$status -eq 0 ]; then echo "8 times peak power passed the check"; exit 1; fi; \
	grep -q "^IR EM FAIL .* current" $(IR_EM_DIR)/bad-current/report.txt || \
	  { echo "no current failure at 8 times peak power"; exit 1; }

# The partition must fail on a single Via1 cut that feeds its busiest VDD
# rail alone, whatever else fails with it
irem-bad-via:
	mkdir -p $(IR_EM_DIR)
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/bad-via \
	  --break single_cut_via > $(IR_EM_DIR)/bad-via.log 2>&1; \
	status=$$?; cat $(IR_EM_DIR)/bad-via.log; \
	if [ $$status -eq 0 ]; then echo "a rail on one Via1 cut passed the check"; exit 1; fi; \
	grep -q "^Via1 .* FAIL .*, 1 cut$$" $(IR_EM_DIR)/bad-via/report.txt || \
	  { echo "no Via1 failure on one cut"; exit 1; }

# The released top fed at fourteen of its fifteen pin shapes must fail: the
# configuration's VDD feed point on the east shape of the middle north pin
# (3574.34, 1519) is left out, as if the ring did not reach that shape
# (integration notes, "Supply"). Reads the top's power report and the
# partition's result like irem-top.
IR_EM_BAD_FEED := TopMetal2 3574.34 1519
irem-bad-feed: $(IR_EM_DIR)/rxfe_antenna/summary.txt
	mkdir -p $(IR_EM_DIR)
	$(PYTHON) scripts/drop_feed.py $(IR_EM_TOP_CONFIG) $(IR_EM_BAD_FEED) > $(IR_EM_DIR)/bad-feed.toml
	$(IR_EM) --level rxfe_top --power-report $(IR_EM_TOP_POWER) --out $(IR_EM_DIR)/bad-feed \
	  --results $(IR_EM_TOP_RESULTS) --config $(IR_EM_DIR)/bad-feed.toml \
	  --partition-summary $(IR_EM_DIR)/rxfe_antenna/summary.txt > $(IR_EM_DIR)/bad-feed.log 2>&1; \
	status=$$?; cat $(IR_EM_DIR)/bad-feed.log; \
	if [ $$status -eq 0 ]; then echo "the top fed at 14 of its 15 pin shapes passed the check"; exit 1; fi; \
	grep -q "^VDD .* FAIL" $(IR_EM_DIR)/bad-feed/report.txt || \
	  { echo "no VDD drop failure with a feed point left out"; exit 1; }
