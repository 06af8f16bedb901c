# Physical flow of the antenna partition and the top, through ORFS
#
# Each stage leaves a stamp, and a stamp depends on the stage before it and on
# the stage's own scripts, so make restarts from the first stage whose inputs
# changed. ORFS keeps its databases under build/flow/BLOCK/results.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
NUM_CORES ?= 8
OPENROAD ?= openroad

# RTL file lists, from the design descriptions when the lead has written them
TOP_ONLY_UNITS := lte_interleave gsm_merge apb_slave control_regs tap_user_register mbist_controller reset_pipeline rxfe_top
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ifneq ($(wildcard $(FLOW_ROOT)/designs/rxfe_antenna.json),)
  ANTENNA_RTL ?= $(addprefix $(FLOW_ROOT)/,$(call json_files,$(FLOW_ROOT)/designs/rxfe_antenna.json))
else
  ANTENNA_RTL ?= $(filter-out $(foreach unit,$(TOP_ONLY_UNITS),%/$(unit).sv),$(wildcard $(FLOW_ROOT)/rtl/*.sv))
endif
ifneq ($(wildcard $(FLOW_ROOT)/designs/rxfe_top.json),)
  TOP_RTL ?= $(addprefix $(FLOW_ROOT)/,$(call json_files,$(FLOW_ROOT)/designs/rxfe_top.json))
else
  TOP_RTL ?= $(wildcard $(FLOW_ROOT)/rtl/*.sv)
endif

# Scripts of the early stages; the ECO and view scripts have stages of their own
COMMON_TCL := $(filter-out %/eco.tcl %/abstract.tcl %/rc_corners.tcl %/clock_chains.tcl,$(wildcard $(FLOW_ROOT)/flow/common/*.tcl))
ANTENNA_DIR := $(FLOW_BUILD)/rxfe_antenna
ANTENNA_RESULTS := $(ANTENNA_DIR)/results/ihp-sg13g2/rxfe_antenna/base
ANTENNA_FLOW := $(FLOW_ROOT)/flow/rxfe_antenna
ANTENNA_SDC := $(wildcard $(FLOW_ROOT)/constraints/rxfe_antenna_*.sdc)
TOP_DIR := $(FLOW_BUILD)/rxfe_top
TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/rxfe_top/base
TOP_FLOW := $(FLOW_ROOT)/flow/rxfe_top
TOP_SDC := $(wildcard $(FLOW_ROOT)/constraints/rxfe_top_*.sdc)
# The flow itself times func (SDC_FILE) and what it sources; the shift and
# mbist constraints are read by the sign-off and the placement checks only
TOP_FLOW_SDC := $(filter-out %_shift.sdc %_mbist.sdc,$(TOP_SDC))

# One ORFS make per block. It must run from the repository root, where the
# SDC files find the pieces that they source.
orfs = env RXFE_RTL_FILES="$(2)" $(MAKE) -j 1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(NUM_CORES)
timed = /usr/bin/time -f "$(1) %e s" -a -o $(FLOW_BUILD)/$(2)/times.txt

# Threads of each stage, as the recorded runs used them. A stage's result
# repeats exactly only at its own count; NUM_CORES on the command line
# overrides them all.
$(addprefix $(ANTENNA_DIR)/,synth.done floorplan.done place.done): NUM_CORES = 8
$(addprefix $(ANTENNA_DIR)/,cts.done route.done eco.done final.done abstract.done): NUM_CORES = 6
$(addprefix $(TOP_DIR)/,synth.done floorplan.done place.done cts.done route.done eco.done eco4.done final.done \
  abstract.done): NUM_CORES = 6

.PHONY: synth-antenna floorplan-antenna place-antenna timing-antenna check-floorplan \
        check-floorplan-bad cts-antenna route-antenna eco-antenna final-antenna abstract-antenna synth-top timing-top floorplan-top place-top cts-top route-top eco-top eco4-top final-top abstract-top flow-clean

# Antenna partition
synth-antenna: $(ANTENNA_DIR)/synth.done
floorplan-antenna: $(ANTENNA_DIR)/floorplan.done
place-antenna: $(ANTENNA_DIR)/place.done $(ANTENNA_DIR)/timing.txt
timing-antenna: $(ANTENNA_DIR)/timing.txt
cts-antenna: $(ANTENNA_DIR)/cts.done
route-antenna: $(ANTENNA_DIR)/route.done

$(ANTENNA_DIR)/synth.done: $(ANTENNA_RTL) $(ANTENNA_FLOW)/config.mk $(ANTENNA_SDC)
	mkdir -p $(ANTENNA_DIR)
	$(call orfs,rxfe_antenna,$(ANTENNA_RTL)) clean_synth
	$(call timed,synth,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-yosys-canonicalize do-yosys do-1_synth
	DATABASE=$(ANTENNA_RESULTS)/1_synth.odb $(OPENROAD) -exit -no_init -no_splash $(FLOW_ROOT)/flow/common/count_cells.tcl \
	  > $(ANTENNA_DIR)/cells.txt
	cat $(ANTENNA_DIR)/cells.txt
	touch $@

$(ANTENNA_DIR)/floorplan.done: $(ANTENNA_DIR)/synth.done $(COMMON_TCL) \
    $(addprefix $(ANTENNA_FLOW)/,setup.tcl floorplan.tcl macros.tcl rows.tcl pdn.tcl)
	$(call timed,floorplan,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-floorplan
	touch $@

# Global and legal placement, each checked for macros and supplies, then the
# constraints of every mode against the placed partition
$(ANTENNA_DIR)/place.done: $(ANTENNA_DIR)/floorplan.done $(COMMON_TCL) \
    $(addprefix $(ANTENNA_FLOW)/,pins.tcl fences.tcl resize.tcl sram_buffers.tcl place.tcl place_check.tcl)
	$(call timed,global_place,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call timed,detail_place,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	for mode in func shift mbist; do \
	  env DATABASE=$(ANTENNA_RESULTS)/3_place.odb SDC=constraints/rxfe_antenna_$$mode.sdc \
	  $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_design.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	cp $(ANTENNA_RESULTS)/3_place.odb $(ANTENNA_DIR)/3_place.odb
	touch $@

$(ANTENNA_DIR)/timing.txt: $(ANTENNA_DIR)/place.done $(FLOW_ROOT)/flow/common/report_timing.tcl
	env DATABASE=$(ANTENNA_RESULTS)/3_place.odb SDC=constraints/rxfe_antenna_func.sdc REPORT=$@ \
	  $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing
	grep -E "^(wns|tns|hold)" $@

$(ANTENNA_DIR)/cts.done: $(ANTENNA_DIR)/place.done $(addprefix $(ANTENNA_FLOW)/,cts.tcl sram_clock.tcl) \
    $(FLOW_ROOT)/flow/common/clock_chains.tcl
	$(call timed,cts,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-cts
	env DATABASE=$(ANTENNA_RESULTS)/4_cts.odb SDC=constraints/rxfe_antenna_func.sdc CLOCK_TREE_BUILT=1 \
	  REPORT=$(ANTENNA_DIR)/cts_timing.txt $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=cts_timing
	grep -E "^(wns|tns|hold)" $(ANTENNA_DIR)/cts_timing.txt
	touch $@

# Global routing with the flow's repair of slew, capacitance, setup and hold
# on global-route parasitics (margins of 20% on the slew and capacitance
# limits, since the SRAMs' typical-corner pin limits lie below the slow
# corner's that the flow repairs to); the routed database's last misses are
# mended by the ECO stage on extracted parasitics. Then detailed routing and
# fill cells.
GRT_REPAIR = SKIP_INCREMENTAL_REPAIR=0 SLEW_MARGIN=20 CAP_MARGIN=20
$(ANTENNA_DIR)/route.done: $(ANTENNA_DIR)/cts.done $(addprefix $(ANTENNA_FLOW)/,route.tcl sram_routing.tcl)
	$(call timed,global_route,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-5_1_grt $(GRT_REPAIR)
	$(call timed,detail_route,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ANTENNA_RESULTS)/5_route.odb $(ANTENNA_RESULTS)/5_route_routed.odb
	cp $(ANTENNA_RESULTS)/5_route.sdc $(ANTENNA_RESULTS)/5_route_routed.sdc
	touch $@

# ECO on the routed partition, on extracted parasitics: a clock buffer over
# the fanout limit gets a copy, weak drivers on long routed nets get a
# buffer, repair of slew, capacitance, setup and hold, only new and moved
# cells legalized, the touched nets routed again, antenna rounds and fill
# (flow/README.rst). It writes 5_route.odb for the final stage.
# The nets that the routing stage left in violation are routed again, with
# a Metal4 keep-out at the SRAM edge where those were.
eco-antenna: $(ANTENNA_DIR)/eco.done

ECO_ANTENNA = RXFE_ECO_CLOCK_FANOUT=8 RXFE_ECO_DRIVE_SLEW=0.5 MAX_REPAIR_ANTENNAS_ITER_DRT=3 \
  RXFE_ECO_REROUTE_DRC=$(ANTENNA_DIR)/reports/ihp-sg13g2/rxfe_antenna/base/5_route_drc.rpt \
  RXFE_ECO_PRE_TCL=$(ANTENNA_FLOW)/sram_routing.tcl
$(ANTENNA_DIR)/eco.done: $(ANTENNA_DIR)/route.done $(addprefix $(FLOW_ROOT)/flow/common/,eco.tcl rc_corners.tcl) $(ANTENNA_FLOW)/sram_routing.tcl
	rm -f $(ANTENNA_RESULTS)/5_5_eco_unrouted.odb
	$(call timed,eco,rxfe_antenna) env $(ECO_ANTENNA) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	touch $@

# Metal fill, extraction and the final database, netlist, SPEF and GDS
final-antenna: $(ANTENNA_DIR)/final.done

$(ANTENNA_DIR)/final.done: $(ANTENNA_DIR)/eco.done
	$(call timed,final,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-finish
	$(call timed,gds,rxfe_antenna) $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) do-gds
	touch $@

# Partition abstract for the top, one timing view a session, because with
# several corners loaded the fast view gets the slow clock-to-output. Each
# view gets a library name of its own. ANTENNA_STAGE picks the database; a
# view from 3_place or 4_cts only lets the top start early (CI's early
# checks of the top read the one from 3_place).
abstract-antenna: $(ANTENNA_DIR)/abstract.done

ANTENNA_STAGE ?= 6_final
stage_stamps := 3_place:place.done 4_cts:cts.done 6_final:final.done
abstract_stamp = $(ANTENNA_DIR)/$(patsubst $(ANTENNA_STAGE):%,%,$(filter $(ANTENNA_STAGE):%,$(stage_stamps)))

$(ANTENNA_DIR)/abstract.done: $(abstract_stamp) $(addprefix $(FLOW_ROOT)/flow/common/,abstract.tcl rc_corners.tcl) $(ANTENNA_SDC)
	for corner in slow fast typ; do \
	  env DATABASE=$(ANTENNA_RESULTS)/$(ANTENNA_STAGE).odb SDC=constraints/rxfe_antenna_func.sdc \
	    SPEF=$(if $(filter 6_final,$(ANTENNA_STAGE)),$(ANTENNA_RESULTS)/6_final.spef,placement) \
	    $(call orfs,rxfe_antenna,$(ANTENNA_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
	done
	echo $(ANTENNA_STAGE) > $@

# Floorplan check on the placed partition, and once on a broken copy
check-floorplan: $(ANTENNA_DIR)/place.done
	cd $(FLOW_ROOT) && $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  --database $(ANTENNA_DIR)/3_place.odb --config flow/rxfe_antenna/config.mk

check-floorplan-bad: $(ANTENNA_DIR)/place.done
	cd $(FLOW_ROOT) && $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  --database $(ANTENNA_DIR)/3_place.odb --config flow/rxfe_antenna/config.mk \
	  --break odd_sram_pins_south > $(ANTENNA_DIR)/check_bad.log 2>&1; \
	status=$$?; cat $(ANTENNA_DIR)/check_bad.log; \
	if [ $$status -eq 0 ]; then echo "broken floorplan passed the check"; exit 1; fi

# Top: its own logic, with the partition as a black box
synth-top: $(TOP_DIR)/synth.done
timing-top: $(TOP_DIR)/timing.txt
floorplan-top: $(TOP_DIR)/floorplan.done

# The partition's abstract has to exist for the top's floorplan, but a newer
# one with the same pins does not restart the top: the ECO stage moves the
# top's instances onto it, and stops if its pins or obstructions differ.
$(TOP_DIR)/synth.done: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.tcl $(TOP_FLOW_SDC) | $(ANTENNA_DIR)/abstract.done
	mkdir -p $(TOP_DIR)
	$(call orfs,rxfe_top,$(TOP_RTL)) clean_synth
	$(call timed,synth,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	DATABASE=$(TOP_RESULTS)/1_synth.odb $(OPENROAD) -exit -no_init -no_splash $(FLOW_ROOT)/flow/common/count_cells.tcl \
	  > $(TOP_DIR)/cells.txt
	cat $(TOP_DIR)/cells.txt
	touch $@

$(TOP_DIR)/timing.txt: $(TOP_DIR)/synth.done $(FLOW_ROOT)/flow/common/report_timing.tcl
	env DATABASE=$(TOP_RESULTS)/1_synth.odb SDC=constraints/rxfe_top_func.sdc REPORT=$@ \
	  $(call orfs,rxfe_top,$(TOP_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing
	grep -E "^(wns|tns|hold)" $@

$(TOP_DIR)/floorplan.done: $(TOP_DIR)/synth.done \
    $(addprefix $(TOP_FLOW)/,floorplan.tcl macros.tcl rows.tcl pdn.tcl route.tcl)
	$(call timed,floorplan,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-floorplan
	touch $@

# Placement with the top's chains stitched by clock domain, checked in every
# mode like the partition
place-top: $(TOP_DIR)/place.done
cts-top: $(TOP_DIR)/cts.done
route-top: $(TOP_DIR)/route.done
final-top: $(TOP_DIR)/final.done

$(TOP_DIR)/place.done: $(TOP_DIR)/floorplan.done $(addprefix $(TOP_FLOW)/,pins.tcl scan.tcl place_check.tcl)
	$(call timed,global_place,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call timed,detail_place,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	for mode in func shift mbist; do \
	  env DATABASE=$(TOP_RESULTS)/3_place.odb SDC=constraints/rxfe_top_$$mode.sdc \
	  $(call orfs,rxfe_top,$(TOP_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/check_design.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done
	touch $@

$(TOP_DIR)/cts.done: $(TOP_DIR)/place.done $(addprefix $(TOP_FLOW)/,clock_wire.tcl cts.tcl clock_fanout.tcl clock_balance.tcl) \
    $(FLOW_ROOT)/flow/common/clock_chains.tcl
	$(call timed,cts,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-cts
	env DATABASE=$(TOP_RESULTS)/4_cts.odb SDC=constraints/rxfe_top_func.sdc CLOCK_TREE_BUILT=1 \
	  REPORT=$(TOP_DIR)/cts_timing.txt $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=cts_timing
	grep -E "^(wns|tns|hold)" $(TOP_DIR)/cts_timing.txt
	touch $@

# The top repairs at global routing too, with a wider slew margin, since the
# antenna diodes at the partitions' pins load the channel nets after repair.
# Its hold is left to the ECO on extracted parasitics (a margin of -10 ns
# finds no miss): on the rebuilt top the hold repair here stopped twice, once
# in the router's pin access on a port buffer that it resized (DRT-9419) and,
# with the port buffers held, on a hold buffer whose one load was such a port
# buffer (RSZ-3009).
GRT_REPAIR_TOP = SKIP_INCREMENTAL_REPAIR=0 SLEW_MARGIN=40 CAP_MARGIN=20 HOLD_SLACK_MARGIN=-10
$(TOP_DIR)/route.done: $(TOP_DIR)/cts.done $(addprefix $(TOP_FLOW)/,route.tcl antenna.tcl)
	$(call timed,global_route,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-5_1_grt $(GRT_REPAIR_TOP)
	$(call timed,detail_route,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_route_routed.sdc
	touch $@

# ECO on the routed top: the partitions move onto the partition's current
# abstract (5_4_view.odb), the delay chains of the clock tree are cut to the
# partitions' insertion on the extracted tree (clock_balance.tcl), then the
# same ECO as the partition's. One antenna round left four nets over the
# ratio, so it gets three like the partition. Its setup repair aims at
# 0.2 ns: on the first balanced top it reached +0.013 ns on its own estimate
# of the rerouted nets and -0.185 ns on the extraction after routing, in the
# GSM power accumulators. It writes 5_route.odb for the final stage.
eco-top: $(TOP_DIR)/eco.done

ECO_TOP = RXFE_ECO_INPUT=5_4_view RXFE_ECO_CLOCK_SLEW=0.15 RXFE_ECO_DRIVE_SLEW=0.5 RXFE_ECO_SLEW_MARGIN=40 MAX_REPAIR_ANTENNAS_ITER_DRT=3 \
  RXFE_ECO_CLOCK_TCL=$(TOP_FLOW)/clock_balance.tcl SETUP_SLACK_MARGIN=0.2 \
  RXFE_ECO_REROUTE_DRC=$(TOP_DIR)/reports/ihp-sg13g2/rxfe_top/base/5_route_drc.rpt
# A second pass on the first one's result, on a fresh extraction, mends what
# its repair missed: the first balanced top ended at -0.034 ns on four GSM
# accumulator endpoints, which its repair had put at +0.208 ns on placement
# estimates of the rerouted nets and of the cut clock nets.
ECO2_TOP = RXFE_ECO_INPUT=5_route RXFE_ECO_STEM=5_6_eco RXFE_ECO_DRIVE_SLEW=0.5 RXFE_ECO_SLEW_MARGIN=40 \
  MAX_REPAIR_ANTENNAS_ITER_DRT=3 SETUP_SLACK_MARGIN=0.1
# A third pass gives the output ports under 0.2 ns of hold at the fast
# corner a delay cell: read flat, their budgets count from a mean clock
# arrival that takes in the partitions' registers, 0.12 ns later than the
# top's own at fast, and the top after its second pass missed hold there by
# 0.032 ns (runs/flat_timing.rst).
ECO3_TOP = RXFE_ECO_INPUT=5_route RXFE_ECO_STEM=5_7_eco RXFE_ECO_OUTPUT_HOLD=0.2 RXFE_ECO_SLEW_MARGIN=40 \
  MAX_REPAIR_ANTENNAS_ITER_DRT=3
$(TOP_DIR)/eco.done: $(TOP_DIR)/route.done $(ANTENNA_DIR)/final.done $(ANTENNA_DIR)/abstract.done \
    $(addprefix $(TOP_FLOW)/,partition_view.tcl clock_balance.tcl) \
    $(addprefix $(FLOW_ROOT)/flow/common/,eco.tcl rc_corners.tcl clock_chains.tcl)
	env RXFE_PARTITION_LEF=$(ANTENNA_RESULTS)/rxfe_antenna.lef RXFE_VIEW_IN=5_route_routed RXFE_VIEW_OUT=5_4_view \
	  $(call orfs,rxfe_top,$(TOP_RTL)) run RUN_SCRIPT=$(TOP_FLOW)/partition_view.tcl RUN_LOG_NAME_STEM=5_4_partition_view
	rm -f $(addprefix $(TOP_RESULTS)/,5_5_eco_unrouted.odb 5_6_eco_unrouted.odb 5_7_eco_unrouted.odb)
	$(call timed,eco,rxfe_top) env $(ECO_TOP) $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(call timed,eco2,rxfe_top) env $(ECO2_TOP) $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	$(call timed,eco3,rxfe_top) env $(ECO3_TOP) $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_7_eco
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_7_eco.odb
	touch $@

# A fourth pass, a stage of its own so that it starts again from the third
# pass's result (5_7_eco.odb): closing_edits.tcl sizes up five cells of the
# GSM power meter's critical carry chain and moves one tck clock pin to
# another leaf (it says which and why), and the usual repair follows. On the
# rebuilt top the third pass left setup at -0.105 ns there and that pin at
# 313 ps of clock slew at slow.
eco4-top: $(TOP_DIR)/eco4.done

ECO4_TOP = RXFE_ECO_INPUT=5_7_eco RXFE_ECO_STEM=5_8_eco RXFE_ECO_CLOCK_TCL=$(TOP_FLOW)/closing_edits.tcl \
  RXFE_ECO_SLEW_MARGIN=40 MAX_REPAIR_ANTENNAS_ITER_DRT=3
$(TOP_DIR)/eco4.done: $(TOP_DIR)/eco.done $(TOP_FLOW)/closing_edits.tcl \
    $(addprefix $(FLOW_ROOT)/flow/common/,eco.tcl rc_corners.tcl)
	rm -f $(TOP_RESULTS)/5_8_eco_unrouted.odb
	$(call timed,eco4,rxfe_top) env $(ECO4_TOP) $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_8_eco
	touch $@

# The top's GDS takes in the partition's, so it follows the partition's final
# stage too. A partition routed again after the top keeps its pins, and the
# top's instances move onto its current abstract first.
$(TOP_DIR)/final.done: $(TOP_DIR)/eco4.done $(ANTENNA_DIR)/final.done $(TOP_FLOW)/partition_view.tcl
	env RXFE_PARTITION_LEF=$(ANTENNA_RESULTS)/rxfe_antenna.lef $(call orfs,rxfe_top,$(TOP_RTL)) run \
	  RUN_SCRIPT=$(TOP_FLOW)/partition_view.tcl RUN_LOG_NAME_STEM=5_4_partition_view
	$(call timed,final,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-finish
	$(call timed,gds,rxfe_top) $(call orfs,rxfe_top,$(TOP_RTL)) do-gds
	touch $@

# Views of the top for chip integration, one corner a session
abstract-top: $(TOP_DIR)/abstract.done

$(TOP_DIR)/abstract.done: $(TOP_DIR)/final.done $(addprefix $(FLOW_ROOT)/flow/common/,abstract.tcl rc_corners.tcl)
	for corner in slow fast typ; do \
	  env DATABASE=$(TOP_RESULTS)/6_final.odb SDC=constraints/rxfe_top_func.sdc SPEF=$(TOP_RESULTS)/6_final.spef \
	    $(call orfs,rxfe_top,$(TOP_RTL)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
	done
	touch $@

flow-clean:
	rm -rf $(ANTENNA_DIR) $(TOP_DIR)
