# Memory BIST through the TAP on the routed netlists (Verilator)

BIST_GATE_DIR ?= build/bist_gate
BIST_GATE_TOP ?= build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.v
BIST_GATE_PARTITION ?= build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.v

# Antenna, SRAM, A_DOUT bit and stuck value of the faulted run
BIST_GATE_FAULT ?= 2:odd:37:1

bist_gate = $(PYTHON) tb/bist_gate/bist_gate.py --top $(BIST_GATE_TOP) --partition $(BIST_GATE_PARTITION) \
  --fault $(BIST_GATE_FAULT) --out $(BIST_GATE_DIR)

.PHONY: bist-gate bist-gate-bad

bist-gate:
	$(bist_gate) --runs good,fault

# The faulted run judged as a clean one must fail on its fail bits.
bist-gate-bad:
	mkdir -p $(BIST_GATE_DIR)
	if $(bist_gate) --runs fault-clean > $(BIST_GATE_DIR)/bad.log 2>&1; then \
	  cat $(BIST_GATE_DIR)/bad.log; \
	  echo "bist-gate-bad: the faulted SRAM passed as clean"; \
	  exit 1; \
	fi
	cat $(BIST_GATE_DIR)/bad.log
	grep -Eq "^run fault-clean: FAIL .*the first: fail bits 0x[0-9a-f]{3}, expected 0x000" $(BIST_GATE_DIR)/bad.log
	@echo "bist-gate-bad: the fault was caught"
