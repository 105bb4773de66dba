CLU_ROOT  := $(CURDIR)
BUILD     ?= build
NUM_CORES ?= 4
# Python with the layout viewer's module, for pictures
PYTHON_EXE ?= /opt/eda/bin/python
LANES     ?= 1
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk
include tools/backend.mk

# the shell must not expand the cell patterns among a stamp's words
SIGNATURE = set -f; $(CLU_ROOT)/scripts/signature.sh

# flops without a scan twin and the flow's congestion list stay out of layout
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICGx*DC_*

# sources
COMMON_RTL  = $(sort $(wildcard rtl/common/*.v))
STRIPE_RTL  = $(COMMON_RTL) $(sort $(wildcard rtl/stripe/*.v))
TOP_RTL     = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v))
STRIPE_SDC ?= constraints/clu_stripe_func.sdc
TOP_SDC    ?= constraints/clu_top_func.sdc

# the flow repairs hold on the shift paths too, so its functional SDC leaves scan_en free
export CLU_SCAN_FREE = 1

STRIPE_DIR = $(BUILD)/clu_stripe
TOP_DIR    = $(BUILD)/clu_top
FLOW_SCRIPTS = $(sort $(wildcard flow/scripts/stripe_*.tcl)) flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl

.PHONY: all ci synth-stripe floorplan-stripe place-stripe views-stripe picture-stripe \
        cts-stripe grt-stripe route-stripe gds-stripe signoff-backend-stripe \
        check-floorplan check-placed clean-stripe FORCE
FORCE:

all: place-stripe
ci: rtl-strict stripe-shell-check place-stripe check-placed check-floorplan equiv-stripe scan-sim-stripe xcheck signoff-rtl power-up-starts signoff-function
	$(MAKE) --no-print-directory VIEW_SOURCE=3_place synth-top check-ports-top signoff-early

include signoff/signoff.mk

# power-up from random start states
# the top's bench as sign-off's bench check built it, run from 1,000 seeds of
# Verilator's random initialisation of every flop and clock-gate latch
POWER_UP_STARTS ?= 1000
.PHONY: power-up-starts
power-up-starts:
	tb/checks/power_up_starts.sh $(SIGNOFF_OUT)/clu_top.rtl/bench/obj/bench $(POWER_UP_STARTS)

# strict read
# every name must be declared before its first use (IEEE 1364-2005, 4.5, and
# IEEE 1800-2017, 6.10), which the synthesis and simulation readers let pass
STRICT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
.PHONY: rtl-strict
rtl-strict:
	@mkdir -p $(BUILD)/rtl_strict
	@test -n "$(STRICT_CELL_MODELS)" || { echo "rtl strict: FAIL, no cell models under $(FLOW_HOME)"; exit 1; }
	@if iverilog -g2012 -o $(BUILD)/rtl_strict/clu_top.vvp -s clu_top -s clu_stripe $(STRICT_CELL_MODELS) \
	     $(sort $(wildcard rtl/models/*.v)) $(COMMON_RTL) $(sort $(wildcard rtl/stripe/*.v)) $(sort $(wildcard rtl/top/*.v)) \
	     > $(BUILD)/rtl_strict/read.log 2>&1; then \
	  echo "rtl strict: pass, clu_top and clu_stripe elaborate with every name declared before use"; \
	else \
	  grep -v "sorry: ifnone" $(BUILD)/rtl_strict/read.log | head -20; \
	  echo "rtl strict: FAIL, see $(BUILD)/rtl_strict/read.log"; exit 1; \
	fi

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# stage signatures
# each stamp holds the SHA-256 of the stage's inputs and settings and changes
# only when they do, so stages rebuild on content, never on dates. A stage
# depends on its stamp alone and takes the stage before it order-only.
$(STRIPE_DIR)/synth.sig: FORCE
	@$(SIGNATURE) $@ $(STRIPE_RTL) $(STRIPE_SDC) tools/synth.tcl tools/flow.mk -- \
	  LANES=$(LANES) $(SYNTH_VT) $(SYNTH_EFFORT)
$(STRIPE_DIR)/floorplan.sig: $(STRIPE_DIR)/1_synth.v FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/1_synth.v $(STRIPE_SDC) flow/clu_stripe/config.mk \
	  $(FLOW_SCRIPTS) tools/flow.mk -- $(DONT_USE_CELLS)
$(STRIPE_DIR)/place.sig: $(STRIPE_DIR)/2_floorplan.odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/2_floorplan.odb flow/clu_stripe/config.mk \
	  $(FLOW_SCRIPTS) tools/flow.mk -- $(DONT_USE_CELLS)

# partition synthesis
synth-stripe: $(STRIPE_DIR)/1_synth.v
$(STRIPE_DIR)/1_synth.v: $(STRIPE_DIR)/synth.sig
	mkdir -p $(STRIPE_DIR)/synth
	$(call synthesize,clu_stripe,$(STRIPE_DIR)/synth,$(STRIPE_SDC),$(STRIPE_RTL),LANES=$(LANES)) \
	  > $(STRIPE_DIR)/synth/synth.log 2>&1 || (tail -20 $(STRIPE_DIR)/synth/synth.log; exit 1)
	cp $(STRIPE_DIR)/synth/clu_stripe.v $@

# partition floorplan: outline, pins, scan swap, macros, M6 bands, taps, grid
floorplan-stripe: $(STRIPE_DIR)/2_floorplan.odb
$(STRIPE_DIR)/2_floorplan.odb: $(STRIPE_DIR)/floorplan.sig | $(STRIPE_DIR)/1_synth.v
	rm -rf $(BUILD)/clu_stripe/orfs
	mkdir -p $(call orfs_results,clu_stripe)
	cp $(STRIPE_DIR)/1_synth.v $(call orfs_results,clu_stripe)/1_2_yosys.v
	cp $(STRIPE_SDC) $(call orfs_results,clu_stripe)/1_2_yosys.sdc
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) \
	  do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(call orfs_results,clu_stripe)/2_floorplan.sdc $(STRIPE_DIR)/2_floorplan.sdc
	ODB_FILE=$(call orfs_results,clu_stripe)/2_floorplan.odb DEF_FILE=$(STRIPE_DIR)/2_floorplan.def \
	  $(call layout_script,$(FLOW_HOME)/scripts/write_def.tcl) > $(STRIPE_DIR)/2_floorplan_def.log
	cp $(call orfs_results,clu_stripe)/2_floorplan.odb $@

# partition placement: global placement, scan stitch, repair, legalization
place-stripe: $(STRIPE_DIR)/3_place.odb
$(STRIPE_DIR)/3_place.odb: $(STRIPE_DIR)/place.sig | $(STRIPE_DIR)/2_floorplan.odb
	mkdir -p $(call orfs_results,clu_stripe)
	cp $(STRIPE_DIR)/2_floorplan.odb $(STRIPE_DIR)/2_floorplan.sdc $(call orfs_results,clu_stripe)/
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call orfs_results,clu_stripe)/3_place.sdc $(STRIPE_DIR)/3_place.sdc
	ODB_FILE=$(call orfs_results,clu_stripe)/3_place.odb DEF_FILE=$(STRIPE_DIR)/3_place.def \
	  $(call layout_script,$(FLOW_HOME)/scripts/write_def.tcl) > $(STRIPE_DIR)/3_place_def.log
	ODB_FILE=$(call orfs_results,clu_stripe)/3_place.odb SDC_FILE=$(STRIPE_DIR)/3_place.sdc \
	  CLU_LIBS="$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)" \
	  $(call layout_script,scripts/report_placed.tcl) > $(STRIPE_DIR)/3_place_report.log
	cp $(call orfs_results,clu_stripe)/3_place.odb $@

# partition clock tree: memory clocks on the register tree, the SDC read
# again against the built tree, setup and hold repair
STRIPE_RESULTS = $(call orfs_results,clu_stripe)
STRIPE_REPORTS = $(BUILD)/clu_stripe/orfs/reports/asap7/clu_stripe/base
STRIPE_BACKEND = flow/clu_stripe/config.mk flow/clu_stripe/backend.mk tools/flow.mk tools/backend.mk
STRIPE_CLOCK_REPORT = for corner in slow typical fast; do \
	  env -u CLU_SCAN_FREE CLU_CORNER=$$corner ODB_FILE=$(1) SDC_FILE=$(STRIPE_SDC) SPEF_FILE=$(2) \
	    CLU_LIBS="$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)" \
	    $(call layout_script,scripts/report_clocks.tcl) > $(3)_$$corner.log 2>&1 \
	    || { tail -20 $(3)_$$corner.log; exit 1; }; \
	done; grep -h "^figure" $(3)_*.log
$(STRIPE_DIR)/cts.sig: $(STRIPE_DIR)/3_place.odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/3_place.odb $(STRIPE_SDC) $(STRIPE_BACKEND) \
	  flow/clu_stripe/clock_tree.tcl flow/clu_stripe/clock_repair.tcl -- $(DONT_USE_CELLS) $(STRIPE_CTS_ARGS)
cts-stripe: $(STRIPE_DIR)/4_cts.odb
$(STRIPE_DIR)/4_cts.odb: $(STRIPE_DIR)/cts.sig | $(STRIPE_DIR)/3_place.odb
	mkdir -p $(STRIPE_RESULTS)
	cp $(STRIPE_DIR)/3_place.odb $(STRIPE_DIR)/3_place.sdc $(STRIPE_RESULTS)/
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) CTS_ARGS="$(STRIPE_CTS_ARGS)" \
	  do-4_1_cts do-4_cts
	cp $(STRIPE_RESULTS)/4_cts.sdc $(STRIPE_DIR)/4_cts.sdc
	$(call STRIPE_CLOCK_REPORT,$(STRIPE_RESULTS)/4_cts.odb,,$(STRIPE_DIR)/4_cts_clocks)
	cp $(STRIPE_RESULTS)/4_cts.odb $@

# partition global route, with repair on its parasitics
# read the congestion report and the slack here before routing in detail
$(STRIPE_DIR)/grt.sig: $(STRIPE_DIR)/4_cts.odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/4_cts.odb $(STRIPE_BACKEND) -- $(DONT_USE_CELLS)
grt-stripe: $(STRIPE_DIR)/5_1_grt.odb
$(STRIPE_DIR)/5_1_grt.odb: $(STRIPE_DIR)/grt.sig | $(STRIPE_DIR)/4_cts.odb
	mkdir -p $(STRIPE_RESULTS)
	cp $(STRIPE_DIR)/4_cts.odb $(STRIPE_DIR)/4_cts.sdc $(STRIPE_RESULTS)/
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) do-5_1_grt
	rm -f $(STRIPE_DIR)/5_1_grt_congestion.rpt
	test ! -f $(STRIPE_REPORTS)/congestion.rpt || cp $(STRIPE_REPORTS)/congestion.rpt $(STRIPE_DIR)/5_1_grt_congestion.rpt
	cp $(STRIPE_RESULTS)/5_1_grt.sdc $(STRIPE_RESULTS)/route.guide $(STRIPE_DIR)/
	cp $(STRIPE_RESULTS)/5_1_grt.odb $@

# partition detailed route, filler cells and final report
# filler cells only, because decap added after routing can break spacing to
# wires; the list goes on the command line, since the platform adds decap to it
STRIPE_FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
$(STRIPE_DIR)/route.sig: $(STRIPE_DIR)/5_1_grt.odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/5_1_grt.odb flow/clu_stripe/final_report.tcl $(STRIPE_BACKEND) -- \
	  $(DONT_USE_CELLS) $(STRIPE_FILL_CELLS)
route-stripe: $(STRIPE_DIR)/6_final.odb
$(STRIPE_DIR)/6_final.def: $(STRIPE_DIR)/6_final.odb
$(STRIPE_DIR)/6_final.odb: $(STRIPE_DIR)/route.sig | $(STRIPE_DIR)/5_1_grt.odb
	mkdir -p $(STRIPE_RESULTS)
	cp $(STRIPE_DIR)/5_1_grt.odb $(STRIPE_DIR)/5_1_grt.sdc $(STRIPE_DIR)/route.guide $(STRIPE_RESULTS)/
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) FILL_CELLS="$(STRIPE_FILL_CELLS)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(foreach f,def v sdc spef,$(STRIPE_RESULTS)/6_final.$(f)) $(STRIPE_DIR)/
	cp $(STRIPE_REPORTS)/5_route_drc.rpt $(STRIPE_DIR)/5_route_drc.rpt
	$(call STRIPE_CLOCK_REPORT,$(STRIPE_RESULTS)/6_final.odb,$(STRIPE_DIR)/6_final.spef,$(STRIPE_DIR)/6_final_clocks)
	cp $(STRIPE_RESULTS)/6_final.odb $@

# partition GDS: the stock merge of the cell and memory layouts into the routed DEF
$(STRIPE_DIR)/gds.sig: $(STRIPE_DIR)/6_final.odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/6_final.odb flow/clu_stripe/config.mk tools/flow.mk
gds-stripe: $(STRIPE_DIR)/6_final.gds
$(STRIPE_DIR)/6_final.gds: $(STRIPE_DIR)/gds.sig | $(STRIPE_DIR)/6_final.odb
	$(call layout_flow,clu_stripe,$(STRIPE_DIR)/1_synth.v,$(STRIPE_SDC)) do-gds
	cp $(STRIPE_RESULTS)/6_final.gds $@

# timing, electrical, clock and routing checks of the routed partition
signoff-backend-stripe: $(STRIPE_DIR)/6_final.def $(STRIPE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/clu_stripe.toml --only slack,electrical,clocks,routing -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/clu_stripe.backend

# partition views for the top
# one session a corner, so each model keeps its own corner's delays; the
# constraints lose set_driving_cell, which the timing model would count into
# every arc, and scan_en is held low as in functional sign-off
VIEW_CORNERS = fast typical slow
# CI stops at placement, so it writes the views from the placed database with
# placement parasitics (VIEW_SOURCE = 3_place); the hand-off takes them from
# the routed one with the partition sign-off's own extraction at each corner,
# because the flow's extraction put some port paths up to 10 ps away from
# the partition's sign-off timing, which the top then inherits
VIEW_SOURCE      ?= 6_final
VIEW_PARASITICS  ?= $(SIGNOFF_OUT)/clu_stripe/parasitics
view_tag          = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
VIEW_SPEF         = $(if $(filter 6_final,$(VIEW_SOURCE)),$(foreach c,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(call view_tag,$(c)).spef))
$(STRIPE_DIR)/views.sig: $(STRIPE_DIR)/$(VIEW_SOURCE).odb FORCE
	@$(SIGNATURE) $@ $(STRIPE_DIR)/$(VIEW_SOURCE).odb $(VIEW_SPEF) $(STRIPE_SDC) scripts/write_views.tcl \
	  tools/flow.mk -- $(VIEW_CORNERS) $(VIEW_SOURCE)
views-stripe: $(STRIPE_DIR)/views/clu_stripe.lef
$(STRIPE_DIR)/views/clu_stripe.lef: $(STRIPE_DIR)/views.sig | $(STRIPE_DIR)/$(VIEW_SOURCE).odb
	mkdir -p $(STRIPE_DIR)/views
	grep -v set_driving_cell $(STRIPE_SDC) > $(STRIPE_DIR)/views/clu_stripe_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac); \
	  spef=$(if $(filter 6_final,$(VIEW_SOURCE)),$(VIEW_PARASITICS)/$$tag.spef); \
	  env -u CLU_SCAN_FREE CLU_VIEW_CORNER=$$corner VIEW_DIR=$(STRIPE_DIR)/views \
	    ODB_FILE=$(STRIPE_DIR)/$(VIEW_SOURCE).odb SPEF_FILE="$$spef" \
	    SDC_FILE=$(STRIPE_DIR)/views/clu_stripe_views.sdc \
	    CLU_LIBS="$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)" \
	    $(call layout_script,scripts/write_views.tcl) > $(STRIPE_DIR)/views/$$corner.log 2>&1 \
	    || { tail -20 $(STRIPE_DIR)/views/$$corner.log; exit 1; }; \
	done

# hand-off views, rebuilt from the saved databases into $(HANDOFF_DIR)
# the kit's extraction rules hold one model, so each corner's SPEF is the
# routed layout's one extraction under that corner's name
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_MODES  = func shift capture
handoff_sdc = env -u CLU_SCAN_FREE ODB_FILE=$(2) SPEF_FILE=$(3) SDC_FILE=constraints/$(1)_$(4).sdc \
  SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(4).sdc CLU_LIBS="$(5)" \
  $(call layout_script,scripts/write_sdc.tcl) > $(HANDOFF_DIR)/$(1)/$(1)_$(4).sdc.log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/$(1)/$(1)_$(4).sdc.log; exit 1; }
.PHONY: views
views: $(STRIPE_DIR)/views/clu_stripe.lef $(STRIPE_DIR)/6_final.gds $(TOP_DIR)/1_synth.v $(TOP_DIR)/7_eco.gds \
       scripts/write_sdc.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/clu_stripe $(HANDOFF_DIR)/clu_top
	cp $(STRIPE_DIR)/6_final.gds $(HANDOFF_DIR)/clu_stripe/clu_stripe.gds
	cp $(STRIPE_DIR)/views/clu_stripe.lef $(STRIPE_DIR)/6_final.v $(HANDOFF_DIR)/clu_stripe/
	mv $(HANDOFF_DIR)/clu_stripe/6_final.v $(HANDOFF_DIR)/clu_stripe/clu_stripe.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(STRIPE_DIR)/views/clu_stripe_$$corner.lib $(HANDOFF_DIR)/clu_stripe/ || exit 1; \
	  cp $(STRIPE_DIR)/6_final.spef $(HANDOFF_DIR)/clu_stripe/clu_stripe_$$corner.spef || exit 1; \
	  cp $(TOP_DIR)/7_eco.spef $(HANDOFF_DIR)/clu_top/clu_top_$$corner.spef || exit 1; \
	done
	cp $(TOP_DIR)/7_eco.gds $(HANDOFF_DIR)/clu_top/clu_top.gds
	cp $(TOP_DIR)/1_synth.v $(HANDOFF_DIR)/clu_top/clu_top_synth.v
	cp $(TOP_DIR)/7_eco.v $(HANDOFF_DIR)/clu_top/clu_top.v
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_sdc,clu_stripe,$(STRIPE_DIR)/6_final.odb,$(STRIPE_DIR)/6_final.spef,$$mode,$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)); \
	  $(call handoff_sdc,clu_top,$(TOP_DIR)/7_eco.odb,$(TOP_DIR)/7_eco.spef,$$mode,$(TOP_LIBS)); \
	done
	cd $(HANDOFF_DIR) && find clu_stripe clu_top -type f ! -name "*.log" | sort | xargs sha256sum > views.sha256
	sha256sum $(STRIPE_DIR)/6_final.odb $(STRIPE_DIR)/6_final.def $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.def \
	  > $(HANDOFF_DIR)/sources.sha256
	cat $(HANDOFF_DIR)/views.sha256

# the partition's timing model at each corner against its own sign-off
# timing: sign-off's netlist, parasitics and libraries on one side, the
# model behind a wrapper of the same ports on the other, both under the
# views' constraints with scan_en held low and zero port delays
# the model is written from the flow's extraction and sign-off extracts
# again, so the two may differ by a few ps; 8 ps is the hold uncertainty,
# the least margin that the top keeps for what no level models
VIEWS_TOLERANCE_PS ?= 8
VIEWS_CHECK_DIR     = $(BUILD)/views_check
VIEWS_CHECK_LIB    ?= $(STRIPE_DIR)/views/clu_stripe_$$corner.lib
.PHONY: views-check
views-check: scripts/port_timing.tcl
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; for corner in $(VIEW_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  libs=""; for lib in $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_$${tag}_nldm_2*.lib*; do \
	    case $$lib in *_SRAM_*) continue;; esac; \
	    own=$$(find $(SIGNOFF_OUT)/clu_stripe/liberty -name $$(basename $$lib) 2>/dev/null | head -1); \
	    libs="$$libs $${own:-$$lib}"; \
	  done; \
	  macros="$(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)"; \
	  env -u CLU_SCAN_FREE PORT_ROLE=layout PORT_RESULTS=$(VIEWS_CHECK_DIR)/$$corner.txt PORT_LIBS="$$libs $$macros" PORT_DESIGN=clu_stripe \
	    PORT_NETLIST=$(SIGNOFF_OUT)/clu_stripe/layout/final.v PORT_SPEF=$(SIGNOFF_OUT)/clu_stripe/parasitics/$$tag.spef \
	    PORT_SDC=$(STRIPE_DIR)/views/clu_stripe_views.sdc \
	    sta -no_init -no_splash -threads 1 -exit scripts/port_timing.tcl > $(VIEWS_CHECK_DIR)/$$corner.layout.log 2>&1 \
	    || { echo "views check: $$corner layout session failed, see $(VIEWS_CHECK_DIR)/$$corner.layout.log"; status=1; continue; }; \
	  env -u CLU_SCAN_FREE PORT_ROLE=model PORT_RESULTS=$(VIEWS_CHECK_DIR)/$$corner.txt PORT_LIBS="$(VIEWS_CHECK_LIB) $$macros" \
	    PORT_DESIGN=clu_stripe PORT_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v PORT_SDC=$(STRIPE_DIR)/views/clu_stripe_views.sdc \
	    PORT_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	    sta -no_init -no_splash -threads 1 -exit scripts/port_timing.tcl > $(VIEWS_CHECK_DIR)/$$corner.model.log 2>&1 || status=1; \
	  grep -h "^port timing" $(VIEWS_CHECK_DIR)/$$corner.model.log | sed "s/^/$$corner: /" | head -12; \
	done; exit $$status

# floorplan and scan targets on the placed partition
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lef/$(m).lef)
$(STRIPE_DIR)/3_place.def: $(STRIPE_DIR)/3_place.odb
check-floorplan: $(STRIPE_DIR)/3_place.odb
	CHECK_DEF=$(STRIPE_DIR)/3_place.def CHECK_CONFIG=flow/clu_stripe/config.mk LEF_FILES="$(LAYOUT_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same on the routed partition, where utilization is judged too
.PHONY: check-floorplan-routed
check-floorplan-routed: $(STRIPE_DIR)/6_final.def
	CHECK_DEF=$(STRIPE_DIR)/6_final.def CHECK_ROUTED=1 CHECK_CONFIG=flow/clu_stripe/config.mk LEF_FILES="$(LAYOUT_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# constraints, macros and supplies of the placed partition
SLOW_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)
check-placed: $(STRIPE_DIR)/3_place.odb
	CHECK_DEF=$(STRIPE_DIR)/3_place.def CHECK_CONFIG=flow/clu_stripe/config.mk LEF_FILES="$(LAYOUT_LEFS)" \
	  LIB_FILES="$(SLOW_LIBS) $(foreach m,$(MACRO_VIEWS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)" \
	  SDC_FILES="$(STRIPE_SDC) $(STRIPE_DIR)/3_place.sdc" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_placed.tcl

# the routed partition for the specification, drawn from its DEF
M6_BAND_PERIOD = $(shell sed -n 's/^export CLU_M6_BAND_PERIOD *= *//p' flow/clu_stripe/config.mk)
picture-stripe: $(STRIPE_DIR)/clu_stripe.png
$(STRIPE_DIR)/clu_stripe.png: $(STRIPE_DIR)/6_final.odb scripts/picture_stripe.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/picture_stripe.py $(STRIPE_DIR)/6_final.def $@ 1200 \
	  $(M6_BAND_PERIOD) $(LAYOUT_LEFS)

clean-stripe:
	rm -rf $(STRIPE_DIR)

# top level, equivalence and simulation checks
include flow/clu_top/top.mk
include tools/equivalence.mk
include tools/simulation.mk
include tools/power.mk

# flat timing of the top with its four routed stripes, one mode and corner a
# session and FLAT_JOBS sessions at a time; every session runs, and the
# target fails if any of them failed
# both levels come from their sign-off runs, netlists and extraction alike,
# because the flow's own extraction gives less via resistance than sign-off's
# and so put the top's clock leaves up to 14 ps early
FLAT_MODES   = func shift capture
FLAT_CORNERS = slow fast
FLAT_JOBS   ?= 3
.PHONY: flat-timing
flat-timing:
	mkdir -p $(BUILD)/flat_timing
	rm -f $(BUILD)/flat_timing/*.status
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(FLAT_JOBS) -L 1 sh -c 'mode=$$0 corner=$$1; \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  env -u CLU_SCAN_FREE CLU_MODE=$$mode CLU_CORNER=$$corner \
	    CLU_TOP_NETLIST=$(SIGNOFF_OUT)/clu_top/layout/final.v CLU_TOP_SPEF=$(SIGNOFF_OUT)/clu_top/parasitics/$$tag.spef \
	    CLU_STRIPE_NETLIST=$(SIGNOFF_OUT)/clu_stripe/layout/final.v \
	    CLU_STRIPE_SPEF=$(SIGNOFF_OUT)/clu_stripe/parasitics/$$tag.spef \
	    CLU_FLAT_REPORTS=$(BUILD)/flat_timing/$$mode/$$corner \
	    sta -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	    > $(BUILD)/flat_timing/$$mode-$$corner.log 2>&1; \
	  echo $$? > $(BUILD)/flat_timing/$$mode-$$corner.status'
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -h "^flat \|^flat_timing: \|^FLAT TIMING" $(BUILD)/flat_timing/$$mode-$$corner.log; \
	  [ "$$(cat $(BUILD)/flat_timing/$$mode-$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	done; done; exit $$status

# the stripe's bench: the top without stripe 1, which the bench connects as dut
STRIPE_SHELL = tb/clu_top_shell.sv tb/clu_stripe_nets.svh tb/clu_stripe_peer.sv
.PHONY: stripe-shell stripe-shell-check
stripe-shell:
	python3 scripts/stripe_shell.py $(STRIPE_SHELL)

stripe-shell-check:
	mkdir -p $(BUILD)/stripe_shell
	python3 scripts/stripe_shell.py $(addprefix $(BUILD)/stripe_shell/,$(notdir $(STRIPE_SHELL)))
	status=0; for file in $(STRIPE_SHELL); do \
	  diff -u $$file $(BUILD)/stripe_shell/$$(basename $$file) > $(BUILD)/stripe_shell/$$(basename $$file).diff \
	    || { echo "stripe shell: $$file differs from a fresh one, run make stripe-shell"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "stripe shell: $(STRIPE_SHELL) match their sources"
