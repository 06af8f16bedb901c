# Top bench with a skewed reset tree at two crossings

SKEW_DIR := build/bench-skew
SKEW_RUNS := reset_apb reset_core
SKEW_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: bench-skew

# The sign-off bench may not reach inside the design, so the model of the reset's skewed arrival
# at the held APB request and at the register response (tb/skew/reset_arrival.sv) is bound in
# only here. The two runs sweep presetn and rst_n across the edges that take those words.
bench-skew:
	rm -rf $(SKEW_DIR)
	mkdir -p $(SKEW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -j 4 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SKEW_DIR)/obj -o bench --top-module rxfe_top_tb -Itb \
	  $(SKEW_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SKEW_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SKEW_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/scan/sg13g2_slgcp_1.v \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rxfe_top.json"))["files"]))') \
	  tb/rxfe_top_tb.sv tb/skew/reset_arrival.sv > $(SKEW_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(SKEW_DIR)/build.log; exit 1; }
	status=0; \
	for run in $(SKEW_RUNS); do \
	  $(SKEW_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=8.51 > $(SKEW_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SKEW_DIR)/$$run.log | tail -n 1); \
	  echo "bench-skew $$run: $${verdict:-no verdict}"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status
