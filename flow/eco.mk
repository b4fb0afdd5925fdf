# TIMING ECO ON THE ROUTED DATABASE
# The ECO stage reads the final database and SPEF of ECO_FROM and writes 6_1_fill.odb
# and 6_1_fill.sdc of ECO_VARIANT. The stock report and GDS steps then give 6_final.*
# there. The cell list is flow.mk's, so the Makefile must include flow.mk as well.

ECO_SOURCE  := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT    := $(abspath $(ECO_SOURCE)/..)
ECO_FROM    ?= base
ECO_VARIANT ?= eco
ECO_CORES   ?= 4
ECO_INPUT   ?= $(ECO_ROOT)/build/flow/results/asap7/hmb_engine/$(ECO_FROM)
ECO_RESULTS  = $(ECO_ROOT)/build/flow/results/asap7/hmb_engine/$(ECO_VARIANT)
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
               NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco

eco:
	@test -n '$(FLOW_DONT_USE)' || { echo "eco: FLOW_DONT_USE is empty, include flow/flow.mk"; exit 1; }
	@test '$(abspath $(ECO_INPUT))' != '$(abspath $(ECO_RESULTS))' || { echo "eco: ECO_FROM and ECO_VARIANT must differ"; exit 1; }
	@for file in 6_final.odb 6_final.spef; do \
	    test -f $(ECO_INPUT)/$$file || { echo "eco: no $(ECO_INPUT)/$$file"; exit 1; }; \
	done
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.*
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF=$(ECO_INPUT)/6_final.spef
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
