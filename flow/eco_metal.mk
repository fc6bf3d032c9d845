# Metal-only ECO stage

ECO ?= trial
ECO_BASE_CHECK ?= yes
ECO_SLICE_BASE ?= $(SLICE_DIR)/final.odb
ECO_TOP_BASE ?= $(TOP_DIR)/final.odb
ECO_SLICE_DIR := $(SLICE_DIR)/eco/$(ECO)
ECO_TOP_DIR := $(TOP_DIR)/eco/$(ECO)

# Slice that the top's ECO reads, views and GDS: the base slice, or for a fix
# of both levels the slice's ECO result (ECO_SLICE=build/omu_slice/eco/NAME)
ECO_SLICE ?= $(SLICE_DIR)

.PHONY: eco-metal-slice eco-metal-top eco-metal-checks

eco-metal-slice: $(ECO_SLICE_DIR)/omu_slice_slow.lib
eco-metal-top: $(ECO_TOP_DIR)/omu_top_slow.lib

# Patch, routing, splice and result of one level
# usage: $(eval $(call eco_level,LEVEL,DIR,BASE DIR,BASE ODB,NETLIST,SDC,SETTINGS,DESIGN,SLICE LEF,SLICE GDS,SLICE TIMING VIEWS))
define eco_level
# Apply the patch to the base database, which must be the recorded base
# A base built from other files gets other generated net names, so a patch
# written for the recorded base could join the wrong nets. ECO_BASE_CHECK=no
# lets a scratch base through, for work that is not released.
$(2)/patched.stamp: $(4) $(basename $(4)).gds flow-stamp-force
	@test -f eco/$$(ECO)/$(8).tcl || { echo "eco: eco/$$(ECO)/$(8).tcl is missing"; exit 1; }
	@if [ "$$(ECO_BASE_CHECK)" != no ]; then \
	  grep "  $(basename $(4)).gds$$$$" eco/base.sha256 | sha256sum --check --strict || \
	  { echo "eco: $(basename $(4)).gds is not the recorded base of eco/base.sha256"; exit 1; }; \
	fi
	$$(call flow_stamp,flow/eco_metal.tcl $$(FLOW_COMMON) $(7) $(6) $(4) eco/$$(ECO)/$(8).tcl $(11))
$(2)/patched.odb: export ECO_BASE = $(4)
$(2)/patched.odb: export ECO_PATCH = eco/$$(ECO)/$(8).tcl
$(2)/patched.odb: $(2)/patched.stamp
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/eco_metal.tcl,patched,eco_patch)

# Route the touched nets with every other net held
$(2)/routed.stamp: $(2)/patched.odb flow-stamp-force
	$$(call flow_stamp,flow/eco_metal.tcl flow/route_checks.tcl $$(FLOW_COMMON) $(7) $(2)/patched.def $(2)/touched_nets.txt $(9))
$(2)/routed.def: export ECO_BASE = $(4)
$(2)/routed.def: $(2)/routed.stamp
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/eco_metal.tcl,routed,eco_route)

# Splice the new wiring into the patched DEF, write the result, show the held nets unchanged, then stream
$(2)/final.stamp: $(2)/routed.def flow-stamp-force
	$$(call flow_stamp,flow/eco_metal.tcl flow/eco_splice.py flow/stream_gds.py $$(FLOW_COMMON) $(7) $(6) $(2)/routed.def $(basename $(4)).def $(10))
$(2)/final.gds: export ECO_BASE = $(4)
$(2)/final.gds: $(2)/final.stamp
	@echo "eco: $(2) splice"
	@$$(PYTHON) flow/eco_splice.py splice --patched $(2)/patched.def --routed $(2)/routed.def \
	  --nets $(2)/touched_nets.txt --out $(2)/spliced.def > $(2)/logs/splice.log 2>&1 || \
	  { cat $(2)/logs/splice.log; echo "eco: splice failed"; exit 1; }
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/eco_metal.tcl,final,eco_final)
	@$$(PYTHON) flow/eco_splice.py compare --base $(basename $(4)).def --result $(2)/final.def \
	  --nets $(2)/touched_nets.txt --removed $(2)/removed_nets.txt --report $(2)/reports/eco_nets.rpt \
	  > $(2)/logs/compare.log 2>&1 || \
	  { tail -20 $(2)/logs/compare.log; echo "eco: held nets changed"; rm -f $(2)/final.odb; exit 1; }
	@tail -1 $(2)/logs/compare.log
	@echo "flow: $(2) stream"
	@$$(PYTHON) flow/stream_gds.py --platform $$(KIT_DIR) --def $(2)/final.def --top $(8) \
	  --lef $$(STREAM_LEFS) $(9) --gds $$(STREAM_GDS) $(if $(10),--block omu_slice=$(10)) --allow-empty '$$(STREAM_EMPTY)' \
	  --out $$@ > $(2)/logs/stream.log 2>&1 || \
	  { tail -5 $(2)/logs/stream.log; echo "flow: stream failed"; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/stream.log

# Hand-off views and parasitics of the result, one corner a session, as the base's
$(2)/views_final.stamp: $(2)/final.gds flow-stamp-force
	$$(call flow_stamp,flow/views.tcl $(7) $(6) $(2)/final.odb $(11))
$(2)/$(8)_slow.lib: $(2)/views_final.stamp
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/views.tcl,views_slow,views_slow)
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/views.tcl,views_typical,views_typical)
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/views.tcl,views_fast,views_fast)
	$$(call flow_run,$(1),$(2),$(5),$(6),flow/views.tcl,views_sdc,views_sdc)
	@echo "eco: $(2) done, rerouted nets in $(2)/reports/eco_nets.rpt"
endef

$(eval $(call eco_level,slice,$(ECO_SLICE_DIR),$(SLICE_DIR),$(ECO_SLICE_BASE),$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_SETTINGS),omu_slice,,,))
$(eval $(call eco_level,top,$(ECO_TOP_DIR),$(TOP_DIR),$(ECO_TOP_BASE),$(TOP_NETLIST),$(TOP_SDC),$(TOP_SETTINGS),omu_top,$(ECO_SLICE)/omu_slice.lef,$(ECO_SLICE)/final.gds,$(ECO_SLICE)/omu_slice_slow.lib $(ECO_SLICE)/omu_slice_fast.lib $(ECO_SLICE)/omu_slice_typical.lib))

# Give the top's ECO sessions the views of that slice
ECO_TOP_TARGETS := $(addprefix $(ECO_TOP_DIR)/,patched.odb routed.def final.gds omu_top_slow.lib)
$(ECO_TOP_TARGETS): SLICE_TOP_LEF = $(ECO_SLICE)/omu_slice.lef
$(ECO_TOP_TARGETS): SLICE_TOP_LIB = $(ECO_SLICE)/omu_slice_slow.lib
$(ECO_TOP_TARGETS): SLICE_TOP_FAST_LIB = $(ECO_SLICE)/omu_slice_fast.lib

# Clock split, flat timing and scan shift of an ECO's result
# A level that the ECO patches is judged on its result, the other on its base.
ECO_CHECK_SLICE_DIR ?= $(if $(wildcard eco/$(ECO)/omu_slice.tcl),$(ECO_SLICE_DIR),$(ECO_SLICE))
ECO_CHECK_TOP_DIR ?= $(if $(wildcard eco/$(ECO)/omu_top.tcl),$(ECO_TOP_DIR),$(TOP_DIR))
ECO_CHECKS_DIR ?= build/checks/eco_$(ECO)

eco-metal-checks:
	@echo "eco: flat checks of $(ECO_CHECK_SLICE_DIR) and $(ECO_CHECK_TOP_DIR)"
	@for file in $(ECO_CHECK_SLICE_DIR)/final.v $(ECO_CHECK_SLICE_DIR)/omu_slice_slow.spef \
	  $(ECO_CHECK_TOP_DIR)/final.v $(ECO_CHECK_TOP_DIR)/omu_top_slow.spef; do \
	  test -f $$file || { echo "eco: $$file is missing, build the ECO first"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory checks-flat-timing checks-flat-clock CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  CHECK_SLICE_NETLIST=$(ECO_CHECK_SLICE_DIR)/final.v 'CHECK_SLICE_SPEF=$(ECO_CHECK_SLICE_DIR)/omu_slice_$$(1).spef' \
	  CHECK_TOP_NETLIST=$(ECO_CHECK_TOP_DIR)/final.v 'CHECK_TOP_SPEF=$(ECO_CHECK_TOP_DIR)/omu_top_$$(1).spef'
	@echo "eco: scan shift through the chains of $(ECO_CHECK_SLICE_DIR) and $(ECO_CHECK_TOP_DIR)"
	@for level in slice top; do \
	  SCAN_SLICE_NETLIST=$(ECO_CHECK_SLICE_DIR)/final.v SCAN_SLICE_CHAINS=$(ECO_CHECK_SLICE_DIR)/reports/scan_chains.txt \
	  SCAN_TOP_NETLIST=$(ECO_CHECK_TOP_DIR)/final.v SCAN_TOP_CHAINS=$(ECO_CHECK_TOP_DIR)/reports/scan_chains.txt \
	  SCAN_WORK=$(ECO_CHECKS_DIR)/scan_shift_$$level scripts/scan_shift.sh $$level final || exit 1; \
	done
