# Metal-only ECO of the top: the core ring's ten supply taps at the outline
# edge (eco/README.rst). It starts from the top's final database, changes
# TopMetal2 and its TopVia2 cuts only, and writes the released top's
# database, DEF, SPEF and GDS under build/eco/rxfe_top; the netlist and the
# constraints are the final stage's, copied.

ECO_TOP_DIR := $(FLOW_ROOT)/build/eco/rxfe_top
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/results/ihp-sg13g2/rxfe_top/base
# Stub width and space, derived in eco/README.rst
RXFE_TAP_INNER_WIDTH ?= 29.0
RXFE_TAP_OUTER_WIDTH ?= 29.0
RXFE_TAP_SPACE ?= 5.0
RXFE_TAP_SHIFT ?= west

orfs_eco = env RXFE_RTL_FILES="$(TOP_RTL)" $(MAKE) -j 1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/rxfe_top/config.mk \
  WORK_HOME=$(ECO_TOP_DIR) NUM_CORES=6

.PHONY: eco-taps
eco-taps: $(ECO_TOP_DIR)/eco.done

$(ECO_TOP_DIR)/eco.done: $(TOP_DIR)/final.done $(addprefix $(FLOW_ROOT)/eco/,supply_taps.tcl eco.mk power_sources.py) \
    $(FLOW_ROOT)/signoff/rxfe_top_eco.toml
	rm -rf $(ECO_TOP_DIR)
	mkdir -p $(ECO_TOP_RESULTS)
	env RXFE_ECO_START=$(TOP_RESULTS)/6_final.odb RXFE_TAP_INNER_WIDTH=$(RXFE_TAP_INNER_WIDTH) \
	  RXFE_TAP_OUTER_WIDTH=$(RXFE_TAP_OUTER_WIDTH) RXFE_TAP_SPACE=$(RXFE_TAP_SPACE) \
	  RXFE_TAP_SHIFT=$(RXFE_TAP_SHIFT) $(orfs_eco) run RUN_SCRIPT=$(FLOW_ROOT)/eco/supply_taps.tcl RUN_LOG_NAME_STEM=7_supply_taps
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/1_2_yosys.v $(ECO_TOP_RESULTS)/
	$(orfs_eco) do-gds
	$(OPENROAD) -python -no_splash -exit $(FLOW_ROOT)/eco/power_sources.py $(ECO_TOP_RESULTS)/6_final.odb \
	  --check $(FLOW_ROOT)/signoff/rxfe_top_eco.toml
	touch $@
