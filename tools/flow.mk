# tool invocations for the repository Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_VIEWS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64

# synthesis
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,PARAMETERS,BLACKBOXES,EXTRA_LIBS,EXTRA_LEFS)
SYNTH_VT         ?= LVT RVT
SYNTH_EFFORT     ?= medium
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_R
SIGNOFF_SDC_DIR  ?= /opt/signoff
SYNTH_RESETS     ?= rst_n
synthesize = env \
  DESIGN_NAME=$(1) \
  SYNTH_OUT_DIR=$(abspath $(2)) \
  SYNTH_SDC=$(abspath $(3)) \
  SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_RTL_FILES="$(abspath $(4))" \
  SYNTH_PARAMETERS="$(5)" \
  SYNTH_BLACKBOXES="$(6)" \
  SYNTH_MACRO_LIBS="$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib) $(7)" \
  SYNTH_LEFS="$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lef/$(m).lef) $(8)" \
  TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  PLATFORM_DIR=$(ASAP7_DIR) \
  SYNTH_VT="$(SYNTH_VT)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  SYNTH_RESETS="$(SYNTH_RESETS)" \
  NUM_CORES=$(NUM_CORES) \
  $(SYNTH_EXE) $(CLU_ROOT)/tools/synth.tcl

# layout flow
# the stock OpenROAD-flow-scripts Makefile, with the place-and-route tool in
# place of openroad; DONT_USE_CELLS goes on the command line because the
# platform file sets it after the design's own configuration
# $(call layout_flow,LEVEL,NETLIST,SDC) followed by ORFS targets
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLU_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CLU_ROOT=$(CLU_ROOT) \
  CLU_NETLIST=$(abspath $(2)) \
  CLU_SDC=$(abspath $(3))

# a layout script on a saved database
# $(call layout_script,SCRIPT) with its inputs in the environment
layout_script = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(1)
