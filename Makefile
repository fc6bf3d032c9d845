# Aquamarine-OMU build

include tools/tools.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_RUN := $(SIGNOFF) run -j $(TOOL_THREADS)
SHELL := /bin/bash

.DEFAULT_GOAL := all
.PHONY: all help synth-slice synth-top model bench equiv equiv-slice equiv-slice-synth equiv-top-synth
.PHONY: lock design-slice design-top mutants-slice mutants-top early early-slice early-top
.PHONY: scan-shift-slice scan-shift-top scan-shift-slice-placed scan-shift-top-placed reset-xprop ci signoff signoff-slice signoff-top
.PHONY: content-stamp-force tools-check

# RTL file lists, from the design descriptions
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))' $(1))
SLICE_RTL := $(call design_files,designs/omu_slice.json)
TOP_RTL := $(call design_files,designs/omu_top.json)

# synthesis outputs, also read by the flow
SLICE_SYNTH_DIR := build/omu_slice/synth
TOP_SYNTH_DIR := build/omu_top/synth
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/omu_slice.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/omu_top.v
SLICE_SDC := constraints/omu_slice.func.sdc
TOP_SDC := constraints/omu_top.func.sdc

# Content stamps: a stage runs again when the content of its inputs changes, whatever their dates.
# Each output keeps the sums of its inputs beside it as OUTPUT.sha256, and that file is rewritten
# only when a sum differs.
# usage: $(call content_stamp,INPUT FILES,VERSION COMMAND)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(2); } > $@.new || { rm -f $@.new; echo "stamp: cannot read the inputs of $(@F)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

# both levels to GDS with their hand-off views and the layout picture
all: views-final-slice views-final-top picture-top

help:
	@echo "targets: all synth-slice synth-top model bench place-slice place-top route-slice route-top equiv early"
	@echo "         mutants-slice mutants-top scan-shift-slice scan-shift-top scan-shift-slice-placed"
	@echo "         scan-shift-top-placed reset-xprop unit-slice unit-top checks ci signoff base-check base-record"
	@echo "         eco-metal-slice eco-metal-top eco-metal-checks (ECO=NAME, a patch in eco/NAME/)"
	@echo "         handover-rate"

# check that every tool is installed
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) verilator sha256sum $(PYTHON); do \
	  if command -v $$command > /dev/null; then echo "tools: $$command found"; \
	  else echo "tools: $$command missing"; exit 1; fi; \
	done

# slice synthesis
SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SLICE_SCRIPT) tools/synth_common.tcl tools/tools.mk

$(SLICE_NETLIST).sha256: content-stamp-force
	$(call content_stamp,$(SLICE_SYNTH_INPUTS),$(SYNTH) --version)

$(SLICE_NETLIST): $(SLICE_NETLIST).sha256
	@echo "synth: omu_slice with $(SYNTH_THREADS) threads"
	@rm -f $@
	@$(SYNTH_ENV) $(SYNTH) $(SYNTH_SLICE_SCRIPT) $(SLICE_SYNTH_DIR) $(SLICE_SDC) $(SLICE_RTL) \
	  > $(SLICE_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SLICE_SYNTH_DIR)/synth.log; echo "synth: omu_slice failed"; rm -f $@; exit 1; }
	@cat $(SLICE_SYNTH_DIR)/summary.txt

synth-slice: $(SLICE_NETLIST)
	@scripts/check_synth.sh $(SLICE_NETLIST)

# top synthesis, with the slice as a black box
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(SYNTH_TOP_SCRIPT) tools/synth_common.tcl tools/tools.mk

$(TOP_NETLIST).sha256: content-stamp-force
	$(call content_stamp,$(TOP_SYNTH_INPUTS),$(SYNTH) --version)

$(TOP_NETLIST): $(TOP_NETLIST).sha256
	@echo "synth: omu_top with $(SYNTH_THREADS) threads"
	@rm -f $@
	@$(SYNTH_ENV) $(SYNTH) $(SYNTH_TOP_SCRIPT) $(TOP_SYNTH_DIR) $(TOP_SDC) $(TOP_RTL) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(TOP_SYNTH_DIR)/synth.log; echo "synth: omu_top failed"; rm -f $@; exit 1; }
	@cat $(TOP_SYNTH_DIR)/summary.txt

synth-top: $(TOP_NETLIST)
	@scripts/check_synth.sh $(TOP_NETLIST)

# protocol models, outside CI
-include murphi/model.mk

# testbench runs on the RTL
bench:
	scripts/run_bench.sh

# Rate of the one-at-a-time hand-over against merged updates, outside the listed runs
.PHONY: handover-rate
handover-rate:
	scripts/handover_rate.sh

# floorplan, scan, placement and later stages
-include flow/flow.mk

# project checks of the targets that sign-off does not measure
-include flow/checks.mk

# Base of the metal-only fixes
# A fix starts from the base database of release 1.3, which make rebuilds
# bit for bit; eco/base.sha256 holds its GDS checksums (r32), as make
# base-record writes them from a signed-off build.
.PHONY: base-check base-record
base-check: build/omu_slice/final.gds build/omu_top/final.gds
	@sha256sum --check eco/base.sha256 && echo "base-check: both levels equal the recorded base" || \
	  { echo "base-check: the build differs from the recorded base"; exit 1; }

base-record: build/omu_slice/final.gds build/omu_top/final.gds
	sha256sum build/omu_slice/final.gds build/omu_top/final.gds > eco/base.sha256

# hand-off views for chip integration
-include flow/handoff.mk

# metal-only ECOs on a base database
-include flow/eco_metal.mk

# Start the flow from the netlists above
build/omu_slice/1_floorplan.stamp: $(SLICE_NETLIST)
build/omu_top/1_floorplan.stamp: $(TOP_NETLIST)

# equivalence of the netlists with the RTL
SLICE_PLACED_DB := build/omu_slice/4_place.odb
SLICE_SCAN_NETLIST := build/omu_slice/equiv/omu_slice.scan.v
SLICE_EQUIV_DIR := build/omu_slice/equiv

$(SLICE_SCAN_NETLIST).sha256: $(SLICE_PLACED_DB) content-stamp-force
	$(call content_stamp,$(SLICE_PLACED_DB) tools/write_netlist.tcl,$(PNR) -version)

$(SLICE_SCAN_NETLIST): $(SLICE_SCAN_NETLIST).sha256
	@echo "equiv: netlist of $(SLICE_PLACED_DB)"
	@NETLIST_DB=$(SLICE_PLACED_DB) NETLIST_OUT=$@ NETLIST_LIBS="$(SLOW_LIBS)" \
	  $(PNR) $(PNR_OPTIONS) tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -20 $(@D)/write_netlist.log; echo "equiv: netlist not written"; rm -f $@; exit 1; }

equiv-slice: $(SLICE_SCAN_NETLIST) $(SLICE_NETLIST)
	@$(EQUIV_ENV) $(EQUIV_SCRIPT) scan omu_slice $(SLICE_SCAN_NETLIST) $(SLICE_SYNTH_DIR)/stages \
	  $(SLICE_EQUIV_DIR)/scan $(SLICE_RTL)

equiv-slice-synth: $(SLICE_NETLIST)
	@$(EQUIV_ENV) $(EQUIV_SCRIPT) synth omu_slice $(SLICE_NETLIST) $(SLICE_SYNTH_DIR)/stages \
	  $(SLICE_EQUIV_DIR)/synth $(SLICE_RTL)

# Prove the top's synthesized netlist, with the slices as black boxes
TOP_EQUIV_DIR := build/omu_top/equiv

equiv-top-synth: $(TOP_NETLIST)
	@$(EQUIV_ENV) EQUIV_BLACKBOXES=omu_slice $(EQUIV_SCRIPT) synth omu_top $(TOP_NETLIST) $(TOP_SYNTH_DIR)/stages \
	  $(TOP_EQUIV_DIR)/synth $(TOP_RTL)

equiv: equiv-slice equiv-top-synth

# netlist of the placed top, with the top's own scan segment stitched
TOP_PLACED_DB := build/omu_top/4_place.odb
TOP_SCAN_NETLIST := $(TOP_EQUIV_DIR)/omu_top.scan.v

$(TOP_SCAN_NETLIST).sha256: $(TOP_PLACED_DB) content-stamp-force
	$(call content_stamp,$(TOP_PLACED_DB) tools/write_netlist.tcl,$(PNR) -version)

$(TOP_SCAN_NETLIST): $(TOP_SCAN_NETLIST).sha256
	@echo "scan: netlist of $(TOP_PLACED_DB)"
	@NETLIST_DB=$(TOP_PLACED_DB) NETLIST_OUT=$@ NETLIST_LIBS="$(SLOW_LIBS)" \
	  $(PNR) $(PNR_OPTIONS) tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	  { tail -20 $(@D)/write_netlist.log; echo "scan: netlist not written"; rm -f $@; exit 1; }

# Shift through every scan chain of the routed netlists
scan-shift-slice: $(SLICE_DIR)/final.gds
	@scripts/scan_shift.sh slice final

scan-shift-top: $(SLICE_DIR)/final.gds $(TOP_DIR)/final.gds
	@scripts/scan_shift.sh top final

# Shift through the placed netlists, which CI has without a layout
scan-shift-slice-placed: $(SLICE_SCAN_NETLIST)
	@scripts/scan_shift.sh slice placed

scan-shift-top-placed: $(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@scripts/scan_shift.sh top placed

# check the control outputs after reset, in four states
reset-xprop:
	@scripts/reset_xprop.sh

# sign-off configuration checks
lock:
	$(SIGNOFF) lock

design-slice:
	$(SIGNOFF_RUN) signoff/omu_slice.toml --only lock,design,bench --out build/signoff/ci_slice

design-top:
	$(SIGNOFF_RUN) signoff/omu_top.toml --only lock,design,bench --out build/signoff/ci_top

# coverage and mutants of the bench, at each level
mutants-slice:
	$(SIGNOFF_RUN) signoff/omu_slice.toml --only coverage,mutants --out build/signoff/ci_mutants_slice

mutants-top:
	$(SIGNOFF_RUN) signoff/omu_top.toml --only coverage,mutants --out build/signoff/ci_mutants_top

# constraints before routing, on the placed DEF of each level
early-slice: place-slice
	$(SIGNOFF_RUN) signoff/omu_slice.toml --early build/omu_slice/4_place.def --out build/signoff/early_slice

early-top: place-top
	$(SIGNOFF_RUN) signoff/omu_top.toml --early build/omu_top/4_place.def --out build/signoff/early_top

early: early-slice early-top

# unit benches of the slice (lanes driven straight into one slice) and of the top's traversers and paths
.PHONY: unit-slice unit-top
unit-slice:
	scripts/run_slice_unit.sh

unit-top:
	scripts/run_top_unit.sh

# continuous integration: every step runs, and the last line counts them
CI_STEPS := tools-check lock design-slice design-top unit-slice unit-top mutants-slice mutants-top reset-xprop \
  synth-slice synth-top equiv-top-synth place-slice equiv-slice scan-shift-slice-placed early-slice \
  floorplan-check-slice place-top floorplan-check-top scan-shift-top-placed early-top

ci:
	@passed=0; failed=0; failed_steps=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started $$(date -u +%H:%M:%S)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; \
	    echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ -n "$$failed_steps" ]; then echo "ci: failed:$$failed_steps"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off of every level and the project's own checks, outside CI
# The slice runs first, since the top's run reads the slice's verdict and
# its power. SIGNOFF_OPTIONS=--record writes the figures of a run after a
# change that moves them into runs/signoff.csv.
SIGNOFF_OPTIONS ?=
signoff-slice: views-final-slice
	$(SIGNOFF_RUN) $(SIGNOFF_OPTIONS) signoff/omu_slice.toml

signoff-top: views-final-top signoff-slice
	$(TOP_FEED_POINTS) --check
	$(SIGNOFF_RUN) $(SIGNOFF_OPTIONS) signoff/omu_top.toml

# Supply feed points of the top's sign-off, under the bump rows of its grid
# The top's sign-off first checks that they match the routed top, since they
# move with the outline; make bump-sources writes them again.
TOP_FEED_POINTS = $(PYTHON) scripts/bump_sources.py build/omu_top/final.def signoff/omu_top.toml --settings flow/top/settings.tcl
.PHONY: bump-sources
bump-sources: finish-top
	$(TOP_FEED_POINTS)

signoff: signoff-slice signoff-top scan-shift-slice scan-shift-top reset-xprop checks-selftest checks

content-stamp-force:
