# Hand-off views for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SELFTEST := build/handoff_selftest
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_KIT_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3

# Levels: design name, flow level and build folder
HANDOFF_LEVELS := omu_slice omu_top
handoff_level_omu_slice := slice
handoff_level_omu_top := top
handoff_build_omu_slice := $(SLICE_DIR)
handoff_build_omu_top := $(TOP_DIR)

# Sign-off reports that the manifest names, where a run has left them
HANDOFF_SIGNOFF_DIR ?= build/signoff

.PHONY: handoff handoff-views handoff-readback handoff-manifest handoff-selftest

handoff: handoff-manifest

# Run one session of the flow's view script on a copy of a level's final database
# Each session loads one corner, and the Liberty sessions read an SDC without its
# set_driving_cell lines, so no arc carries the delay of a port driver.
# usage: $(call handoff_view,DESIGN,STAGE,SDC,FOLDER)
define handoff_view
	@echo "handoff: $(1) $(2) from $(notdir $(3))"
	@mkdir -p $(4) $(HANDOFF_WORK)/logs
	@ln -sfn $(abspath $(handoff_build_$(1)))/final.odb $(4)/final.odb
	@FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(handoff_level_$(1)) FLOW_RESULTS=$(4) FLOW_SDC=$(3) \
	  FLOW_STAGE=$(2) FLOW_SLICE_LIB=$(HANDOFF_WORK)/omu_slice/views/omu_slice_slow.lib \
	  SDC_SCAN_ENABLE_FREE=1 $(PNR) $(PNR_OPTIONS) flow/views.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_$(notdir $(4)).log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/logs/$(1)_$(2)_$(notdir $(4)).log; echo "handoff: FAIL, $(1) $(2)"; exit 1; }
endef

# Write and gather the views of one level
# usage: $(call handoff_level,DESIGN)
define handoff_level
	@mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_DIR)/$(1)
	@grep -v set_driving_cell constraints/$(1).func.sdc > $(HANDOFF_WORK)/$(1)/$(1).func.no_drivers.sdc
	$(call handoff_view,$(1),views_slow,$(HANDOFF_WORK)/$(1)/$(1).func.no_drivers.sdc,$(HANDOFF_WORK)/$(1)/views)
	$(call handoff_view,$(1),views_typical,$(HANDOFF_WORK)/$(1)/$(1).func.no_drivers.sdc,$(HANDOFF_WORK)/$(1)/views)
	$(call handoff_view,$(1),views_fast,$(HANDOFF_WORK)/$(1)/$(1).func.no_drivers.sdc,$(HANDOFF_WORK)/$(1)/views)
	$(call handoff_view,$(1),views_sdc,constraints/$(1).func.sdc,$(HANDOFF_WORK)/$(1)/sdc_func)
	$(call handoff_view,$(1),views_sdc,constraints/$(1).shift.sdc,$(HANDOFF_WORK)/$(1)/sdc_shift)
	@cp $(handoff_build_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(handoff_build_$(1))/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@cp $(HANDOFF_WORK)/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_WORK)/$(1)/views/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib && \
	  cp $(HANDOFF_WORK)/$(1)/views/$(1)_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  cp $(HANDOFF_WORK)/$(1)/sdc_$$mode/$(1).sdc $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc || exit 1; \
	done
	@echo "handoff: $(1) views in $(HANDOFF_DIR)/$(1)"
endef

# Build both levels through the flow, then write their views afresh
# The slice goes first, since the top's timing views read the slice's.
handoff-views: views-final-slice views-final-top
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call handoff_level,omu_slice)
	$(call handoff_level,omu_top)

# Read one level's views back in the router and its GDS in KLayout
# usage: $(call handoff_read,DESIGN,VIEW FOLDER,CORNER,MODE,LOG)
define handoff_read
HANDOFF_PLATFORM=$(HANDOFF_KIT_DIR) HANDOFF_DESIGN=$(1) HANDOFF_VIEWS=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) \
  HANDOFF_SLICE_VIEWS=$(HANDOFF_DIR)/omu_slice $(PNR) $(PNR_OPTIONS) scripts/handoff_readback.tcl > $(5) 2>&1; \
  status=$$?; grep -E '^handoff_readback: (FAIL|PASS)' $(5) || echo "handoff_readback: FAIL, no verdict in $(5)"; \
  test $$status -eq 0 && grep -q '^handoff_readback: PASS' $(5)
endef

# usage: $(call handoff_read_gds,DESIGN,VIEW FOLDER,LOG)
# The top's GDS must hold eight slices, and only the SRAMs, which the kit
# draws no layout of, may be empty.
define handoff_read_gds
blocks=$$(test $(1) = omu_top && echo "--blocks omu_slice=8"); \
  $(PYTHON_EXE) scripts/handoff_gds.py --gds $(2)/$(1).gds --lef $(2)/$(1).lef --top $(1) $$blocks \
  --allow-empty 'fakeram_*' > $(3) 2>&1; \
  status=$$?; grep -E '^handoff_gds: (FAIL|PASS)' $(3) || echo "handoff_gds: FAIL, no verdict in $(3)"; \
  test $$status -eq 0 && grep -q '^handoff_gds: PASS' $(3)
endef

# Every view is read once: the LEF, netlist and Liberty of each corner with the
# func SDC and that corner's SPEF, the shift SDC in a session of its own
handoff-readback: handoff-views
	@mkdir -p $(HANDOFF_WORK)/readback
	@failed=0; \
	for design in $(HANDOFF_LEVELS); do \
	  for session in func-slow func-typical func-fast shift-slow; do \
	    mode=$${session%-*}; corner=$${session#*-}; \
	    echo "handoff: reading back $$design, $$mode mode, $$corner corner"; \
	    log=$(HANDOFF_WORK)/readback/$${design}_$${mode}_$$corner.log; \
	    { $(call handoff_read,$$design,$(HANDOFF_DIR)/$$design,$$corner,$$mode,$$log); } || failed=$$((failed + 1)); \
	  done; \
	done; \
	for design in $(HANDOFF_LEVELS); do \
	  echo "handoff: reading back $$design.gds"; \
	  log=$(HANDOFF_WORK)/readback/$${design}_gds.log; \
	  { $(call handoff_read_gds,$$design,$(HANDOFF_DIR)/$$design,$$log); } || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff: FAIL, $$failed read-back sessions failed, logs in $(HANDOFF_WORK)/readback"; exit 1; fi; \
	echo "handoff: every view read back"

# List every file with its size and sum, the commit and the sign-off runs
handoff-manifest: handoff-readback
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  --readback $(HANDOFF_WORK)/readback --out $(HANDOFF_DIR)/MANIFEST.json

# Bad inputs: each read-back must fail on a truncated or missing view
# The cases copy the good views of the slice into a scratch folder and spoil one file.
HANDOFF_SELFTEST_CASES := liberty-truncated lef-truncated spef-truncated sdc-missing gds-truncated

handoff-selftest:
	@test -f $(HANDOFF_DIR)/omu_slice/omu_slice.gds || { echo "handoff-selftest: FAIL, run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST); \
	passed=0; failed=0; \
	for case in $(HANDOFF_SELFTEST_CASES); do \
	  views=$(HANDOFF_SELFTEST)/$$case; mkdir -p $$views; \
	  for file in $(HANDOFF_DIR)/omu_slice/*; do ln -s $(abspath $(HANDOFF_DIR))/omu_slice/$$(basename $$file) $$views/; done; \
	  case $$case in \
	    liberty-truncated) spoiled=omu_slice_slow.lib;; \
	    lef-truncated) spoiled=omu_slice.lef;; \
	    spef-truncated) spoiled=omu_slice_slow.spef;; \
	    sdc-missing) spoiled=omu_slice.func.sdc;; \
	    gds-truncated) spoiled=omu_slice.gds;; \
	  esac; \
	  rm $$views/$$spoiled; \
	  if [ $$case != sdc-missing ]; then \
	    size=$$(stat -c %s $(HANDOFF_DIR)/omu_slice/$$spoiled); \
	    head -c $$((size / 2)) $(HANDOFF_DIR)/omu_slice/$$spoiled > $$views/$$spoiled; \
	  fi; \
	  echo "handoff-selftest: $$case, $$spoiled spoiled"; \
	  log=$(HANDOFF_SELFTEST)/$$case.log; \
	  if [ $$case = gds-truncated ]; then \
	    { $(call handoff_read_gds,omu_slice,$$views,$$log); } > $$log.verdict; status=$$?; \
	  else \
	    { $(call handoff_read,omu_slice,$$views,slow,func,$$log); } > $$log.verdict; status=$$?; \
	  fi; \
	  sed 's/^/  /' $$log.verdict; \
	  if [ $$status -ne 0 ] && grep -q ': FAIL' $$log.verdict; then \
	    passed=$$((passed + 1)); echo "handoff-selftest: $$case failed as it must"; \
	  else \
	    failed=$$((failed + 1)); echo "handoff-selftest: $$case FAILED, the read-back passed a bad input"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Measured figures of the integration notes, the bus plan and the budgets
# Name the runs that made the inputs, for example
# make doc-figures FIGURES_CHECKS_RUN=r11 FIGURES_SIGNOFF_RUN=r11 FIGURES_LAYOUT_RUN="r11 (layout of abc1234)"
# FIGURES_SIGNOFF_RUN=none writes the drop include without sign-off figures,
# where no whole sign-off run of the layout is at hand.
.PHONY: doc-figures doc-outline

doc-figures: doc-outline
	@test -n "$(FIGURES_CHECKS_RUN)" -a -n "$(FIGURES_SIGNOFF_RUN)" -a -n "$(FIGURES_LAYOUT_RUN)" || \
	  { echo "doc-figures: FAIL, set FIGURES_CHECKS_RUN, FIGURES_SIGNOFF_RUN and FIGURES_LAYOUT_RUN"; exit 1; }
	$(PYTHON) scripts/station_figures.py --run "$(FIGURES_LAYOUT_RUN)" --out-dir doc/generated
	$(PYTHON) scripts/integration_figures.py --checks-run "$(FIGURES_CHECKS_RUN)" --out-dir doc/generated \
	  $(if $(filter none,$(FIGURES_SIGNOFF_RUN)),--no-signoff,--signoff-run "$(FIGURES_SIGNOFF_RUN)")

# Outline tables of the plan and the integration notes, from the settings alone
doc-outline:
	$(PYTHON) scripts/outline_figures.py --out-dir doc/generated
