# TIMING ECO ON THE ROUTED DATABASE
# The ECO stage reads the final database and SPEF of ECO_FROM and writes 6_1_fill.odb
# and 6_1_fill.sdc of ECO_VARIANT. The stock report and GDS steps then give 6_final.*
# there. The cell list is flow.mk's, so the Makefile must include flow.mk as well.

ECO_SOURCE  := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT    := $(abspath $(ECO_SOURCE)/..)
ECO_FROM    ?= base
ECO_VARIANT ?= eco
ECO_CORES   ?= 4
ECO_WORK    ?= $(ECO_ROOT)/build/flow
ECO_INPUT   ?= $(ECO_WORK)/results/asap7/hmb_engine/$(ECO_FROM)
ECO_RESULTS  = $(ECO_WORK)/results/asap7/hmb_engine/$(ECO_VARIANT)
ECO_REPORTS  = $(ECO_WORK)/reports/asap7/hmb_engine/$(ECO_VARIANT)
ECO_LOGS     = $(ECO_WORK)/logs/asap7/hmb_engine/$(ECO_VARIANT)
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk FLOW_VARIANT=$(ECO_VARIANT) \
               WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_OPENROAD ?= $(firstword $(wildcard $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad) openroad)
ECO_PYTHON   = $(ECO_OPENROAD) -exit -no_splash -threads $(ECO_CORES) -python

.PHONY: eco eco-route eco-route-selftest

eco:
	@test -n '$(FLOW_DONT_USE)' || { echo "eco: FLOW_DONT_USE is empty, include flow/flow.mk"; exit 1; }
	@test '$(abspath $(ECO_INPUT))' != '$(abspath $(ECO_RESULTS))' || { echo "eco: ECO_FROM and ECO_VARIANT must differ"; exit 1; }
	@for file in 6_final.odb 6_final.spef; do \
	    test -f $(ECO_INPUT)/$$file || { echo "eco: no $(ECO_INPUT)/$$file"; exit 1; }; \
	done
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.* $(ECO_PLACED)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF=$(ECO_INPUT)/6_final.spef \
	    ECO_NETS=$(ECO_NETS) ECO_PLACED=$(ECO_PLACED)
	$(eco_route)
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ROUTING OF THE CHANGED NETS
# eco.tcl leaves the changed nets unrouted in 6_eco_placed.odb and lists them in
# 6_eco_nets.txt. They are routed with every other wire held, and 6_eco_rerouted.txt
# lists them with any held net that had to be released. The result becomes
# 6_1_fill.odb only when the router left no marker, every rerouted net is connected,
# every other wire is as in ECO_FROM and no antenna rule is broken.
ECO_NETS     = $(ECO_RESULTS)/6_eco_nets.txt
ECO_PLACED   = $(ECO_RESULTS)/6_eco_placed.odb
ECO_ROUTED   = $(ECO_RESULTS)/6_eco_routed.odb
ECO_REROUTED = $(ECO_RESULTS)/6_eco_rerouted.txt
ECO_CHECK    = $(ECO_PYTHON) $(ECO_SOURCE)/eco_route_check.py --before $(ECO_INPUT)/6_final.odb --nets $(ECO_REROUTED)

define eco_route
rm -rf $(ECO_ROUTED) $(ECO_REROUTED) $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_route
mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
$(ECO_PYTHON) $(ECO_SOURCE)/eco_route.py --placed $(ECO_PLACED) --nets $(ECO_NETS) --output $(ECO_ROUTED) \
    --rerouted $(ECO_REROUTED) --work $(ECO_RESULTS)/6_eco_route --drc $(ECO_REPORTS)/6_eco_drc.rpt \
    --antennas $(ECO_REPORTS)/6_eco_route_antennas.log --openroad $(ECO_OPENROAD) --threads $(ECO_CORES) \
    $(if $(DETAILED_ROUTE_END_ITERATION),--end-iteration $(DETAILED_ROUTE_END_ITERATION)) \
    >$(ECO_LOGS)/6_eco_route.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_route.log; exit 1; }
grep "^eco_route:" $(ECO_LOGS)/6_eco_route.log
$(ECO_CHECK) --after $(ECO_ROUTED) --drc $(ECO_REPORTS)/6_eco_drc.rpt \
    --antennas $(ECO_REPORTS)/6_eco_antennas.log --report $(ECO_REPORTS)/6_eco_route_check.rpt
cp $(ECO_ROUTED) $(ECO_RESULTS)/6_1_fill.odb
endef

# The routing and its checks again, on the database that eco.tcl left.
eco-route:
	@test -f $(ECO_PLACED) || { echo "eco-route: no $(ECO_PLACED), run make eco first"; exit 1; }
	$(eco_route)

# DAMAGED INPUTS
# Each must stop the check with its own message: a router report with one marker,
# a changed net whose via to M1 is removed, and a held net that lost a segment.
ECO_BAD   = $(ECO_RESULTS)/selftest
ECO_FAULT = $(ECO_PYTHON) $(ECO_SOURCE)/eco_route_faults.py --odb $(ECO_ROUTED) --nets $(ECO_REROUTED)

eco-route-selftest:
	@test -f $(ECO_ROUTED) || { echo "eco-route-selftest: no $(ECO_ROUTED), run make eco first"; exit 1; }
	mkdir -p $(ECO_BAD)
	printf 'violation type: Short\n    srcs: net_a net_b\n    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' >$(ECO_BAD)/marker.rpt
	: >$(ECO_BAD)/clean.rpt
	$(ECO_FAULT) open --output $(ECO_BAD)/open.odb
	$(ECO_FAULT) held --output $(ECO_BAD)/held.odb
	set -e; \
	expect() { \
	    case=$$1; after=$$2; drc=$$3; message=$$4; \
	    if $(ECO_CHECK) --after $$after --drc $$drc --antennas $(ECO_BAD)/$$case.antennas \
	        --report $(ECO_BAD)/$$case.rpt >$(ECO_BAD)/$$case.log 2>&1; then \
	        echo "SELFTEST FAIL: the $$case case passed"; exit 1; fi; \
	    grep -q -- "$$message" $(ECO_BAD)/$$case.log || { echo "SELFTEST FAIL: the $$case case lacks '$$message'"; exit 1; }; \
	    echo "selftest: the $$case case failed as it should"; \
	}; \
	expect marker $(ECO_ROUTED) $(ECO_BAD)/marker.rpt "detailed routing left 1 markers"; \
	expect open $(ECO_BAD)/open.odb $(ECO_BAD)/clean.rpt "ECO ROUTE FAIL: changed net .* is not connected"; \
	expect held $(ECO_BAD)/held.odb $(ECO_BAD)/clean.rpt "ECO ROUTE FAIL: held net .*: wiring differs"; \
	echo "SELFTEST PASS"
