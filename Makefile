# hmb_engine block: simulation, models, flow and sign-off

.PHONY: all test
all: test

-include tb/tb.mk
-include model/model.mk
-include model/model_check.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/views.mk
-include eco/eco.mk
-include verif/verif.mk
-include flow/signoff_checks.mk

# CI
# The steps write to separate folders, and .ci/run starts each as its own make.
FUNCTION_CORES ?= 6

# B1's proof, checker rule and monitor, each with its must-fail copy, in one make, since
# they share the patched sources, and ECO1's keep proof with its must-fail copy likewise.
.PHONY: test-function eco-checks-b1 eco-checks-eco1
test: test-function model-check proofs ci-place eco-checks-b1 eco-checks-eco1

eco-checks-b1: eco-proof-b1 eco-proof-b1-bad eco-checker-b1 eco-monitor-b1-bad
eco-checks-eco1: eco-proof-keep eco-proof-keep-bad

test-function:
	signoff run signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function

# SIGN-OFF
# From an empty build folder: A0 to GDS and the timing ECO on its routed database
# (flow variant eco, the A0 layout), then ECO1 on that layout (eco1) and ECO2 on
# ECO1's (b0, the B0 stepping). The sign-off command runs on all three, and the
# project's own checks on each layout: scan shift through every chain, four-state reset
# simulation, the proofs, clock insertion and skew, SLVT share, spares, outline and
# pins. Every check runs, and the target fails if any failed. SIGNOFF_ARGS=--record
# writes the runs' figures to runs/signoff.csv.
SIGNOFF_OUT     ?= build/signoff
SIGNOFF_ARGS    ?=
SIGNOFF_RESULTS  = $(CURDIR)/build/flow/results/asap7/hmb_engine

# One revision: configuration, its -D settings, flow variant, chain list database,
# design.json, verification targets, and the revision whose hand-off views are built
# first (A0 and B0), since sign-off compares the committed LEF abstract and Liberty
# models with them, and the checks that run after the sign-off run. The verification
# targets run beside the views and the sign-off run, with their output kept in
# build/verif/CONFIGURATION.log and printed when they end. The ECO proof and register
# testbench write the patched sources afresh, and the layout checks read the sign-off
# run's parasitics, so they come last.
# B1's sign-off run is the last step of make signoff, and B0's, which runs beside it
# at a lower priority, ends soon after it starts, so it takes more jobs.
SIGNOFF_LAST_JOBS ?= 12
define signoff_revision
mkdir -p $(CURDIR)/build/verif; \
{ $(MAKE) $(6) VERIF_DIR=$(CURDIR)/build/verif/$(1) SCAN_ODB=$(4) SCAN_NETLIST=$(SIGNOFF_RESULTS)/$(3)/6_final.v \
    RESET_X_DESIGN=$(5) >$(CURDIR)/build/verif/$(1).log 2>&1; echo $$? >$(CURDIR)/build/verif/$(1).rc; } & \
$(if $(7),$(MAKE) views VIEWS_REVISION=$(7) || status=1;) \
signoff run signoff/$(1).toml $(2) -j $(if $(filter hmb_engine_b1,$(1)),$(SIGNOFF_LAST_JOBS),8) \
    --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_ARGS) || status=1; \
wait; \
cat $(CURDIR)/build/verif/$(1).log; \
test "$$(cat $(CURDIR)/build/verif/$(1).rc 2>/dev/null)" = 0 || { echo "verification of $(1) failed"; status=1; }; \
$(if $(8),$(MAKE) $(8) || status=1;) \
$(MAKE) layout-checks LAYOUT_OUT=$(CURDIR)/build/checks/$(1) LAYOUT_ODB=$(SIGNOFF_RESULTS)/$(3)/6_final.odb \
    LAYOUT_FLOORPLAN_ODB=$(SIGNOFF_RESULTS)/base/2_floorplan.odb $(if $(9),LAYOUT_SPARES=$(9)) \
    CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/$(1)/parasitics/CORNER.spef || status=1
endef

# A0's timing ECO in two passes. The first repairs the flow's routed database (variant
# eco_first), timing the nets that it routes again from their placement. The second
# times the first one's routed database with that pass's own extraction and writes
# variant eco, the A0 layout.
.PHONY: eco-a0
eco-a0:
	$(MAKE) eco ECO_FROM=base ECO_VARIANT=eco_first ECO_CORES=$(ECO_LAYOUT_CORES)
	$(MAKE) eco ECO_FROM=eco_first ECO_VARIANT=eco ECO_CORES=$(ECO_LAYOUT_CORES)

.PHONY: signoff signoff-a0 signoff-eco1 signoff-b0 signoff-b1
# SIGNOFF_REVISIONS chooses the revisions that make signoff builds and signs off; a
# later revision needs the earlier ones (b1 is built on b0, b0 on eco1, eco1 on a0).
# After A0's timing ECO, A0's sign-off runs beside the ECO1 layout, ECO1's beside the
# B0 layout, and B0's beside the B1 layout. Those sign-off steps run at a lower
# priority, because the layouts are on the way to B1's sign-off and they are not.
# Each step's output is printed with its name in front and kept in
# build/signoff-logs/STEP.log.
# The flow runs on SIGNOFF_FLOW_CORES threads whatever FLOW_CORES is, the count that A0's
# committed views were built with. Every ECO stage runs on ECO_LAYOUT_CORES threads, so
# that it gives the same database as its repeat test (runs/15_eco_repeat.rst).
# The ECO stages' syntheses read only their patched sources, so they run one after the
# other beside the flow, whose steps up to detailed routing leave most cores idle.
SIGNOFF_REVISIONS ?= a0 eco1 b0 b1
ECO_LAYOUT_CORES  ?= 7
SIGNOFF_FLOW_CORES ?= 11
SIGNOFF_LOGS       = $(CURDIR)/build/signoff-logs
SIGNOFF_SYNTH      = $(CURDIR)/build/eco/synth-logs
signoff:
	@for rev in $(SIGNOFF_REVISIONS); do case $$rev in a0|eco1|b0|b1) ;; \
	    *) echo "signoff: unknown revision $$rev"; exit 1;; esac; done
	want() { case " $(SIGNOFF_REVISIONS) " in *" $$1 "*) return 0;; esac; return 1; }; \
	steps=""; \
	if want eco1 || want b0 || want b1; then steps="eco1"; fi; \
	if want b0 || want b1; then steps="$$steps eco2"; fi; \
	if want b1; then steps="$$steps b1"; fi; \
	mkdir -p $(SIGNOFF_SYNTH); rm -f $(SIGNOFF_SYNTH)/*.log $(SIGNOFF_SYNTH)/rc; \
	{ status=0; for step in $$steps; do \
	      $(MAKE) --no-print-directory eco-synth-$$step ECO_CORES=$(ECO_LAYOUT_CORES) \
	          >$(SIGNOFF_SYNTH)/$$step.log 2>&1 || { status=1; tail -20 $(SIGNOFF_SYNTH)/$$step.log; break; }; \
	  done; echo $$status >$(SIGNOFF_SYNTH)/rc; } & \
	status=0; \
	$(MAKE) final FLOW_CORES=$(SIGNOFF_FLOW_CORES) || status=1; \
	wait; \
	test "$$(cat $(SIGNOFF_SYNTH)/rc 2>/dev/null)" = 0 || { echo "signoff: ECO synthesis failed, see $(SIGNOFF_SYNTH)"; status=1; }; \
	exit $$status
	$(MAKE) eco-a0
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	want() { case " $(SIGNOFF_REVISIONS) " in *" $$1 "*) return 0;; esac; return 1; }; \
	step() { name=$$1; shift; echo "$$name" >> $(SIGNOFF_LOGS)/started; \
	    case $$name in signoff-a0|signoff-eco1|signoff-b0) priority="nice -n 10";; *) priority="";; esac; \
	    { status=0; $$priority $(MAKE) --no-print-directory "$$@" 2>&1 || status=$$?; echo $$status > $(SIGNOFF_LOGS)/$$name.rc; } \
	        | tee $(SIGNOFF_LOGS)/$$name.log | sed -u "s/^/[$$name] /"; \
	    test "$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null)" = 0; }; \
	if want a0; then step signoff-a0 signoff-a0 & fi; \
	if want eco1 || want b0 || want b1; then \
	    { step eco-layout-eco1 eco-layout-eco1 ECO_CORES=$(ECO_LAYOUT_CORES) ECO_SYNTHESIZED=1 && { \
	        if want eco1; then step signoff-eco1 signoff-eco1 & fi; \
	        if want b0 || want b1; then step eco-layout-eco2 eco-layout-eco2 ECO_CORES=$(ECO_LAYOUT_CORES) ECO_SYNTHESIZED=1 && { \
	            if want b0; then step signoff-b0 signoff-b0 & fi; \
	            if want b1; then step eco-layout-b1 eco-layout-b1 ECO_CORES=$(ECO_LAYOUT_CORES) ECO_SYNTHESIZED=1 && \
	                step signoff-b1 signoff-b1; fi; \
	            wait; }; fi; \
	        wait; }; } & \
	fi; \
	wait; \
	status=0; \
	for rev in $(SIGNOFF_REVISIONS); do \
	    case $$rev in a0) steps=signoff-a0;; eco1) steps="eco-layout-eco1 signoff-eco1";; \
	        b0) steps="eco-layout-eco1 eco-layout-eco2 signoff-b0";; \
	        b1) steps="eco-layout-eco1 eco-layout-eco2 eco-layout-b1 signoff-b1";; esac; \
	    for name in $$steps; do \
	        rc=$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null || echo "not run"); \
	        echo "signoff: $$name: $$rc"; test "$$rc" = 0 || status=1; \
	        test ! -f $(SIGNOFF_LOGS)/$$name.log || grep -E '^(SIGNOFF [A-Z]+|ECO PATCH (OPEN|FAIL)|[A-Z][A-Z0-9 ]* FAIL:)' \
	            $(SIGNOFF_LOGS)/$$name.log | sed 's/^/signoff:     /'; \
	    done; \
	done; \
	exit $$status

# The checks of one revision on a layout that is already built. The chain list of A0
# comes from its placement right after stitching, and that of each ECO from its
# database right after the patch stitched the new flops in.
signoff-a0:
	status=0; \
	$(call signoff_revision,hmb_engine,-D variant=eco,eco,$(SIGNOFF_RESULTS)/base/3_place.odb,design.json,verif,a0); \
	exit $$status

# The cap proof and the keep proofs run with -k, so that a failure of one still runs the others.
signoff-eco1:
	status=0; \
	$(call signoff_revision,hmb_engine_eco1,,eco1,$(SIGNOFF_RESULTS)/eco1/6_eco_patched.odb,build/eco/eco1/design.json,verif-layout,,-k eco-proof-eco1 eco-checks-eco1); \
	exit $$status

# The ECO1 proofs read only the arbiter and tag pipe RTL, and ECO2 leaves both as they
# are, so they run with ECO1 alone; run again here, they would rewrite ECO1's sources
# while make signoff may still be signing ECO1 off beside it. B1 leaves the tag pipe as
# it is too, so the keep proof holds for B1's.
signoff-b0:
	status=0; \
	$(call signoff_revision,hmb_engine_eco2,,b0,$(SIGNOFF_RESULTS)/b0/6_eco_patched.odb,build/eco/eco2/design.json,verif-layout,b0,eco-regs-eco2); \
	exit $$status

# B1 adds no flop, so its chains are B0's, read from the database right after its patch.
# The spare check knows which spares B1 uses (eco/b1_spares.txt). The cap proof writes its
# patched copies of B0 and B1 in a folder of its own, because B0's sign-off, which reads
# build/eco/eco2, may still run beside it.
signoff-b1:
	status=0; \
	$(call signoff_revision,hmb_engine_b1,,b1,$(SIGNOFF_RESULTS)/b1/6_eco_patched.odb,build/eco/b1/design.json,verif-layout,b1,eco-proof-b1 ECO_SIM_BUILD=$(CURDIR)/build/eco-proof,$(CURDIR)/eco/b1_spares.txt); \
	exit $$status
