# hmb_engine block: simulation, models, flow and sign-off

.PHONY: all test
all: test

-include tb/tb.mk
-include model/model.mk
-include model/model_check.mk
-include flow/flow.mk

# CI
.PHONY: test-function
test: test-function model-check ci-place

test-function:
	signoff run signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function
