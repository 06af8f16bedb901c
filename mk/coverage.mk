# Top bench against a broken copy of the RTL

BENCH_BAD_DIR := build/h-bench/bad
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: bench-bad

# Each edit takes away what one check of the top bench stands on, and the run paired with it
# must fail with that check's message. The RTL's assertions are left out, so that only the
# bench can catch the faults.
bench-bad:
	rm -rf $(BENCH_BAD_DIR)
	mkdir -p $(BENCH_BAD_DIR)
	cp -r rtl $(BENCH_BAD_DIR)/rtl
	sed -i "s/last_served <= 2'd3;/last_served <= last_served;/" $(BENCH_BAD_DIR)/rtl/gsm_merge.sv
	sed -i "s/assign take = in_valid && !local_hold;/assign take = in_valid;/" $(BENCH_BAD_DIR)/rtl/grid_reorder.sv
	sed -i "s/assign follow = take && !in_first && synced && /assign follow = take \&\& !in_first \&\& /" $(BENCH_BAD_DIR)/rtl/grid_reorder.sv
	sed -i "s/assign draining = drain != 4'd0;/assign draining = 1'b0;/" $(BENCH_BAD_DIR)/rtl/iq_input.sv
	test "$$(diff -r rtl $(BENCH_BAD_DIR)/rtl | grep -c '^<')" = 4
	verilator --binary --timing --timescale 1ns/1ps --no-assert -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	  -j 3 --Mdir $(BENCH_BAD_DIR)/obj -o bench --top-module rxfe_top_tb -Itb \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/scan/sg13g2_slgcp_1.v \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rxfe_top.json"))["files"]))' | sed "s|rtl/|$(BENCH_BAD_DIR)/rtl/|g") \
	  tb/rxfe_top_tb.sv > $(BENCH_BAD_DIR)/build.log 2>&1
	for check in "reset_core:GSM antennas after a core reset" "bist:APB 0x008: read" \
	             "apb:unexpected grid beat" "midtraffic:both started in frame"; do \
	  run=$${check%%:*}; \
	  message=$${check#*:}; \
	  $(BENCH_BAD_DIR)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=$$run +period_ns=8.51 \
	    > $(BENCH_BAD_DIR)/$$run.log 2>&1; \
	  if tail -n 5 $(BENCH_BAD_DIR)/$$run.log | grep -q "BENCH PASS"; then \
	    echo "$$run passed on the broken RTL"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "ERROR.*$$message" $(BENCH_BAD_DIR)/$$run.log; then \
	    echo "$$run did not fail with: $$message"; \
	    exit 1; \
	  fi; \
	done
	@echo "bench-bad: every run failed on its fault"
