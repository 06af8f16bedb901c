# Top, rxfe_top, with the four antenna partitions as hardened macros

export DESIGN_NAME = rxfe_top
export DESIGN_NICKNAME = rxfe_top
export PLATFORM = ihp-sg13g2

RXFE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RXFE_FLOW_DIR = $(RXFE_ROOT)/flow

# Design files
# RXFE_RTL_FILES comes from flow.mk, which reads designs/rxfe_top.json. The
# partition's RTL stays in the list, read as a black box.
export VERILOG_FILES = $(RXFE_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RXFE_ROOT)/constraints/rxfe_top_func.sdc
export RXFE_SDC = $(SDC_FILE)
# Scan enable and test mode stay free in the flow's timing (see the SDC)
export RXFE_SCAN_FREE = 1

# Libraries
# The partition's abstract comes from its own flow, one timing view a corner.
# The SRAMs' views are read too, because the partition's RTL that stays in the
# file list instantiates them.
PARTITION_DIR = $(RXFE_ROOT)/build/flow/rxfe_antenna/results/ihp-sg13g2/rxfe_antenna/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(PARTITION_DIR)/rxfe_antenna.lef $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(PARTITION_DIR)/rxfe_antenna_slow.lib $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# The clock balancing reads the partition's insertion from its slow view
export RXFE_PARTITION_VIEW = $(PARTITION_DIR)/rxfe_antenna_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_DIR)/rxfe_antenna_fast.lib $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
# It maps at the slow corner, and reads the partition as a black box of its
# RTL, since the partition's Liberty view has no parameter for CARRIERS.
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export SYNTH_BLACKBOXES = rxfe_antenna
export SYNTH_CANONICALIZE_TCL = $(RXFE_FLOW_DIR)/rxfe_top/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Four partitions in a row under a 40 um corridor along the north edge, 40 um
# channels between them, and the top's own logic in a 200 um strip below
# them along the south edge, all inside 60 um margins.
PARTITION_WIDTH ?= 1730
PARTITION_HEIGHT ?= 1160
TOP_SIZE = $(shell echo "$(PARTITION_WIDTH) $(PARTITION_HEIGHT)" | awk '{print 4 * $$1 + 3 * 40 + 120, $$2 + 360}')
export DIE_AREA = 0 0 $(TOP_SIZE)
export CORE_AREA = 60 60 $(shell echo "$(TOP_SIZE)" | awk '{print $$1 - 60, $$2 - 60}')
export MAKE_TRACKS = $(RXFE_FLOW_DIR)/common/tracks.tcl
export POST_FLOORPLAN_TCL = $(RXFE_FLOW_DIR)/rxfe_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RXFE_FLOW_DIR)/rxfe_top/macros.tcl
export TAPCELL_TCL = $(RXFE_FLOW_DIR)/rxfe_top/rows.tcl
export PDN_TCL = $(RXFE_FLOW_DIR)/rxfe_top/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(RXFE_FLOW_DIR)/rxfe_top/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RXFE_FLOW_DIR)/rxfe_top/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(RXFE_FLOW_DIR)/rxfe_top/place_check.tcl
export POST_DETAIL_PLACE_TCL = $(RXFE_FLOW_DIR)/rxfe_top/place_check.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
# The partitions' clock pins lie up to 3.5 mm from the root, so the trunk
# gets longer steps than the partition's tree.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RXFE_FLOW_DIR)/rxfe_top/clock_wire.tcl
export POST_CTS_TCL = $(RXFE_FLOW_DIR)/rxfe_top/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
# TopMetal2 carries power only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(RXFE_FLOW_DIR)/rxfe_top/route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RXFE_FLOW_DIR)/rxfe_top/antenna.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS ?= 1
