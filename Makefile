FLOW_HOME ?= /opt/orfs/flow
# every OpenROAD session runs with address randomisation off (flow/openroad.sh)
OPENROAD ?= $(CURDIR)/flow/openroad.sh
VARIANT ?= base
NUM_CORES ?= 8
WORK = build/flow
RESULTS = $(WORK)/results/asap7/anchovy_arc/$(VARIANT)
REPORTS = $(WORK)/reports/asap7/anchovy_arc/$(VARIANT)
STAMPS = $(WORK)/stamps/$(VARIANT)

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin, is barred here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(CURDIR)/flow/openroad.sh

.PHONY: all synth floorplan place cts grt route finish check-floorplan check-layout test-check-floorplan test-flow-checks ci power-sources \
	picture FORCE
all: place

# stage inputs
# A stage runs again when the content of its inputs changes, not their dates.
synth_inputs = flow/openroad.sh flow/config.mk flow/arc_clock_gate.v flow/synth_checks.tcl flow/checks.tcl \
	$(sort $(wildcard rtl/*.sv)) constraints/flow.sdc views/fe_phy.lef $(sort $(wildcard views/fe_phy_*.lib))
floorplan_inputs = flow/floorplan.py flow/floorplan_outline.tcl flow/floorplan_objects.tcl flow/pdn.tcl flow/pdn_pins.tcl \
	flow/scan_swap.tcl
place_inputs = flow/global_place_checks.tcl flow/scan_stitch.tcl flow/detail_place_checks.tcl
cts_inputs = flow/cts.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/cts_delays.tcl flow/stage_report.tcl
route_inputs = flow/route.mk flow/global_route_setup.tcl flow/global_route_report.tcl flow/stage_report.tcl \
	flow/detail_route_setup.tcl flow/detail_route_joins.tcl flow/pin_access.tcl
finish_inputs = flow/finish.mk flow/final_report_setup.tcl flow/final_report.tcl flow/stage_report.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# stages
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global routing is a stage of its own, so that congestion and timing are judged before detailed routing.
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

finish: $(STAMPS)/finish.done
$(STAMPS)/finish.done: $(STAMPS)/route.done $(STAMPS)/finish.hash
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# floorplan and scan targets on the placed design
check-floorplan: place
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_floorplan.py \
		$(RESULTS)/1_synth.odb $(RESULTS)/3_place.odb

# feed points of the static drop analysis, from the floorplan's M9 stripes
power-sources: floorplan
	$(OPENROAD) -python -exit -no_init -no_splash scripts/power_sources.py $(RESULTS)/2_floorplan.odb signoff/power_sources.toml

# The check must reject each fault that tests/cases/floorplan_faults.py puts into the placed design.
FAULTS = macro_orientation keepout_cell keepout_wire pin_side chain_balance outline_utilization reserved_track_wire
test-check-floorplan: place
	@mkdir -p $(WORK)/faults
	@for fault in $(FAULTS); do \
		$(OPENROAD) -python -exit -no_init -no_splash tests/cases/floorplan_faults.py \
			$(RESULTS)/3_place.odb $$fault $(WORK)/faults/$$fault.odb > $(WORK)/faults/$$fault.log 2>&1 || \
			{ echo "fault $$fault could not be made, see $(WORK)/faults/$$fault.log"; exit 1; }; \
		if $(OPENROAD) -python -exit -no_init -no_splash scripts/check_floorplan.py \
			$(RESULTS)/1_synth.odb $(WORK)/faults/$$fault.odb >> $(WORK)/faults/$$fault.log 2>&1; then \
			echo "check_floorplan passed the fault $$fault"; exit 1; \
		else \
			echo "check_floorplan rejects $$fault: $$(grep FAIL $(WORK)/faults/$$fault.log | head -1)"; \
		fi; \
	done

# The flow's own checks must pass on the placed design and stop on each fault below.
CHECK_FAULTS = unmatched_constraint unconstrained_endpoint macro_overlap supply_unconnected
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
FLOW_CHECK = SLOW_LIBS='$(call flow_setting,SLOW_LIB_FILES)' ANALOG_PORTS='$(call flow_setting,ANALOG_PORTS)' PLACED_ODB=$(RESULTS)/3_place.odb PLACED_SDC=$(RESULTS)/3_place.sdc \
	$(OPENROAD) -exit -no_init -no_splash tests/cases/flow_check_faults.tcl
test-flow-checks: place
	@mkdir -p $(WORK)/faults
	@FAULT=none $(FLOW_CHECK) > $(WORK)/faults/none.log 2>&1 || \
		{ echo "flow checks fail on the design as placed, see $(WORK)/faults/none.log"; exit 1; }
	@echo "flow checks pass the design as placed"
	@for fault in $(CHECK_FAULTS); do \
		if FAULT=$$fault $(FLOW_CHECK) > $(WORK)/faults/$$fault.log 2>&1; then \
			echo "flow checks passed the fault $$fault"; exit 1; \
		else \
			echo "flow checks stop on $$fault: $$(grep -m1 'ERROR' $(WORK)/faults/$$fault.log)"; \
		fi; \
	done

ci: check-floorplan test-check-floorplan test-flow-checks

# the placed design's floorplan and scan targets hold on the routed layout too
check-layout: finish
	$(OPENROAD) -python -exit -no_init -no_splash scripts/check_floorplan.py \
		$(RESULTS)/1_synth.odb $(RESULTS)/6_final.odb

# layout picture
picture: finish
	$(OPENROAD) -python -exit -no_init -no_splash flow/picture.py $(RESULTS)/6_final.odb $(REPORTS)/6_final.png

# the test command, which CI runs
# report of the SRAM clock gates on the ECO's layout with sign-off's parasitics, one corner a session: clock slew at the
# SRAM pins at TT, the gates' enable setup at SS and hold at FF
.PHONY: report-sram-gates
SRAM_GATE_REPORTS = build/reports/sram_gates
report-sram-gates:
	@mkdir -p $(SRAM_GATE_REPORTS)
	@for corner in tt ss ff; do \
		case $$corner in tt) libs='$(views_libs_tt)'; spef=TT;; ss) libs='$(views_libs_ss)'; spef=SS;; ff) libs='$(views_libs_ff)'; spef=FF;; esac; \
		ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(OWN_SPEF_DIR)/$$spef.spef CORNER=$$corner LIBS="$$libs" \
			$(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/sram_gate_timing.tcl > $(SRAM_GATE_REPORTS)/$$corner.log 2>&1 || \
			{ tail -5 $(SRAM_GATE_REPORTS)/$$corner.log; exit 1; }; \
		grep -c " under " $(SRAM_GATE_REPORTS)/$$corner.log | sed "s/^/$$corner: SRAM clock pins reported: /"; \
	done

.PHONY: test signoff
test:
	bash scripts/run_tests.sh

# the project's own checks of what the sign-off command does not measure
include signoff/checks.mk

# the whole flow to GDS and the timing ECO on it, then the sign-off command and the project's own checks
signoff: eco view-files
	signoff run signoff/anchovy_arc.toml -j $(NUM_CORES); verdict=$$?; \
	$(MAKE) -k --no-print-directory own-checks own-checks-faults check-abstract check-model-arcs; own=$$?; \
	[ $$verdict -eq 0 ] && [ $$own -eq 0 ]
include flow/eco.mk
include flow/views.mk
