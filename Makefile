# hmb_engine block: simulation, models, flow and sign-off

.PHONY: all test
all: test

-include tb/tb.mk
-include model/model.mk
-include model/model_check.mk
-include flow/flow.mk
