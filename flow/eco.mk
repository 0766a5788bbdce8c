# timing ECO on the routed base layout
# The ECO patches the base variant's final database, which the GDS and sign-off read, and
# keeps its results in a variant of its own. The flow's final report and GDS steps then run there.
ECO_RESULTS = $(WORK)/results/asap7/anchovy_arc/eco
ECO_STAMPS = $(WORK)/stamps/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
# The patch touches a few hundred nets, and the router's passes after the tenth changed nothing in eco-5a.
ECO_ROUTE_END_ITERATION = 15
eco_inputs = flow/eco.mk flow/eco.tcl

$(ECO_STAMPS)/eco.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco
eco: $(ECO_STAMPS)/eco.done
$(ECO_STAMPS)/eco.done: $(WORK)/stamps/base/finish.done $(ECO_STAMPS)/eco.hash
	$(ECO_ORFS) clean_finish
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(WORK)/results/asap7/anchovy_arc/base/6_final.odb \
		ECO_SPEF=$(WORK)/results/asap7/anchovy_arc/base/6_final.spef \
		ECO_MARKERS=$(WORK)/reports/asap7/anchovy_arc/base/5_route_drc.rpt ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	touch $@
