# IR drop and grid current density at 1.25 times peak power, both levels

IR_EM_DIR ?= build/ir_em
IR_EM_STAGE ?= 6_final
IR_EM_ANTENNA_POWER ?= build/signoff/irem-power-ant/report.json
IR_EM_TOP_POWER ?= build/signoff/irem-power-top/report.json
IR_EM = $(PYTHON) scripts/ir_em.py --stage $(IR_EM_STAGE)

.PHONY: irem-antenna irem-top irem-bad irem-power-antenna irem-power-top

# Workload power of each level from the sign-off command. Without these
# reports the check takes OpenSTA's power at its default activity.
irem-power-antenna:
	signoff run signoff/rxfe_antenna.toml -j 3 --only power --out $(dir $(IR_EM_ANTENNA_POWER))

irem-power-top:
	signoff run signoff/rxfe_top.toml -j 3 --only power --out $(dir $(IR_EM_TOP_POWER))

irem-antenna:
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/rxfe_antenna

# The top adds its drop to the partition's, so it reads the partition's result
irem-top: $(IR_EM_DIR)/rxfe_antenna/summary.txt
	$(IR_EM) --level rxfe_top --power-report $(IR_EM_TOP_POWER) --out $(IR_EM_DIR)/rxfe_top \
	  --partition-summary $(IR_EM_DIR)/rxfe_antenna/summary.txt

$(IR_EM_DIR)/rxfe_antenna/summary.txt: build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/$(IR_EM_STAGE).odb \
    $(wildcard $(IR_EM_ANTENNA_POWER))
	$(MAKE) --no-print-directory irem-antenna || true
	test -s $@

# The partition at 20 times peak power, which must fail on its drop
irem-bad:
	mkdir -p $(IR_EM_DIR)
	$(IR_EM) --level rxfe_antenna --power-report $(IR_EM_ANTENNA_POWER) --out $(IR_EM_DIR)/bad \
	  --scale 20 > $(IR_EM_DIR)/bad.log 2>&1; \
	status=$$?; cat $(IR_EM_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "20 times peak power passed the check"; exit 1; fi; \
	grep -q "^VDD .* FAIL" $(IR_EM_DIR)/bad/report.txt || { echo "no drop failure at 20 times peak power"; exit 1; }
