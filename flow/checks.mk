# Project checks beyond sign-off

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := build/checks
CHECK_CASES := tests/cases/checks
CHECKS_KIT_DIR := $(FLOW_HOME)/platforms/asap7

# The specification's targets
CLOCK_INSERTION_LIMIT_PS := 600
CLOCK_SKEW_LIMIT_PS := 100
CLOCK_TOP_PART_LIMIT_PS := 400
CLOCK_SLICE_PART_LIMIT_PS := 200
SLICE_UTILIZATION_PCT := 52
SLICE_MACROS := 5
CHANNEL_LIMIT_UM := 12
SLVT_LIMIT_PCT := 35
IR_DROP_LIMIT_PCT := 2.5
LINK_LATENCY_CYCLES := 4

# Farthest held cell from a spare module's centre
SPARE_REACH_UM := 25

# Routed views of both levels
CHECK_SLICE_NETLIST ?= build/omu_slice/final.v
CHECK_SLICE_DEF ?= build/omu_slice/final.def
CHECK_SLICE_LEF ?= build/omu_slice/omu_slice.lef
CHECK_SLICE_SPEF ?= build/omu_slice/omu_slice_$(1).spef
CHECK_TOP_NETLIST ?= build/omu_top/final.v
CHECK_TOP_DEF ?= build/omu_top/final.def
CHECK_TOP_SPEF ?= build/omu_top/omu_top_$(1).spef
CHECK_SLICE_REPORT ?= build/signoff/omu_slice/report.json
CHECK_TOP_REPORT ?= build/signoff/omu_top/report.json

FLAT_TIMING_RUNS := func-slow func-fast shift-slow shift-fast
CHECK_STEPS := checks-flat-timing checks-flat-clock checks-utilization checks-channels checks-thresholds \
  checks-ir-split checks-link-latency checks-spares

.PHONY: checks checks-selftest $(CHECK_STEPS)

# Run one flat session of both levels
# usage: $(call flat_session,SCRIPT,MODE,CORNER,SDC,TOP NETLIST,TOP SPEF,SLICE SPEF,REPORT)
define flat_session
FLAT_PLATFORM=$(CHECKS_KIT_DIR) FLAT_MODE=$(strip $(2)) FLAT_CORNER=$(strip $(3)) FLAT_SDC=$(strip $(4)) \
  FLAT_TOP_NETLIST=$(strip $(5)) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) FLAT_TOP_SPEF=$(strip $(6)) \
  FLAT_SLICE_SPEF=$(strip $(7)) FLAT_REPORT=$(strip $(8)) \
  FLAT_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
  FLAT_TOP_PART_LIMIT_PS=$(CLOCK_TOP_PART_LIMIT_PS) FLAT_SLICE_PART_LIMIT_PS=$(CLOCK_SLICE_PART_LIMIT_PS) \
  $(PNR) $(PNR_OPTIONS) $(strip $(1))
endef

# Keep a check's whole output in its log, show it without the tool's file notes,
# and keep the check's exit status through the pipe
# usage: $(call keep_log,NAME,COMMAND)
define keep_log
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; { $(2); } 2>&1 | tee $(CHECKS_DIR)/$(1).log | sed -u -e '/^read /d' -e '/^wrote /d' -e '/^generated-by/d'
endef

# Flat setup and hold, one mode and corner a session, every session run
checks-flat-timing:
	@failed=""; \
	for run in $(FLAT_TIMING_RUNS); do \
	  $(MAKE) --no-print-directory checks-flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat_timing: failed in$$failed"; exit 1; fi

checks-flat-timing-%:
	$(call keep_log,flat_timing_$(subst -,_,$*),$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst -, ,$*)),\
	  $(word 2,$(subst -, ,$*)),constraints/omu_top.$(word 1,$(subst -, ,$*)).sdc,$(CHECK_TOP_NETLIST),\
	  $(call CHECK_TOP_SPEF,$(word 2,$(subst -, ,$*))),$(call CHECK_SLICE_SPEF,$(word 2,$(subst -, ,$*))),\
	  $(CHECKS_DIR)/flat_timing_$(subst -,_,$*).rpt))

# Flat clock insertion delay and skew at the slow corner
checks-flat-clock:
	$(call keep_log,flat_clock,$(call flat_session,scripts/flat_clock.tcl,func,slow,constraints/omu_top.func.sdc,\
	  $(CHECK_TOP_NETLIST),$(call CHECK_TOP_SPEF,slow),$(call CHECK_SLICE_SPEF,slow),$(CHECKS_DIR)/flat_clock.rpt))

# Utilization of the routed slice
checks-utilization:
	$(call keep_log,utilization,$(PYTHON) scripts/level_checks.py utilization $(CHECK_SLICE_DEF) flow/slice/settings.tcl \
	  --platform $(CHECKS_KIT_DIR) --target $(SLICE_UTILIZATION_PCT) --macros $(SLICE_MACROS))

# Channels between the partitions of the routed top
checks-channels:
	$(call keep_log,channels,$(PYTHON) scripts/level_checks.py channels $(CHECK_TOP_DEF) flow/top/settings.tcl \
	  --slice-lef $(CHECK_SLICE_LEF) --limit $(CHANNEL_LIMIT_UM))

# SLVT share of the routed netlists
checks-thresholds:
	$(call keep_log,thresholds,$(PYTHON) scripts/level_checks.py thresholds $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	  --limit $(SLVT_LIMIT_PCT))

# Static drop of both levels together, from their sign-off reports
checks-ir-split:
	$(call keep_log,ir_split,$(PYTHON) scripts/ir_split.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT) \
	  --limit $(IR_DROP_LIMIT_PCT))

# Request and response latency of every slice, from the link bench
checks-link-latency:
	$(call keep_log,link_latency,scripts/link_latency.sh --expect $(LINK_LATENCY_CYCLES))

# Spare modules of both levels, their mix and their spread, each level run
checks-spares:
	@failed=""; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory checks-spares-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares: failed in$$failed"; exit 1; fi

checks-spares-slice:
	$(call keep_log,spares_slice,$(PYTHON) scripts/spare_distance.py slice $(CHECK_SLICE_DEF) \
	  --platform $(CHECKS_KIT_DIR) --reach $(SPARE_REACH_UM))

checks-spares-top:
	$(call keep_log,spares_top,$(PYTHON) scripts/spare_distance.py top $(CHECK_TOP_DEF) \
	  --platform $(CHECKS_KIT_DIR) --lef $(CHECK_SLICE_LEF) --reach $(SPARE_REACH_UM))

# Every check runs, and the last line counts them
checks:
	@passed=0; failed=0; failed_steps=""; \
	for step in $(CHECK_STEPS); do \
	  echo "checks: $$step started $$(date -u +%H:%M:%S)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "checks: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; \
	    echo "checks: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	if [ -n "$$failed_steps" ]; then echo "checks: failed:$$failed_steps"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs: each case must fail and print its miss
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_CASES := flat-timing-uncertainty flat-timing-missing-spef flat-timing-wrong-spef flat-timing-no-srams \
  flat-clock-slice-load \
  utilization-crowded channels-wide thresholds-fast-cells ir-split-over ir-split-not-run link-latency-short \
  spares-station-cut eco-held-net-moved

selftest_flat-timing-uncertainty := $(call flat_session,scripts/flat_timing.tcl,func,slow,\
  $(CHECK_CASES)/flat_uncertainty.sdc,$(CHECK_TOP_NETLIST),$(call CHECK_TOP_SPEF,slow),$(call CHECK_SLICE_SPEF,slow),\
  $(SELFTEST_DIR)/flat_timing.rpt)
expect_flat-timing-uncertainty := MISS, setup slack .* in u_slice_7

selftest_flat-timing-missing-spef := $(call flat_session,scripts/flat_timing.tcl,func,slow,constraints/omu_top.func.sdc,\
  $(CHECK_TOP_NETLIST),$(call CHECK_TOP_SPEF,slow),$(CHECK_CASES)/missing.spef,$(SELFTEST_DIR)/flat_timing.rpt)
expect_flat-timing-missing-spef := FAIL, cannot read $(CHECK_CASES)/missing.spef

selftest_flat-timing-wrong-spef := $(call flat_session,scripts/flat_timing.tcl,func,slow,constraints/omu_top.func.sdc,\
  $(CHECK_TOP_NETLIST),$(call CHECK_SLICE_SPEF,slow),$(call CHECK_SLICE_SPEF,slow),$(SELFTEST_DIR)/flat_timing.rpt)
expect_flat-timing-wrong-spef := FAIL, read_spef gave

# The slice netlist with empty modules for its SRAMs, which would leave their derate out
SRAMLESS_SLICE_NETLIST := $(SELFTEST_DIR)/slice_without_srams.v
selftest_flat-timing-no-srams := $(PYTHON) $(CHECK_CASES)/drop_srams.py $(CHECK_SLICE_NETLIST) $(SRAMLESS_SLICE_NETLIST) \
  --liberty $(CHECKS_KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(CHECKS_KIT_DIR)/lib/NLDM/fakeram_32x46.lib \
  && $(subst FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST),FLAT_SLICE_NETLIST=$(SRAMLESS_SLICE_NETLIST),\
  $(call flat_session,scripts/flat_timing.tcl,func,slow,constraints/omu_top.func.sdc,$(CHECK_TOP_NETLIST),\
  $(call CHECK_TOP_SPEF,slow),$(call CHECK_SLICE_SPEF,slow),$(SELFTEST_DIR)/flat_timing.rpt)); \
  status=$$?; rm -f $(SRAMLESS_SLICE_NETLIST); exit $$status
expect_flat-timing-no-srams := FAIL, found 0 SRAM instances to derate, expected 40

selftest_flat-clock-slice-load := $(call flat_session,scripts/flat_clock.tcl,func,slow,\
  $(CHECK_CASES)/flat_slice_clock_load.sdc,$(CHECK_TOP_NETLIST),$(call CHECK_TOP_SPEF,slow),\
  $(call CHECK_SLICE_SPEF,slow),$(SELFTEST_DIR)/flat_clock.rpt)
expect_flat-clock-slice-load := MISS  skew

selftest_utilization-crowded := $(PYTHON) scripts/level_checks.py utilization $(CHECK_CASES)/slice_crowded.def \
  flow/slice/settings.tcl --platform $(CHECKS_KIT_DIR) --target $(SLICE_UTILIZATION_PCT) --macros 3
expect_utilization-crowded := MISS  utilization

selftest_channels-wide := $(PYTHON) scripts/level_checks.py channels $(CHECK_CASES)/top_wide_channel.def \
  flow/top/settings.tcl --slice-lef $(CHECK_CASES)/slice_abstract.lef --limit $(CHANNEL_LIMIT_UM)
expect_channels-wide := MISS  u_slice_2 to east of it: u_slice_3, 20.000 um

selftest_thresholds-fast-cells := $(PYTHON) scripts/level_checks.py thresholds $(CHECK_CASES)/slice_fast_cells.v \
  $(CHECK_CASES)/top_eight_slices.v --limit $(SLVT_LIMIT_PCT)
expect_thresholds-fast-cells := MISS  omu_slice SLVT share 50.00%

selftest_ir-split-over := $(PYTHON) scripts/ir_split.py --slice $(CHECK_CASES)/slice_ir.json \
  --top $(CHECK_CASES)/top_ir_over.json --limit $(IR_DROP_LIMIT_PCT)
expect_ir-split-over := MISS, VDD drops 2.600%

selftest_ir-split-not-run := $(PYTHON) scripts/ir_split.py --slice $(CHECK_CASES)/slice_ir.json \
  --top $(CHECK_CASES)/top_ir_not_run.json --limit $(IR_DROP_LIMIT_PCT)
expect_ir-split-not-run := FAIL, .* has no ir check

selftest_link-latency-short := scripts/link_latency.sh --expect $$(( $(LINK_LATENCY_CYCLES) - 1 ))
expect_link-latency-short := FAIL, slices off 3 cycles

# The copy of the routed top is written at each run and removed after it, since it is as large as the top's DEF.
SPARES_CUT_DEF := $(SELFTEST_DIR)/top_spares_cut.def
selftest_spares-station-cut := $(PYTHON) $(CHECK_CASES)/cut_spare_module.py $(CHECK_TOP_DEF) $(SPARES_CUT_DEF) \
  --module spare_top_st3s && $(PYTHON) scripts/spare_distance.py top $(SPARES_CUT_DEF) --platform $(CHECKS_KIT_DIR) \
  --lef $(CHECK_SLICE_LEF) --reach $(SPARE_REACH_UM); status=$$?; rm -f $(SPARES_CUT_DEF); exit $$status
expect_spares-station-cut := MISS  station_3_second holds one module wholly inside it, st3s (found none)

# The ECO stage's comparison of held nets, given a result whose held net has another wire
selftest_eco-held-net-moved := $(PYTHON) flow/eco_splice.py compare --base tests/cases/eco/base.def \
  --result tests/cases/eco/held_net_moved.def --nets tests/cases/eco/rerouted_nets.txt \
  --report $(SELFTEST_DIR)/eco_held_net_moved.rpt
expect_eco-held-net-moved := FAULT held net held has other wiring

# Run each bad case, which passes only when the check fails on it with the expected miss
checks-selftest:
	@mkdir -p $(SELFTEST_DIR); \
	passed=0; failed=0; failed_cases=""; \
	for case in $(SELFTEST_CASES); do \
	  echo "selftest: $$case"; \
	  expected="$$($(MAKE) --no-print-directory -s checks-selftest-expect-$$case)"; \
	  if $(MAKE) --no-print-directory -s checks-selftest-$$case > $(SELFTEST_DIR)/$$case.log 2>&1; then \
	    verdict="passed on a bad input"; \
	  elif ! grep -q -e "$$expected" $(SELFTEST_DIR)/$$case.log; then \
	    verdict="failed without the expected miss"; \
	  else \
	    verdict=""; \
	  fi; \
	  grep -m 2 -e "$$expected" $(SELFTEST_DIR)/$$case.log | sed 's/^/  /'; \
	  if [ -z "$$verdict" ]; then \
	    passed=$$((passed + 1)); echo "selftest: $$case failed as it must"; \
	  else \
	    failed=$$((failed + 1)); failed_cases="$$failed_cases $$case"; echo "selftest: $$case FAILED, $$verdict"; \
	  fi; \
	done; \
	if [ -n "$$failed_cases" ]; then echo "selftest: failed:$$failed_cases"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

checks-selftest-expect-%:
	@echo '$(expect_$*)'

checks-selftest-%:
	@$(selftest_$*)
