# Place-and-route flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

SLICE_DIR := build/omu_slice
TOP_DIR := build/omu_top
SLICE_NETLIST ?= $(SLICE_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
SLICE_SDC ?= constraints/omu_slice.func.sdc
TOP_SDC ?= constraints/omu_top.func.sdc

FLOW_COMMON := flow/common.tcl
SLICE_SETTINGS := flow/slice/settings.tcl
TOP_SETTINGS := flow/top/settings.tcl
TOP_PLACE_SCRIPTS := $(TOP_SETTINGS) flow/top/stations.tcl
TOP_CLOCK_SCRIPTS := $(TOP_SETTINGS) flow/top/clock_tree.tcl

# Slice views that the top is built on
# The routed slice's views are the default. CI places the top on the views of
# the slice's trial tree, which need no routing of the slice.
SLICE_VIEWS ?= final
ifeq ($(SLICE_VIEWS),trial)
SLICE_TOP_LEF := $(SLICE_DIR)/omu_slice_trial.lef
SLICE_TOP_LIB := $(SLICE_DIR)/omu_slice_trial.lib
SLICE_TOP_FAST_LIB := $(SLICE_DIR)/omu_slice_trial_fast.lib
else
SLICE_TOP_LEF := $(SLICE_DIR)/omu_slice.lef
SLICE_TOP_LIB := $(SLICE_DIR)/omu_slice_slow.lib
SLICE_TOP_FAST_LIB := $(SLICE_DIR)/omu_slice_fast.lib
endif

.PHONY: floorplan-slice place-slice cts-trial-slice views-slice floorplan-check-slice
.PHONY: floorplan-top place-top cts-top floorplan-check-top
.PHONY: picture-slice picture-top flow-stamp-force

floorplan-slice: $(SLICE_DIR)/3_scan.odb
place-slice: $(SLICE_DIR)/4_place.odb
cts-trial-slice: $(SLICE_DIR)/5_cts_trial.odb
views-slice: $(SLICE_DIR)/omu_slice_trial.lef

floorplan-top: $(TOP_DIR)/3_scan.odb
place-top: $(TOP_DIR)/4_place.odb
cts-top: $(TOP_DIR)/5_cts.odb

floorplan-check-slice: $(SLICE_DIR)/4_place.odb
	$(PYTHON) scripts/floorplan_check.py slice $(SLICE_DIR)/4_place.def $(SLICE_SETTINGS)

floorplan-check-top: $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/floorplan_check.py top $(TOP_DIR)/4_place.def $(TOP_SETTINGS) --lef $(SLICE_TOP_LEF)

# Draw the routed layout of each level, off screen, and its spare modules
# The pictures are copied to doc/layout.png and doc/layout_slice.png, which the README shows,
# and the spare modules are marked on doc/layout_spares.png and doc/layout_slice_spares.png.
picture-slice: $(SLICE_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SLICE_DIR) FLOW_PICTURE_STAGE=final FLOW_PICTURE_RESOLUTION=0.15 \
	  $(OPENROAD) -threads 4 -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1
	cp $(SLICE_DIR)/final.png doc/layout_slice.png
	@echo "picture: $(SLICE_DIR)/final.png, copied to doc/layout_slice.png"
	$(PYTHON_EXE) flow/spare_picture.py --gds $(SLICE_DIR)/final.gds --modules $(SLICE_DIR)/reports/spares_modules.txt \
	  --out doc/layout_slice_spares.png

picture-top: $(TOP_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(TOP_DIR) FLOW_PICTURE_STAGE=final FLOW_PICTURE_RESOLUTION=0.6 \
	  FLOW_SLICE_LEF=$(SLICE_TOP_LEF) $(OPENROAD) -threads 4 -no_splash -exit flow/picture.tcl \
	  > $(TOP_DIR)/logs/picture.log 2>&1
	cp $(TOP_DIR)/final.png doc/layout.png
	@echo "picture: $(TOP_DIR)/final.png, copied to doc/layout.png"
	$(PYTHON_EXE) flow/spare_picture.py --gds $(TOP_DIR)/final.gds --modules $(TOP_DIR)/reports/spares_modules.txt \
	  --out doc/layout_spares.png

# Content stamps: a stage's .stamp changes only when the content of its inputs does
# Write the stamp of a stage from the sums of its inputs
define flow_stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run one stage script, keep its log and time, and drop its outputs if it fails
# scan_en is left free, so that its buffer tree is built and shift paths are timed
# usage: $(call flow_run,LEVEL,DIR,NETLIST,SDC,SCRIPT,STAGE)
define flow_run
	@test -n "$(strip $(PNR))" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }
	@echo "flow: $(2) $(6)"
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_RESULTS=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) \
	FLOW_STAGE=$(7) FLOW_SLICE_LEF=$(SLICE_TOP_LEF) FLOW_SLICE_LIB=$(SLICE_TOP_LIB) \
	FLOW_SLICE_FAST_LIB=$(SLICE_TOP_FAST_LIB) \
	SDC_SCAN_ENABLE_FREE=1 $(PNR) $(PNR_OPTIONS) $(5) > $(2)/logs/$(6).log 2>&1 || \
	{ echo "flow: $(6) failed, see $(2)/logs/$(6).log"; rm -f $(2)/$(6).odb $(2)/$(6).def; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(6) $$seconds s" >> $(2)/logs/times.txt; \
	echo "flow: $(6) done in $$seconds s"
endef

# Slice stages
$(SLICE_DIR)/1_floorplan.stamp: flow-stamp-force
	$(call flow_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_NETLIST) $(SLICE_SDC))
$(SLICE_DIR)/1_floorplan.odb: $(SLICE_DIR)/1_floorplan.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/floorplan.tcl,1_floorplan,floorplan)

$(SLICE_DIR)/2_pdn.stamp: $(SLICE_DIR)/1_floorplan.odb flow-stamp-force
	$(call flow_stamp,flow/pdn.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/1_floorplan.odb)
$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/2_pdn.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/pdn.tcl,2_pdn,pdn)

$(SLICE_DIR)/3_scan.stamp: $(SLICE_DIR)/2_pdn.odb flow-stamp-force
	$(call flow_stamp,flow/scan.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/2_pdn.odb)
$(SLICE_DIR)/3_scan.odb: $(SLICE_DIR)/3_scan.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/scan.tcl,3_scan,scan)

$(SLICE_DIR)/4_place.stamp: $(SLICE_DIR)/3_scan.odb flow-stamp-force
	$(call flow_stamp,flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/3_scan.odb)
$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_place.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/place.tcl,4_place,place)

$(SLICE_DIR)/5_cts_trial.stamp: $(SLICE_DIR)/4_place.odb flow-stamp-force
	$(call flow_stamp,flow/cts_trial.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/4_place.odb)
$(SLICE_DIR)/5_cts_trial.odb: $(SLICE_DIR)/5_cts_trial.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/cts_trial.tcl,5_cts_trial,cts_trial)

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/5_cts_trial.odb flow-stamp-force
	$(call flow_stamp,flow/write_views.tcl $(FLOW_COMMON) $(SLICE_SETTINGS) $(SLICE_SDC) $(SLICE_DIR)/5_cts_trial.odb)
# Write the slow views and then the fast timing view, one corner a session
$(SLICE_DIR)/omu_slice_trial.lef: $(SLICE_DIR)/views.stamp
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/write_views.tcl,views,views)
	$(call flow_run,slice,$(SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC),flow/write_views.tcl,views_fast,views_fast)

# Top stages, on the slice's abstract
$(TOP_DIR)/1_floorplan.stamp: $(SLICE_TOP_LEF) $(SLICE_TOP_LIB) flow-stamp-force
	$(call flow_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_NETLIST) $(TOP_SDC) $(SLICE_TOP_LEF) $(SLICE_TOP_LIB) $(SLICE_TOP_FAST_LIB))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.stamp
	$(call flow_run,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),flow/floorplan.tcl,1_floorplan,floorplan)

$(TOP_DIR)/2_pdn.stamp: $(TOP_DIR)/1_floorplan.odb flow-stamp-force
	$(call flow_stamp,flow/pdn.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_DIR)/1_floorplan.odb)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.stamp
	$(call flow_run,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),flow/pdn.tcl,2_pdn,pdn)

$(TOP_DIR)/3_scan.stamp: $(TOP_DIR)/2_pdn.odb flow-stamp-force
	$(call flow_stamp,flow/scan.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_DIR)/2_pdn.odb)
$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.stamp
	$(call flow_run,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),flow/scan.tcl,3_scan,scan)

$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/3_scan.odb flow-stamp-force
	$(call flow_stamp,flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) $(TOP_PLACE_SCRIPTS) $(TOP_SDC) $(TOP_DIR)/3_scan.odb $(SLICE_TOP_LIB) $(SLICE_TOP_FAST_LIB))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp
	$(call flow_run,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),flow/place.tcl,4_place,place)

$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_place.odb flow-stamp-force
	$(call flow_stamp,$(FLOW_COMMON) $(TOP_CLOCK_SCRIPTS) $(TOP_SDC) $(TOP_DIR)/4_place.odb $(SLICE_TOP_LIB) $(SLICE_TOP_FAST_LIB))
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp
	$(call flow_run,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),flow/top/clock_tree.tcl,5_cts,cts)

flow-stamp-force:

# Clock tree, routing and hand-off of the slice
-include flow/route.mk

# Views written together with another
$(SLICE_DIR)/omu_slice_trial.lib $(SLICE_DIR)/omu_slice_trial_fast.lib: $(SLICE_DIR)/omu_slice_trial.lef ;
$(SLICE_DIR)/omu_slice.lef $(SLICE_DIR)/omu_slice_typical.lib $(SLICE_DIR)/omu_slice_fast.lib: $(SLICE_DIR)/omu_slice_slow.lib ;
