# Antenna partition, rxfe_antenna

export DESIGN_NAME = rxfe_antenna
export DESIGN_NICKNAME = rxfe_antenna
export PLATFORM = ihp-sg13g2

RXFE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RXFE_FLOW_DIR = $(RXFE_ROOT)/flow

# Design files
# RXFE_RTL_FILES comes from flow.mk, which reads designs/rxfe_antenna.json.
export VERILOG_FILES = $(RXFE_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RXFE_ROOT)/constraints/rxfe_antenna_func.sdc
export RXFE_SDC = $(SDC_FILE)
# Scan enable and test mode stay free in the flow's timing (see the SDC)
export RXFE_SCAN_FREE = 1

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps at the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline follows the first synthesis. CORE_WIDTH and CORE_HEIGHT keep
# the 3:2 shape, and the rest of the floorplan scales with them.
CORE_WIDTH ?= 1710
CORE_HEIGHT ?= 1140
CORE_EDGE = 10
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_EDGE)" | awk '{print $$1 + 2 * $$3, $$2 + 2 * $$3}')
export CORE_AREA = $(CORE_EDGE) $(CORE_EDGE) $(shell echo "$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_EDGE)" | awk '{print $$1 + $$3, $$2 + $$3}')
UTILIZATION_TARGET = 56

export MAKE_TRACKS = $(RXFE_FLOW_DIR)/common/tracks.tcl
export POST_FLOORPLAN_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/macros.tcl
export TAPCELL_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/rows.tcl
export PDN_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
# Units fenced into their bands by the SRAM column for global placement, and
# the fences dropped again before repair (fences.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/fences.tcl
export PRE_RESIZE_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/resize.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/place.tcl
export POST_GLOBAL_PLACE_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/place_check.tcl
export POST_DETAIL_PLACE_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/place_check.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RXFE_FLOW_DIR)/rxfe_antenna/route.tcl
# Each antenna-repair round at global route checks every net again, and five
# rounds ran for over 50 minutes here. One round, and the repair after
# detailed routing, serve.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS ?= 1
