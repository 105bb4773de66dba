# sign-off runs for CI, included by the root Makefile

# the flow's own variant of the constraints leaves scan_en free; sign-off
# reads them as committed, with case analysis in every mode
SIGNOFF       ?= env -u CLU_SCAN_FREE signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_OUT   ?= build/signoff
STRIPE_PLACED ?= build/clu_stripe/3_place.def
TOP_NETLIST   ?= build/clu_top/1_synth.v

.PHONY: signoff-rtl signoff-early

# lock, design and bench at both levels
signoff-rtl:
	$(SIGNOFF) run signoff/clu_stripe.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_stripe.rtl
	$(SIGNOFF) run signoff/clu_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_top.rtl

# coverage and mutants at both levels; both need every bench run to pass, and
# each mutant repeats the runs, so this is the longest step of CI
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/clu_stripe.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_stripe.function
	$(SIGNOFF) run signoff/clu_top.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_top.function

# constraints and taps before routing, on the placed stripe and the synthesized top
signoff-early: place-stripe synth-top
	$(SIGNOFF) run signoff/clu_stripe.toml --early $(STRIPE_PLACED) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_stripe.early
	$(SIGNOFF) run signoff/clu_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_top.early

# whole sign-off of every level from the sources, then the project's own checks
# the partition's views are written after its sign-off, from that run's extraction
# every step runs whatever an earlier one gave, and the target fails at the
# end if any of them failed, so one run lists all the next work
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs
SIGNOFF_FLAGS  ?=
SIGNOFF_RECORD  = $(SIGNOFF_OUT)/own_checks.txt
POWER_LOADS_LOG = $(BUILD)/power/loads.log
SIDE_CHECKS_LOG = $(SIGNOFF_OUT)/side_checks.log

# load power reads only the routed netlists and their extraction, so it runs
# beside the top's sign-off on POWER_SIM_THREADS of its own, and so do the own
# checks that read only the layouts and the stripe's run (SIDE_CHECKS). Flat
# timing reads the top's run too, the top's drop with spread load reads the
# bump map and the power of both runs, and the static drop through both
# levels reads the spread drop, so those follow the top's run. A check after a
# colon must have passed first; otherwise the one before it is recorded as
# not run.
SIDE_CHECKS    ?= check-floorplan-routed check-bump-map scan-sim-stripe scan-sim-top xcheck prove-lane-flags views views-check
SIGNOFF_CHECKS ?= flat-timing top-ir:check-bump-map static-drop:top-ir
own_checks = MAKE="$(MAKE)" scripts/own_checks.sh $(SIGNOFF_RECORD)
.PHONY: signoff
signoff:
	@status=0; mkdir -p $(SIGNOFF_OUT) $(dir $(POWER_LOADS_LOG)); rm -f $(SIGNOFF_RECORD); \
	$(MAKE) --no-print-directory gds-stripe || status=1; \
	$(SIGNOFF) run signoff/clu_stripe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/clu_stripe || status=1; \
	$(MAKE) --no-print-directory views-stripe gds-top eco-top || status=1; \
	$(own_checks) power-loads > $(POWER_LOADS_LOG) 2>&1 & loads=$$!; \
	$(own_checks) $(SIDE_CHECKS) > $(SIDE_CHECKS_LOG) 2>&1 & side=$$!; \
	$(SIGNOFF) run signoff/clu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/clu_top || status=1; \
	wait $$side || status=1; \
	$(own_checks) $(SIGNOFF_CHECKS) || status=1; \
	wait $$loads || status=1; \
	tail -4 $(POWER_LOADS_LOG); \
	echo "own checks:"; cat $(SIGNOFF_RECORD); \
	exit $$status

# the lane's registered in-flight flags against the stage-tag compares they
# replaced, proven by induction on the RTL
.PHONY: prove-lane-flags
prove-lane-flags:
	scripts/prove_lane_flags.sh $(BUILD)/proofs/lane_flags

# bump map
# sign-off and make top-ir both read the bumps from signoff/clu_top.toml;
# bump-map writes them there from the routed top's DEF, and check-bump-map
# fails where the map leaves one 50 um array, or part of the DEF's die uncovered
BUMP_DEF ?= $(TOP_DIR)/7_eco.def
.PHONY: bump-map check-bump-map
bump-map:
	python3 scripts/bump_sources.py write $(BUMP_DEF) signoff/clu_top.toml
check-bump-map:
	python3 scripts/bump_sources.py check $(BUMP_DEF) signoff/clu_top.toml

# the check on bad inputs: the map of the earlier die, the interleaved map of
# release 1.1, feed points between the straps and a missing DEF must each fail it
BUMP_CASES = tests/cases/bump_map
.PHONY: check-bump-map-cases
check-bump-map-cases:
	@mkdir -p $(BUILD)/bump_map
	! python3 scripts/bump_sources.py check $(BUMP_DEF) $(BUMP_CASES)/806um_map.toml > $(BUILD)/bump_map/806um.log
	grep -q "^bump map: part of the die is beyond half a diagonal from every bump$$" $(BUILD)/bump_map/806um.log
	! python3 scripts/bump_sources.py check $(BUMP_DEF) $(BUMP_CASES)/interleaved_map.toml > $(BUILD)/bump_map/interleaved.log
	grep -q "^bump map: bump centres are off one 50 um array" $(BUILD)/bump_map/interleaved.log
	grep -q "^bump map: VDD bump at .* um apart, under the 50 um pitch$$" $(BUILD)/bump_map/interleaved.log
	! python3 scripts/bump_sources.py check $(BUMP_DEF) $(BUMP_CASES)/off_strap.toml > $(BUILD)/bump_map/off_strap.log
	grep -q "^bump map: VSS 4 feed points off its M9 straps" $(BUILD)/bump_map/off_strap.log
	! python3 scripts/bump_sources.py check $(BUMP_CASES)/missing.def signoff/clu_top.toml > $(BUILD)/bump_map/missing.log
	grep -q "^bump map: FAIL, .*missing.def" $(BUILD)/bump_map/missing.log
	@cat $(BUILD)/bump_map/*.log

# the top's static drop with each partition's load spread along its supply
# pins, which sign-off draws at one point a pin; inputs are the top's and the
# partition's sign-off power runs and the bump map in signoff/clu_top.toml
# (TOP_IR_BUMPS_VDD or _VSS names a file of bump centres in its place)
TOP_IR_OUT   ?= build/top_ir
TOP_IR_POWER ?= $(SIGNOFF_OUT)/clu_top/power/instances.tsv
TOP_IR_BLOCK ?= $(SIGNOFF_OUT)/clu_stripe/report.json
TOP_IR_LEFS   = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
                $(ASAP7_DIR)/lef/fakeram_256x128.lef build/clu_stripe/views/clu_stripe.lef
top_ir_env = IR_NET=$(1) IR_DEF=build/clu_top/7_eco.def IR_LEFS="$(TOP_IR_LEFS)" \
  IR_LIB=$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz IR_SETRC=$(ASAP7_DIR)/setRC.tcl \
  IR_POWER=$(TOP_IR_POWER) IR_PARTITION=clu_stripe IR_TABLE=fakeram_256x128 IR_PAD=16 IR_PIECE=5.4 IR_VOLTS=0.7 \
  IR_PARTITION_MW=$$(python3 -c 'import json; print(json.load(open("$(TOP_IR_BLOCK)"))["figures"]["power_mw"])') \
  IR_TABLE_MW=$$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/clu_top.toml", "rb"))["power"]["macro_mw"]["fakeram_256x128"])') \
  IR_LIMIT_PCT=$$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/clu_top.limits.toml", "rb"))["limits"]["ir_drop_pct"])') \
  IR_BUMPS="$(if $(TOP_IR_BUMPS_$(1)),$$(cat $(TOP_IR_BUMPS_$(1))),$$(python3 scripts/bump_sources.py centres signoff/clu_top.toml $(1)))" \
  IR_OUT=$(TOP_IR_OUT)/$(1)
.PHONY: top-ir
top-ir:
	@rm -rf $(TOP_IR_OUT); mkdir -p $(TOP_IR_OUT); status=0; \
	$(call top_ir_env,VDD) $(call layout_script,scripts/top_ir.tcl) > $(TOP_IR_OUT)/VDD.log 2>&1 & vdd=$$!; \
	$(call top_ir_env,VSS) $(call layout_script,scripts/top_ir.tcl) > $(TOP_IR_OUT)/VSS.log 2>&1 & vss=$$!; \
	wait $$vdd || status=1; wait $$vss || status=1; \
	grep -h "^top ir:" $(TOP_IR_OUT)/VDD.log $(TOP_IR_OUT)/VSS.log; \
	[ $$status = 0 ] || echo "top ir: FAIL, see $(TOP_IR_OUT)/*.log"; exit $$status

# static drop of each rail through both levels at 1.25 times full-load
# power, against the specification's 3.0%: the partition's worst drop from its
# own run plus the top's drop at each partition's pins, from the top's run and
# from make top-ir, which spreads the partition load along the pins
DROP_LOAD       ?= 1.25
DROP_LIMIT_PCT  ?= 3.0
DROP_VOLTS      ?= 0.7
DROP_PARTITIONS ?= u_stripe0 u_stripe1 u_stripe2 u_stripe3
static_drop = python3 scripts/static_drop.py --stripe-config signoff/clu_stripe.toml --top-config signoff/clu_top.toml \
  --partitions $(DROP_PARTITIONS) --volts $(DROP_VOLTS) --load $(DROP_LOAD) --limit-pct $(DROP_LIMIT_PCT)
DROP_CASES = tests/cases/static_drop
.PHONY: static-drop static-drop-cases
static-drop:
	$(static_drop) --stripe-report $(SIGNOFF_OUT)/clu_stripe/report.json --top-ir $(SIGNOFF_OUT)/clu_top/ir \
	  --spread-ir $(TOP_IR_OUT)

# the check on bad inputs: a drop over the limit at one partition, a missing
# folder and an unreadable voltage must each fail it
static-drop-cases:
	@mkdir -p $(BUILD)/static_drop
	! $(static_drop) --stripe-report $(DROP_CASES)/stripe_report.json --top-ir $(DROP_CASES)/top_ir \
	  > $(BUILD)/static_drop/over.log
	grep -q "^static drop: FAIL, over 3%: VDD at u_stripe2 (sign-off): 3.05%$$" $(BUILD)/static_drop/over.log
	! $(static_drop) --stripe-report $(DROP_CASES)/stripe_report.json --top-ir $(DROP_CASES)/missing \
	  > $(BUILD)/static_drop/missing.log
	grep -q "^static drop: FAIL, input: " $(BUILD)/static_drop/missing.log
	! $(static_drop) --stripe-report $(DROP_CASES)/stripe_report.json --top-ir $(DROP_CASES)/top_ir_unparsed \
	  > $(BUILD)/static_drop/unparsed.log
	grep -q "^static drop: FAIL, input: .*not understood" $(BUILD)/static_drop/unparsed.log
	@cat $(BUILD)/static_drop/*.log
