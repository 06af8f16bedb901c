# Four-state simulation after reset (Icarus)

FOURSTATE_DIR := build/h-fourstate
FOURSTATE_DESIGNS := rxfe_antenna rxfe_top
FOURSTATE_OPTIONS ?=

.PHONY: fourstate fourstate-bad

fourstate:
	status=0; \
	for design in $(FOURSTATE_DESIGNS); do \
	  tb/fourstate/fourstate.sh $(FOURSTATE_OPTIONS) $$design $(FOURSTATE_DIR)/$$design || status=1; \
	done; \
	exit $$status

# A copy of the RTL whose GSM FIFO count has no reset must fail at both levels, on
# gsm_out_valid in the partition and on gsm_tvalid at the top.
fourstate-bad:
	rm -rf $(FOURSTATE_DIR)/bad
	mkdir -p $(FOURSTATE_DIR)/bad
	cp -r rtl $(FOURSTATE_DIR)/bad/rtl
	sed -i "/^ *count *<= '0;$$/d" $(FOURSTATE_DIR)/bad/rtl/gsm_output.sv
	test "$$(diff rtl/gsm_output.sv $(FOURSTATE_DIR)/bad/rtl/gsm_output.sv | grep -c '^<')" = 1
	for check in rxfe_antenna:gsm_out_valid rxfe_top:gsm_tvalid; do \
	  design=$${check%%:*}; \
	  port=$${check#*:}; \
	  if tb/fourstate/fourstate.sh $(FOURSTATE_OPTIONS) --rtl $(FOURSTATE_DIR)/bad/rtl $$design $(FOURSTATE_DIR)/bad/$$design; then \
	    echo "$$design passed without the FIFO count reset"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "^$$port .* FAIL" $(FOURSTATE_DIR)/bad/$$design/run.log; then \
	    echo "$$design did not fail on $$port"; \
	    exit 1; \
	  fi; \
	done
	@echo "fourstate-bad: both levels caught the missing reset"
