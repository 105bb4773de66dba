# scan shift and four-state checks in the simulator
# included by the repository Makefile after tools/flow.mk and tools/equivalence.mk

SIM_DIR      ?= $(BUILD)/equiv
SIM_THREADS  ?= $(NUM_CORES)
SIM_CELLS     = $(SIM_DIR)/cells.v
SIM_MODELS    = $(sort $(wildcard rtl/models/*.v))
KIT_CELL_MODELS = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                  $(ASAP7_DIR)/verilog/stdcell/empty.v

.PHONY: scan-sim-stripe scan-sim-top xcheck port-check

# cell models for every threshold voltage of the kit
$(SIM_CELLS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ $(KIT_CELL_MODELS)

# scan shift through every chain of the placed partition
# the expected length of each chain comes from the netlist's own flop count,
# shared out evenly over the chains as the stitch does
SCAN_STRIPE_NETLIST ?= $(EQUIV_DIR)/clu_stripe/3_place.v
SCAN_STRIPE_CHAINS  ?= 8
SCAN_FLOP_CELLS      = ^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[[:space:]]
scan-sim-stripe: $(SCAN_STRIPE_NETLIST) $(SIM_CELLS) tb/checks/scan_shift_tb.sv
	rm -rf $(SIM_DIR)/scan_stripe
	mkdir -p $(SIM_DIR)/scan_stripe
	flops=$$(grep -cE '$(SCAN_FLOP_CELLS)' $(SCAN_STRIPE_NETLIST)); \
	start=$$(date +%s); \
	status=0; \
	$(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify --top scan_shift_tb \
	  -DSCAN_DUT=clu_stripe -GCHAINS=$(SCAN_STRIPE_CHAINS) +scan_flops=$$flops \
	  $(SIM_CELLS) $(SIM_MODELS) $(SCAN_STRIPE_NETLIST) tb/checks/scan_shift_tb.sv \
	  > $(SIM_DIR)/scan_stripe/sim.log 2>&1 || status=$$?; \
	grep -h "scan shift\|rror" $(SIM_DIR)/scan_stripe/sim.log; \
	echo "scan shift: clu_stripe, simulator exit $$status, $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 && grep -q "^scan shift: all $(SCAN_STRIPE_CHAINS) chains pass" $(SIM_DIR)/scan_stripe/sim.log

# scan shift through every chain of the routed top and its four stripes
# chain 4 s + m runs through chains 2 m and 2 m + 1 of stripe s, then through
# column 4 s + m of the top's own flops, which the top stitch cuts into equal
# counts (the stripe's chains are shared out as in scan-sim-stripe)
# the netlists come from route-stripe and route-top, which this target does not run
SCAN_TOP_NETLIST        ?= $(TOP_DIR)/7_eco.v
SCAN_TOP_STRIPE_NETLIST ?= $(STRIPE_DIR)/6_final.v
SCAN_TOP_CHAINS         ?= 16
SCAN_TOP_STRIPES         = 4
scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_STRIPE_NETLIST) $(SIM_CELLS) tb/checks/scan_shift_tb.sv
	rm -rf $(SIM_DIR)/scan_top
	mkdir -p $(SIM_DIR)/scan_top
	top=$$(grep -cE '$(SCAN_FLOP_CELLS)' $(SCAN_TOP_NETLIST)); \
	stripe=$$(grep -cE '$(SCAN_FLOP_CELLS)' $(SCAN_TOP_STRIPE_NETLIST)); \
	stripes=$$(grep -cE '^ *clu_stripe[[:space:]]' $(SCAN_TOP_NETLIST)); \
	if [ $$stripes -ne $(SCAN_TOP_STRIPES) ]; then \
	  echo "scan shift: clu_top FAILS, $$stripes stripe instances in $(SCAN_TOP_NETLIST)"; \
	  exit 1; \
	fi; \
	per_stripe=$$(($(SCAN_TOP_CHAINS) / $(SCAN_TOP_STRIPES))); \
	joined=$$(($(SCAN_STRIPE_CHAINS) / per_stripe)); \
	lengths=""; \
	for chain in $$(seq 0 $$(($(SCAN_TOP_CHAINS) - 1))); do \
	  part=$$((chain % per_stripe)); \
	  inner=$$((((part + 1) * joined * stripe) / $(SCAN_STRIPE_CHAINS) - (part * joined * stripe) / $(SCAN_STRIPE_CHAINS))); \
	  column=$$((((chain + 1) * top) / $(SCAN_TOP_CHAINS) - (chain * top) / $(SCAN_TOP_CHAINS))); \
	  lengths="$$lengths +length_$$chain=$$((inner + column))"; \
	done; \
	echo "scan shift: clu_top $$top flops, clu_stripe $$stripe flops, expected$$lengths" \
	  > $(SIM_DIR)/scan_top/lengths.txt; \
	start=$$(date +%s); \
	status=0; \
	$(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify --top scan_shift_tb \
	  -DSCAN_DUT=clu_top -GCHAINS=$(SCAN_TOP_CHAINS) +scan_flops=$$((top + stripes * stripe)) $$lengths \
	  $(SIM_CELLS) $(SIM_MODELS) $(SCAN_TOP_STRIPE_NETLIST) $(SCAN_TOP_NETLIST) tb/checks/scan_shift_tb.sv \
	  > $(SIM_DIR)/scan_top/sim.log 2>&1 || status=$$?; \
	grep -h "scan shift\|rror" $(SIM_DIR)/scan_top/sim.log; \
	echo "scan shift: clu_top, simulator exit $$status, $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 && grep -q "^scan shift: all $(SCAN_TOP_CHAINS) chains pass" $(SIM_DIR)/scan_top/sim.log

# control outputs of the RTL top after reset from an unknown start
XCHECK_RTL ?= $(TOP_RTL) $(STRIPE_RTL)
xcheck: $(SIM_CELLS) tb/checks/xcheck_tb.sv
	rm -rf $(SIM_DIR)/xcheck
	mkdir -p $(SIM_DIR)/xcheck
	start=$$(date +%s); \
	status=0; \
	$(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify --top xcheck_tb \
	  $(SIM_CELLS) $(SIM_MODELS) $(sort $(XCHECK_RTL)) tb/checks/xcheck_tb.sv \
	  > $(SIM_DIR)/xcheck/sim.log 2>&1 || status=$$?; \
	grep -h "xcheck\|rror" $(SIM_DIR)/xcheck/sim.log; \
	echo "xcheck: clu_top, simulator exit $$status, $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 && grep -q "^xcheck: passes" $(SIM_DIR)/xcheck/sim.log

# stripe port rules in every bench run of the top, outside sign-off, whose
# design check refuses a bench that binds into the design
port-check: tb/checks/stripe_port_monitor.sv tb/checks/stripe_port_bind.sv tb/checks/stripe_port_monitor_tb.sv
	tools/port_check.sh $(SIM_DIR)/port_check $(SIM_THREADS)
