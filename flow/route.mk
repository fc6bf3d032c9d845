# Clock tree, routing, fill and hand-off views

KIT_DIR := $(FLOW_HOME)/platforms/asap7
ROUTE_REPORT := flow/corner_report.tcl flow/route_checks.tcl

# Kit views for the GDS, technology LEF first
STREAM_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_32x46.lef
STREAM_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of the SRAMs, which stay black boxes in the GDS
STREAM_EMPTY := fakeram.*

.PHONY: cts-slice route-slice finish-slice views-final-slice
.PHONY: global-top route-top eco-top finish-top views-final-top eco-slice clock-inside-slice

cts-slice: $(SLICE_DIR)/5_cts.odb
route-slice: $(SLICE_DIR)/6_route.odb
eco-slice: $(SLICE_DIR)/6_2_eco.odb
finish-slice: $(SLICE_DIR)/final.gds
views-final-slice: $(SLICE_DIR)/omu_slice_slow.lib

global-top: $(TOP_DIR)/6_1_global.odb
route-top: $(TOP_DIR)/6_route.odb
eco-top: $(TOP_DIR)/6_2_eco.odb
finish-top: $(TOP_DIR)/final.gds
views-final-top: $(TOP_DIR)/omu_top_slow.lib

# Slice clock tree and repair at both corners
# The top's tree is built by its own script, in flow.mk.
$(SLICE_DIR)/5_cts.stamp: $(SLICE_DIR)/4_place.odb flow-stamp-force
	$(call flow_stamp,flow/cts.tcl $(ROUTE_REPORT) $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/4_place.odb)
$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5_cts.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/cts.tcl,5_cts,5_cts)

# Routing, fill and views of one level
# usage: $(eval $(call level_route,LEVEL,DIR,NETLIST,SDC,SETTINGS,DESIGN,SLICE LEF,SLICE GDS,SLICE TIMING VIEWS))
define level_route
# Global routing and repair, judged before any detailed routing
$(2)/6_1_global.stamp: $(2)/5_cts.odb flow-stamp-force
	$$(call flow_stamp,flow/route.tcl $$(ROUTE_REPORT) $$(FLOW_COMMON) $(5) $(4) $(2)/5_cts.odb $(9))
$(2)/6_1_global.odb: $(2)/6_1_global.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/route.tcl,6_1_global,6_1_global)

# Detailed routing and the antenna check
$(2)/6_route.stamp: $(2)/6_1_global.odb flow-stamp-force
	$$(call flow_stamp,flow/route.tcl $$(ROUTE_REPORT) $$(FLOW_COMMON) $(5) $(4) $(2)/6_1_global.odb $(9))
$(2)/6_route.odb: $(2)/6_route.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/route.tcl,6_route,6_route)

# Timing ECO on the routed database
$(2)/6_2_eco.stamp: $(2)/6_route.odb flow-stamp-force
	$$(call flow_stamp,flow/eco.tcl $$(ROUTE_REPORT) $$(FLOW_COMMON) $(5) $(4) $(2)/6_route.odb $(9))
$(2)/6_2_eco.odb: $(2)/6_2_eco.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/eco.tcl,6_2_eco,6_2_eco)

# Second round of slew buffering on the ECO's routed wires
$(2)/6_3_slew.stamp: $(2)/6_2_eco.odb flow-stamp-force
	$$(call flow_stamp,flow/eco.tcl $$(ROUTE_REPORT) $$(FLOW_COMMON) $(5) $(4) $(2)/6_2_eco.odb $(9))
$(2)/6_3_slew.odb: $(2)/6_3_slew.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/eco.tcl,6_3_slew,6_3_slew)

# Fill, the final database, DEF and netlist, then the GDS
$(2)/final.stamp: $(2)/6_3_slew.odb flow/stream_gds.py $(8) flow-stamp-force
	$$(call flow_stamp,flow/finish.tcl flow/spares.tcl flow/stream_gds.py $$(FLOW_COMMON) $(5) $(4) $(2)/6_3_slew.odb $(8))
$(2)/final.gds: $(2)/final.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/finish.tcl,final,final)
	@echo "flow: $(2) stream"
	@$$(PYTHON) flow/stream_gds.py --platform $$(KIT_DIR) --def $(2)/final.def --top $(6) \
	  --lef $$(STREAM_LEFS) $(7) --gds $$(STREAM_GDS) $(if $(8),--block omu_slice=$(8)) --allow-empty '$$(STREAM_EMPTY)' \
	  --out $$@ > $(2)/logs/stream.log 2>&1 || \
	  { tail -5 $(2)/logs/stream.log; echo "flow: stream failed"; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/stream.log

# Hand-off views, one corner a session, and the constraints as sign-off reads them
$(2)/views_final.stamp: $(2)/final.gds flow-stamp-force
	$$(call flow_stamp,flow/views.tcl $(5) $(4) $(2)/final.odb $(9))
$(2)/$(6)_slow.lib: $(2)/views_final.stamp
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/views.tcl,views_slow,views_slow)
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/views.tcl,views_typical,views_typical)
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/views.tcl,views_fast,views_fast)
	$$(call flow_run,$(1),$(2),$(3),$(4),flow/views.tcl,views_sdc,views_sdc)
endef

# Mean clock arrival at the slice's registers, written with its views
SLICE_CLOCK_FILES := $(SLICE_DIR)/omu_slice_slow_clock.txt $(SLICE_DIR)/omu_slice_fast_clock.txt
$(SLICE_CLOCK_FILES): $(SLICE_DIR)/omu_slice_slow.lib
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }

# Clock latency inside the routed slice, as the flat clock check counts it
clock-inside-slice: $(SLICE_DIR)/omu_slice_slow.lib
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/slice_clock.tcl,slice_clock,slice_clock)
	@grep -E '^slice_clock: (inside|[0-9]+ sinks)' $(SLICE_DIR)/reports/slice_clock.rpt

$(eval $(call level_route,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_SETTINGS),omu_slice,,))
$(eval $(call level_route,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(TOP_SETTINGS),omu_top,$(SLICE_DIR)/omu_slice.lef,$(SLICE_DIR)/final.gds,$(SLICE_TOP_LIB) $(SLICE_TOP_FAST_LIB) $(SLICE_DIR)/omu_slice_typical.lib $(SLICE_CLOCK_FILES)))
