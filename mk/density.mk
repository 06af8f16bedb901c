# The kit's density rules on the hand-off layouts (run make handoff first)
#
# The layouts hold no metal fill, so the minimum-density rules are expected to
# fail; the table gives the chip's fill step the density of each layer. Each
# level has its own folder, because the kit's script empties it.

DENSITY_DIR ?= build/density
DENSITY_THREADS ?= 4
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density density-antenna density-top

density: density-antenna density-top

density-antenna density-top: density-%:
	$(eval level := $(if $(filter antenna,$*),rxfe_antenna,rxfe_top))
	test -s $(HANDOFF)/$(level)/$(level).gds || { echo "density: no hand-off layout of $(level), run make handoff first"; exit 1; }
	rm -rf $(DENSITY_DIR)/$(level)
	mkdir -p $(DENSITY_DIR)
	-$${PYTHON_EXE:-python3} $(KIT_DRC) --path=$(HANDOFF)/$(level)/$(level).gds --topcell=$(level) --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(DENSITY_DIR)/$(level) > $(DENSITY_DIR)/$(level).log 2>&1
	$(PYTHON) scripts/density_table.py $(DENSITY_DIR)/$(level) $(level) | tee $(DENSITY_DIR)/$(level).txt; exit $${PIPESTATUS[0]}
