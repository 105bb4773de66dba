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

# constraints and taps before routing, on the placed stripe and the synthesized top
signoff-early: place-stripe synth-top
	$(SIGNOFF) run signoff/clu_stripe.toml --early $(STRIPE_PLACED) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_stripe.early
	$(SIGNOFF) run signoff/clu_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_top.early

# whole sign-off of every level from the sources, then the project's own checks
# every step runs whatever an earlier one gave, and the target fails at the
# end if any of them failed, so one run lists all the next work
SIGNOFF_CHECKS ?= flat-timing scan-sim-stripe scan-sim-top xcheck power-loads
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-stripe views-stripe || status=1; \
	$(SIGNOFF) run signoff/clu_stripe.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_stripe || status=1; \
	$(MAKE) --no-print-directory gds-top eco-top || status=1; \
	$(SIGNOFF) run signoff/clu_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/clu_top || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
