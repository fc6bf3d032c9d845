# Tool commands and options

# pin every tool to four threads
TOOL_THREADS := 4

# kit files
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef
SIGNOFF_SDC_DIR := /opt/signoff

# slow corner, three threshold flavours, fakeram views last
SLOW_VT := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(SLOW_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef \
  $(ASAP7_LEF_DIR)/fakeram_32x46.lef

# cells kept out of synthesis
# DFFHQx4 has no scan twin, SDF cells come with scan insertion, the rest as the platform bars them
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFASRHQN* DHLx* DLLx*
SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_R L
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_R H
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_EFFORT := medium

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := $(TOOL_THREADS)
SYNTH_SLICE_SCRIPT := tools/synth_slice.tcl
SYNTH_TOP_SCRIPT := tools/synth_top.tcl
SYNTH_ENV := SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_TIE_LOW="$(SYNTH_TIE_LOW)" \
  SYNTH_TIE_HIGH="$(SYNTH_TIE_HIGH)" \
  SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

# place and route
PNR := laypnr
PNR_THREADS := $(TOOL_THREADS)
PNR_OPTIONS := -threads $(PNR_THREADS) -exit -no_init
export OPENROAD_EXE := /usr/local/bin/$(PNR)
export NUM_CORES := $(PNR_THREADS)

# simulation
SIM := poppy
SIM_THREADS := $(TOOL_THREADS)
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERILATE_OPTIONS := -j $(SIM_THREADS)
# netlists run on the kit's cell models without their timing
SIM_NETLIST_OPTIONS := -nospecify

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := $(TOOL_THREADS)
EQUIV_WALL_SECONDS := 1500
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_ENV := EQUIV=$(EQUIV) SYNTH=$(SYNTH) \
  EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
  EQUIV_LIBS="$(SLOW_LIBS)"
