# Flat timing across both levels, and the top's floorplan check

FLAT_DIR ?= build/flat
FLAT_JOBS ?= 3
FLAT_TOP_RUN ?= build/signoff/rxfe_top_eco
FLAT_ANTENNA_RUN ?= build/signoff/rxfe_antenna
FLAT_RUNS := $(foreach mode,func shift mbist,$(foreach corner,slow fast,$(FLAT_DIR)/$(mode)_$(corner).status))
FLAT_STA = env FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_ANTENNA_RUN=$(FLAT_ANTENNA_RUN) \
  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad check-floorplan-top check-floorplan-top-bad flat-force

# Flat timing, one session a mode and corner, on the netlists and SPEF that
# each level's whole sign-off run exported from its final database.
# FLAT_TOP_RUN and FLAT_ANTENNA_RUN name other runs, and TOP_NETLIST,
# TOP_SPEF, ANTENNA_NETLIST and ANTENNA_SPEF replace single files.
# Each status file keeps its session's exit code, so that every session runs
# before the summary judges them.
flat-timing:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) $(FLAT_RUNS)
	status=0; \
	for run in $(FLAT_RUNS:.status=); do \
	  echo "$$(basename $$run): $$(tail -n 1 $$run.log)"; \
	  [ "$$(cat $$run.status)" = 0 ] || status=1; \
	done; \
	exit $$status

$(FLAT_DIR)/%.status: flat-force
	mkdir -p $(FLAT_DIR)
	run=$*; env FLAT_MODE=$${run%%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_DIR)/$$run \
	  $(FLAT_STA) > $(FLAT_DIR)/$$run.log 2>&1; echo $$? > $@

flat-force:

# Flat timing on broken inputs, which must fail for the reason each one
# plants: u_ant2 without its parasitics, and u_ant2 clocked 3 ns late
flat-timing-bad:
	mkdir -p $(FLAT_DIR)/bad
	for fault in spef_u_ant2 latency_u_ant2; do \
	  env FLAT_BREAK=$$fault FLAT_OUT=$(FLAT_DIR)/bad/$$fault $(FLAT_STA) > $(FLAT_DIR)/bad/$$fault.log 2>&1 & \
	done; wait
	status=0; \
	for check in "spef_u_ant2:loaded nets without parasitics" "latency_u_ant2:hold WNS -"; do \
	  fault=$${check%%:*}; verdict=$$(tail -n 1 $(FLAT_DIR)/bad/$$fault.log); echo "$$fault: $$verdict"; \
	  case "$$verdict" in \
	    "FAIL flat func slow: "*"$${check#*:}"*) ;; \
	    *) echo "the broken input $$fault did not fail flat timing as planted"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# Top floorplan on the placed top, and the supply pins of the released top
# (the database after the metal-only ECO of the supply taps, eco/eco.mk)
# against the specification's taps and the feed points of its sign-off
# configuration
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
ECO_CHECK_DB ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_CHECK_SIGNOFF ?= signoff/rxfe_top_eco.toml
CHECK_FLOORPLAN_TOP = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
  --database $(TOP_CHECK_DB) --config flow/rxfe_top/config.mk --top \
  --supply-database $(ECO_CHECK_DB) --supply-signoff $(ECO_CHECK_SIGNOFF)

check-floorplan-top:
	cd $(FLOW_ROOT) && $(CHECK_FLOORPLAN_TOP)

# Broken copies, which must fail for the reason each one plants: u_ant1 and
# u_ant2 swapped on the placed top; and on the released top, at the
# westernmost north VSS pin shape: the shape moved back to the 1.0 tap on the
# VSS strap nearest the north edge, away from the edge; a VDD TopMetal2 wire
# across the shape at the edge; the VSS stub under the shape cut short above
# the VDD edge strap, off its VSS strap
check-floorplan-top-bad:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for check in "partitions_swapped:^FAIL partition order: west to east u_ant0, u_ant2, u_ant1, u_ant3" \
	  "vss_pin_behind_strap:^FAIL supply tap north 1/6: .*; VSS shape .* does not touch the north edge" \
	  "vdd_strap_over_vss_pin:^FAIL supply clearance VSS: .* 1 touched by VDD TopMetal2 .*; VDD x .* on VSS shape x " \
	  "vss_stub_short:^FAIL supply straps VSS: .*; the stub under shape x .* overlaps no VSS strap"; do \
	  fault=$${check%%:*}; log=$(FLAT_DIR)/check_floorplan_top_bad_$$fault.log; \
	  (cd $(FLOW_ROOT) && $(CHECK_FLOORPLAN_TOP) --break $$fault) > $$log 2>&1; code=$$?; \
	  echo "== $$fault"; cat $$log; \
	  if [ $$code -eq 0 ]; then echo "the broken top $$fault passed the check"; status=1; \
	  elif ! grep -q "$${check#*:}" $$log; then echo "the broken top $$fault did not fail the check as planted"; status=1; fi; \
	done; \
	exit $$status
