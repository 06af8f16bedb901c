# Scan shift simulation of the final netlists (Verilator)

SCAN_DIR ?= build/scan
SCAN_JOBS ?= 3
SCAN_ANTENNA_NETLIST := build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base/6_final.v
SCAN_TOP_NETLIST := build/eco/rxfe_top/results/ihp-sg13g2/rxfe_top/base/6_final.v

# NETLIST names another netlist of the level, PARTITION the partition's for the top
scan-sim-antenna scan-sim-antenna-bad: NETLIST ?= $(SCAN_ANTENNA_NETLIST)
scan-sim-top scan-sim-top-bad: NETLIST ?= $(SCAN_TOP_NETLIST)
scan-sim-top scan-sim-top-bad: PARTITION ?= $(SCAN_ANTENNA_NETLIST)

scan_shift = $(PYTHON) scripts/scan_shift.py --jobs $(SCAN_JOBS)

.PHONY: scan-sim scan-sim-antenna scan-sim-top scan-sim-bad scan-sim-antenna-bad scan-sim-top-bad

scan-sim: scan-sim-antenna scan-sim-top

scan-sim-antenna:
	$(scan_shift) --top rxfe_antenna --netlist $(NETLIST) --out $(SCAN_DIR)/rxfe_antenna

scan-sim-top:
	$(scan_shift) --top rxfe_top --netlist $(NETLIST) --partition $(PARTITION) --out $(SCAN_DIR)/rxfe_top

scan-sim-bad: scan-sim-antenna-bad scan-sim-top-bad

# Two broken copies of the partition must fail: swapped SCD nets leave flops
# off the chain, and a flop whose SCE is tied low loads functional data.
scan-sim-antenna-bad:
	mkdir -p $(SCAN_DIR)
	for check in "swap:^coverage .*FAIL" "enable:^chain +0 .*FAIL .*bits wrong"; do \
	  fault=$${check%%:*}; \
	  line=$${check#*:}; \
	  if $(scan_shift) --top rxfe_antenna --netlist $(NETLIST) --out $(SCAN_DIR)/bad-$$fault \
	      --break $$fault > $(SCAN_DIR)/bad-$$fault.log 2>&1; then \
	    cat $(SCAN_DIR)/bad-$$fault.log; \
	    echo "scan-sim-antenna-bad: the $$fault fault passed"; \
	    exit 1; \
	  fi; \
	  cat $(SCAN_DIR)/bad-$$fault.log; \
	  if ! grep -Eq "$$line" $(SCAN_DIR)/bad-$$fault.log; then \
	    echo "scan-sim-antenna-bad: the $$fault fault failed for another reason"; \
	    exit 1; \
	  fi; \
	done
	@echo "scan-sim-antenna-bad: both faults caught"

# The partitions' rst_n taken from the reset pipeline's last stage, as before
# the fix of review finding 2, must corrupt every partition chain.
scan-sim-top-bad:
	mkdir -p $(SCAN_DIR)
	if $(scan_shift) --top rxfe_top --netlist $(NETLIST) --partition $(PARTITION) \
	    --out $(SCAN_DIR)/bad-reset --break reset > $(SCAN_DIR)/bad-reset.log 2>&1; then \
	  cat $(SCAN_DIR)/bad-reset.log; \
	  echo "scan-sim-top-bad: the shifted reset passed"; \
	  exit 1; \
	fi
	cat $(SCAN_DIR)/bad-reset.log
	test "$$(grep -Ec '^chain +[0-9]+ .*via u_ant.*FAIL .*bits wrong' $(SCAN_DIR)/bad-reset.log)" = 32
	@echo "scan-sim-top-bad: all 32 partition chains caught the shifted reset"
