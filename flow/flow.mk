# PHYSICAL FLOW
# ORFS does the work. Every stage writes its database under build/flow, and
# flow/stages.py first drops the results of the first stage whose inputs changed.

FLOW_SOURCE   := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT     := $(abspath $(FLOW_SOURCE)/..)
FLOW_VARIANT  ?= base
FLOW_CORES    ?= 8
FLOW_RESULTS   = $(FLOW_ROOT)/build/flow/results/asap7/hmb_engine/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so the list must come from the command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_VARIANT=$(FLOW_VARIANT) \
                 NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_STAGES    = python3 $(FLOW_SOURCE)/stages.py --results $(FLOW_RESULTS) \
                 --extra '$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route final north-pins place-report ci-place

synth floorplan place cts route:
	$(FLOW_STAGES) $@
	$(FLOW_ORFS) $@

# Global route alone, where changes to the tree and the repair are judged.
grt:
	$(FLOW_STAGES) route
	$(FLOW_ORFS) grt

final:
	$(FLOW_STAGES) final
	$(FLOW_ORFS) finish

north-pins:
	python3 $(FLOW_SOURCE)/north_pins.py

# A global route estimate of the placed design, with its pictures, in reports/.
place-report: place
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/congestion.tcl \
	    RUN_LOG_NAME_STEM=3_congestion OR_ARGS=-gui

# LAYOUT PICTURE
# A PNG of a final GDS without the M8 and M9 straps, with the fill cells left out and
# the macros drawn from the DEF, and the instances that LAYOUT_MARK names (glob
# patterns such as spare_*) marked in yellow.
LAYOUT_GDS     ?= $(FLOW_RESULTS)/6_final.gds
LAYOUT_DEF     ?= $(dir $(LAYOUT_GDS))6_final.def
LAYOUT_MARK    ?=
LAYOUT_PICTURE ?= $(FLOW_ROOT)/build/layout.png
LAYOUT_WIDTH   ?= 1200

.PHONY: layout-picture

layout-picture:
	$(PYTHON_EXE) $(FLOW_SOURCE)/layout_picture.py --gds $(LAYOUT_GDS) --def $(LAYOUT_DEF) --output $(LAYOUT_PICTURE) --width $(LAYOUT_WIDTH) \
	    $(if $(strip $(LAYOUT_MARK)),--mark $(foreach pattern,$(LAYOUT_MARK),'$(pattern)'))

# CI THROUGH GLOBAL PLACEMENT
# report_metrics only writes reports that CI does not read, and the databases are
# the same without it.
CI_ODB    = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_CHECKS = ci-check-func ci-check-shift ci-check-floorplan ci-check-early

.PHONY: $(CI_CHECKS)

ci-place:
	python3 $(FLOW_SOURCE)/north_pins.py --check
	$(FLOW_STAGES) place
	$(FLOW_ORFS) SKIP_REPORT_METRICS=1 3_3_place_gp
	$(MAKE) --no-print-directory -j 4 -k --output-sync=target $(CI_CHECKS)

# CHECKS OF THE PLACED DATABASE
# They share FLOW_CORES: one each, and the rest for signoff.
ci-check-func ci-check-shift:
	$(FLOW_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_SOURCE)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$(@:ci-check-%=%) \
	    CI_ODB=$(CI_ODB) CI_SDC=$(FLOW_ROOT)/constraints/$(@:ci-check-%=%).sdc

ci-check-floorplan:
	$(FLOW_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(FLOW_SOURCE)/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(CI_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb

ci-check-early:
	cd $(FLOW_ROOT) && signoff run signoff/hmb_engine.toml --early $(CI_ODB) -j $$(( $(FLOW_CORES) > 4 ? $(FLOW_CORES) - 3 : 1 ))
