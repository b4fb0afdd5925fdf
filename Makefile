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

.PHONY: test-function
test: test-function model-check proofs ci-place

test-function:
	signoff run signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/signoff/function

# SIGN-OFF
# From an empty build folder to GDS and the timing ECO on the routed database, then the
# sign-off run and the project's own checks on the ECO's layout. Every check runs, and
# the target fails if any failed. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_OUT     ?= build/signoff/hmb_engine
SIGNOFF_ARGS    ?=
SIGNOFF_VARIANT ?= eco
SIGNOFF_RESULTS  = $(CURDIR)/build/flow/results/asap7/hmb_engine/$(SIGNOFF_VARIANT)

.PHONY: signoff
signoff:
	$(MAKE) final
	$(MAKE) eco ECO_FROM=base ECO_VARIANT=$(SIGNOFF_VARIANT) ECO_CORES=$(FLOW_CORES)
	status=0; \
	signoff run signoff/hmb_engine.toml -D variant=$(SIGNOFF_VARIANT) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) verif SCAN_NETLIST=$(SIGNOFF_RESULTS)/6_final.v || status=1; \
	$(MAKE) layout-checks LAYOUT_ODB=$(SIGNOFF_RESULTS)/6_final.odb CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/CORNER.spef || status=1; \
	exit $$status
