# timing ECO on the routed base layout
# The ECO patches the base variant's final database, which the GDS and sign-off read, and
# keeps its results in a variant of its own. The flow's final report and GDS steps then run there.
ECO_RESULTS = $(WORK)/results/asap7/anchovy_arc/eco
ECO_STAMPS = $(WORK)/stamps/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
# The patch touches a few hundred nets, and the router's passes after the tenth changed nothing in eco-5a.
ECO_ROUTE_END_ITERATION = 15
eco_inputs = flow/eco.mk flow/eco.tcl flow/clock_slew.tcl flow/pin_access.tcl constraints/func.sdc
# Clock pins over this transition at TT on the base layout get a leaf of their own in the ECO (sign-off's limit is
# 60 ps; the margin covers the change in extraction once the split nets are routed again).
ECO_CLOCK_SLEW_PS = 57

$(ECO_STAMPS)/eco.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# clock pins over the margin at TT, which the ECO's session of slow and fast corners cannot read
$(ECO_STAMPS)/clock_slew.txt: $(WORK)/stamps/base/finish.done $(ECO_STAMPS)/eco.hash
	ODB=$(WORK)/results/asap7/anchovy_arc/base/6_final.odb SPEF=$(WORK)/results/asap7/anchovy_arc/base/6_final.spef \
		LIBS='$(views_libs_tt)' SDC=constraints/func.sdc LIMIT_PS=$(ECO_CLOCK_SLEW_PS) OUTPUT=$@.new \
		$(OPENROAD) -exit -no_init -no_splash -threads 4 flow/clock_slew.tcl > $(ECO_STAMPS)/clock_slew.log 2>&1 || \
		{ tail -20 $(ECO_STAMPS)/clock_slew.log; exit 1; }
	@grep "^clock slew at TT" $(ECO_STAMPS)/clock_slew.log
	mv $@.new $@

.PHONY: eco
eco: $(ECO_STAMPS)/eco.done
$(ECO_STAMPS)/eco.done: $(WORK)/stamps/base/finish.done $(ECO_STAMPS)/eco.hash $(ECO_STAMPS)/clock_slew.txt
	$(ECO_ORFS) clean_finish
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(WORK)/results/asap7/anchovy_arc/base/6_final.odb \
		ECO_SPEF=$(WORK)/results/asap7/anchovy_arc/base/6_final.spef \
		ECO_MARKERS=$(WORK)/reports/asap7/anchovy_arc/base/5_route_drc.rpt ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
		ECO_CLOCK_SLEW=$(ECO_STAMPS)/clock_slew.txt
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	touch $@
