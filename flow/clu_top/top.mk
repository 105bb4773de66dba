# top level: synthesis against the partition views, floorplan, placement
# included by the repository Makefile after the partition rules, whose
# variables (BUILD, STRIPE_DIR, TOP_RTL, TOP_SDC, DONT_USE_CELLS, SIGNATURE,
# LAYOUT_LEFS, orfs_results) it uses

TOP_DIR      ?= $(BUILD)/clu_top
STRIPE_VIEWS ?= $(STRIPE_DIR)/views
TOP_CONFIG    = flow/clu_top/config.mk
TOP_LATE      = $(wildcard flow/scripts/top_cts*.tcl flow/scripts/top_route*.tcl flow/scripts/top_clock_report.tcl)
TOP_SCRIPTS   = $(filter-out $(TOP_LATE) flow/scripts/top_eco.tcl,$(sort $(wildcard flow/scripts/top_*.tcl))) flow/scripts/scan_swap.tcl
TOP_VIEWS     = $(STRIPE_VIEWS)/clu_stripe.lef $(STRIPE_VIEWS)/clu_stripe_slow.lib $(STRIPE_VIEWS)/clu_stripe_fast.lib
TOP_LIBS      = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(STRIPE_VIEWS)/clu_stripe_slow.lib
TOP_LEFS      = $(LAYOUT_LEFS) $(STRIPE_VIEWS)/clu_stripe.lef

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top gds-top eco-top picture-top check-ports-top check-floorplan-top check-placed-top clean-top

# stage signatures
$(TOP_DIR)/synth.sig: $(STRIPE_VIEWS)/clu_stripe.lef FORCE
	@mkdir -p $(TOP_DIR)
	@$(SIGNATURE) $@ $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/flow.mk -- \
	  $(SYNTH_VT) $(SYNTH_EFFORT) rst_n s_axil_aresetn
$(TOP_DIR)/floorplan.sig: $(TOP_DIR)/1_synth.v FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/1_synth.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_VIEWS) $(TOP_SCRIPTS) \
	  tools/flow.mk -- $(DONT_USE_CELLS) $(CLU_TABLE_PLACE) $(CLU_TABLE_ORIENT)
$(TOP_DIR)/place.sig: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/2_floorplan.odb $(TOP_CONFIG) $(TOP_SCRIPTS) tools/flow.mk -- $(DONT_USE_CELLS)
$(TOP_DIR)/cts.sig: $(TOP_DIR)/3_place.odb FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) $(TOP_LATE) tools/flow.mk -- $(DONT_USE_CELLS)

# synthesis
# the partition is a hardened block: synthesis sees it through its slow
# timing view and abstract and keeps it as an instance
synth-top: $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: SYNTH_RESETS = rst_n s_axil_aresetn
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sig
	mkdir -p $(TOP_DIR)/synth
	$(call synthesize,clu_top,$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_RTL),,,$(STRIPE_VIEWS)/clu_stripe_slow.lib,$(STRIPE_VIEWS)/clu_stripe.lef) \
	  > $(TOP_DIR)/synth/synth.log 2>&1 || (tail -20 $(TOP_DIR)/synth/synth.log; exit 1)
	cp $(TOP_DIR)/synth/clu_top.v $@

# floorplan: outline, pins, scan swap, macros, regions, taps, grid
TOP_LAYOUT = $(call layout_flow,clu_top,$(TOP_DIR)/1_synth.v,$(TOP_SDC)) CLU_STRIPE_VIEWS=$(STRIPE_VIEWS)
TOP_LOGS   = $(BUILD)/clu_top/orfs/logs/asap7/clu_top/base
TOP_REPORTS = $(BUILD)/clu_top/orfs/reports/asap7/clu_top/base

floorplan-top: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sig | $(TOP_DIR)/1_synth.v
	rm -rf $(TOP_DIR)/orfs
	mkdir -p $(call orfs_results,clu_top)
	cp $(TOP_DIR)/1_synth.v $(call orfs_results,clu_top)/1_2_yosys.v
	cp $(TOP_SDC) $(call orfs_results,clu_top)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(call orfs_results,clu_top)/2_floorplan.sdc $(TOP_DIR)/2_floorplan.sdc
	ODB_FILE=$(call orfs_results,clu_top)/2_floorplan.odb DEF_FILE=$(TOP_DIR)/2_floorplan.def \
	  $(call layout_script,$(FLOW_HOME)/scripts/write_def.tcl) > $(TOP_DIR)/2_floorplan_def.log
	grep -h "^top outline\|^top macros\|^top regions" $(TOP_LOGS)/2_*.log > $(TOP_DIR)/floorplan.txt
	cp $(call orfs_results,clu_top)/2_floorplan.odb $@

# placement: global placement, scan stitch, repair, legalization
place-top: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sig | $(TOP_DIR)/2_floorplan.odb
	mkdir -p $(call orfs_results,clu_top)
	cp $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.sdc $(call orfs_results,clu_top)/
	$(TOP_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call orfs_results,clu_top)/3_place.sdc $(TOP_DIR)/3_place.sdc
	ODB_FILE=$(call orfs_results,clu_top)/3_place.odb DEF_FILE=$(TOP_DIR)/3_place.def \
	  $(call layout_script,$(FLOW_HOME)/scripts/write_def.tcl) > $(TOP_DIR)/3_place_def.log
	grep -h "^top scan" $(TOP_LOGS)/3_3_place_gp.log > $(TOP_DIR)/scan_chains.txt
	ODB_FILE=$(call orfs_results,clu_top)/3_place.odb SDC_FILE=$(TOP_DIR)/3_place.sdc CLU_LIBS="$(TOP_LIBS)" \
	  $(call layout_script,scripts/report_placed.tcl) > $(TOP_DIR)/3_place_report.log
	cp $(call orfs_results,clu_top)/3_place.odb $@

# clock tree: tables off the tree builder's macro tree, tree, tables onto
# the register tree, constraints with the tree, setup and hold repair
TOP_CLOCK_REPORT = CLU_LIBS="$(WC_LIBS) $(TOP_LIBS)" CLU_SDC=$(TOP_SDC) \
  CLU_STRIPE_LIB=$(STRIPE_VIEWS)/clu_stripe_slow.lib $(call layout_script,flow/scripts/top_clock_report.tcl)
WC_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*)

cts-top: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sig | $(TOP_DIR)/3_place.odb
	mkdir -p $(call orfs_results,clu_top)
	cp $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.sdc $(call orfs_results,clu_top)/
	$(TOP_LAYOUT) do-4_1_cts do-4_cts
	cp $(call orfs_results,clu_top)/4_cts.sdc $(TOP_DIR)/4_cts.sdc
	ODB_FILE=$(call orfs_results,clu_top)/4_cts.odb $(TOP_CLOCK_REPORT) > $(TOP_DIR)/4_cts_clocks.log
	cp $(call orfs_results,clu_top)/4_cts.odb $@

# global route: layer use and overflow in 5_1_grt.log, the congestion map
# in congestion.rpt when some edge overflows
$(TOP_DIR)/route.sig: $(TOP_DIR)/4_cts.odb FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/4_cts.odb $(TOP_CONFIG) $(TOP_LATE) flow/scripts/top_layer_rc.tcl tools/flow.mk -- $(DONT_USE_CELLS)
grt-top: $(TOP_DIR)/5_1_grt.odb
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/route.sig | $(TOP_DIR)/4_cts.odb
	mkdir -p $(call orfs_results,clu_top)
	cp $(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.sdc $(call orfs_results,clu_top)/
	$(TOP_LAYOUT) do-5_1_grt
	cp $(TOP_LOGS)/5_1_grt.log $(call orfs_results,clu_top)/5_1_grt.sdc $(TOP_DIR)/
	-cp $(TOP_REPORTS)/congestion*.rpt $(TOP_DIR)/
	cp $(call orfs_results,clu_top)/5_1_grt.odb $@

# detailed route, fill cells and the final report with extracted parasitics
$(TOP_DIR)/final.sig: $(TOP_DIR)/5_1_grt.odb FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/5_1_grt.odb $(TOP_CONFIG) $(TOP_LATE) flow/scripts/top_layer_rc.tcl tools/flow.mk -- $(DONT_USE_CELLS)
route-top: $(TOP_DIR)/6_final.def
$(TOP_DIR)/6_final.def: $(TOP_DIR)/final.sig | $(TOP_DIR)/5_1_grt.odb
	cp $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.sdc $(call orfs_results,clu_top)/
	cp $(TOP_DIR)/4_cts.sdc $(call orfs_results,clu_top)/
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(TOP_LOGS)/5_2_route.log $(TOP_LOGS)/6_report.log $(TOP_DIR)/
	cp $(addprefix $(call orfs_results,clu_top)/6_final.,odb v sdc spef) $(TOP_DIR)/
	ODB_FILE=$(TOP_DIR)/6_final.odb SPEF_FILE=$(TOP_DIR)/6_final.spef $(TOP_CLOCK_REPORT) > $(TOP_DIR)/6_final_clocks.log
	cp $(call orfs_results,clu_top)/6_final.def $@

# layout with the partition's own layout merged in
$(TOP_DIR)/gds.sig: $(TOP_DIR)/6_final.def $(STRIPE_DIR)/6_final.gds FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/6_final.def $(STRIPE_DIR)/6_final.gds $(TOP_CONFIG) tools/flow.mk
gds-top: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.sig | $(TOP_DIR)/6_final.def $(STRIPE_DIR)/6_final.gds
	$(TOP_LAYOUT) CLU_STRIPE_GDS=$(abspath $(STRIPE_DIR)/6_final.gds) do-gds
	cp $(call orfs_results,clu_top)/6_final.gds $@

# hold delay cells on the routed top for the test modes, whose scan hops the
# flow's repair does not see. The ECO takes the routed top and the
# partition's layout as they stand and never starts the flow again. Its
# layout is streamed as a variant of the flow, so that the same merge with
# the partition's layout applies.
FF_LIBS     = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_FF_nldm_2*.lib*)
ECO_RESULTS = $(BUILD)/clu_top/orfs/results/asap7/clu_top/eco

ECO_INPUTS = $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/scripts/top_eco.tcl \
  constraints/clu_top_shift.sdc $(STRIPE_VIEWS)/clu_stripe_fast.lib tools/flow.mk
$(TOP_DIR)/eco.sig: $(TOP_DIR)/6_final.def FORCE
	@$(SIGNATURE) $@ $(ECO_INPUTS)
$(TOP_DIR)/eco_gds.sig: $(TOP_DIR)/7_eco.def $(STRIPE_DIR)/6_final.gds FORCE
	@$(SIGNATURE) $@ $(TOP_DIR)/7_eco.def $(STRIPE_DIR)/6_final.gds $(TOP_CONFIG) tools/flow.mk
eco-top: $(TOP_DIR)/7_eco.gds
$(TOP_DIR)/7_eco.def: $(TOP_DIR)/eco.sig | $(TOP_DIR)/6_final.def
	ODB_FILE=$(TOP_DIR)/6_final.odb SPEF_FILE=$(TOP_DIR)/6_final.spef ECO_DIR=$(TOP_DIR) \
	  SDC_FILE=constraints/clu_top_shift.sdc RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  CLU_LIBS="$(FF_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(STRIPE_VIEWS)/clu_stripe_fast.lib" \
	  $(call layout_script,flow/scripts/top_eco.tcl) > $(TOP_DIR)/7_eco.log 2>&1 || (tail -20 $(TOP_DIR)/7_eco.log; exit 1)
$(TOP_DIR)/7_eco.gds: $(TOP_DIR)/eco_gds.sig | $(TOP_DIR)/7_eco.def $(STRIPE_DIR)/6_final.gds
	mkdir -p $(ECO_RESULTS) $(BUILD)/clu_top/orfs/logs/asap7/clu_top/eco
	cp $(TOP_DIR)/7_eco.def $(ECO_RESULTS)/6_final.def
	$(TOP_LAYOUT) FLOW_VARIANT=eco CLU_STRIPE_GDS=$(abspath $(STRIPE_DIR)/6_final.gds) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

check-floorplan-top: $(TOP_DIR)/3_place.odb
	CHECK_DEF=$(TOP_DIR)/3_place.def CHECK_CONFIG=$(TOP_CONFIG) LEF_FILES="$(TOP_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-placed-top: $(TOP_DIR)/3_place.odb
	CHECK_DEF=$(TOP_DIR)/3_place.def CHECK_CONFIG=$(TOP_CONFIG) LEF_FILES="$(TOP_LEFS)" \
	  LIB_FILES="$(SLOW_LIBS) $(TOP_LIBS)" SDC_FILES="$(TOP_SDC) $(TOP_DIR)/3_place.sdc" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_placed.tcl

# every input port but the clock and the test enable ends in a register
# before any clock-gate pin (design review C2)
check-ports-top: $(TOP_DIR)/1_synth.v
	python3 scripts/port_reach.py $(TOP_DIR)/1_synth.v

picture-top: $(TOP_DIR)/clu_top.png
# the routed top for the README, drawn from its DEF
$(TOP_DIR)/clu_top.png: $(TOP_DIR)/7_eco.def scripts/picture_top.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/picture_top.py $(TOP_DIR)/7_eco.def $@ 1200 $(TOP_LEFS)

clean-top:
	rm -rf $(TOP_DIR)
