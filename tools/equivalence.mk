# equivalence of the last netlist of the partition flow with the RTL
# included by the repository Makefile after tools/flow.mk

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_WALL_S  ?= 600
EQUIV_LIBS     = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                   $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)
EQUIV_LEFS     = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                 $(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lef/$(m).lef)

.PHONY: equiv-stripe

# placed partition netlist
# the scan flops are swapped in and the chains stitched by then
EQUIV_STRIPE_ODB     ?= $(BUILD)/clu_stripe/3_place.odb
EQUIV_STRIPE_NETLIST ?= $(EQUIV_DIR)/clu_stripe/3_place.v
$(EQUIV_DIR)/clu_stripe/3_place.v: $(EQUIV_STRIPE_ODB) tools/equivalence/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(EQUIV_STRIPE_ODB) NETLIST_FILE=$@ \
	  $(call layout_script,tools/equivalence/write_netlist.tcl) > $(@D)/write_netlist.log 2>&1 \
	  || (tail -20 $(@D)/write_netlist.log; exit 1)

# proof against the RTL with scan_en held low and scan_out left out
equiv-stripe: $(EQUIV_STRIPE_NETLIST)
	env DESIGN_NAME=clu_stripe \
	  RUN_DIR=$(EQUIV_DIR)/clu_stripe/run \
	  RTL_FILES="$(abspath $(STRIPE_RTL))" \
	  PARAMETERS="LANES=$(LANES)" \
	  LIB_FILES="$(EQUIV_LIBS)" \
	  LEF_FILES="$(EQUIV_LEFS)" \
	  NETLIST=$(abspath $(EQUIV_STRIPE_NETLIST)) \
	  REMOVE_PORTS=scan_out \
	  STAGES_DIR=$(abspath $(BUILD)/clu_stripe/synth/stages) \
	  CLOCKS=clk \
	  WALL_S=$(EQUIV_WALL_S) \
	  THREADS=$(NUM_CORES) \
	  TOOLS_DIR=$(CLU_ROOT)/tools/equivalence \
	  SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	  sh tools/equivalence/check.sh
