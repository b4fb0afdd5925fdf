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
# The repairs time with these parasitics: the sign-off extraction where it exists.
ECO_SPEF    ?= $(ECO_INPUT)/6_final.spef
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
	@for file in $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_final.sdc $(ECO_SPEF); do \
	    test -f $$file || { echo "eco: no $$file"; exit 1; }; \
	done
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.* $(ECO_PLACED)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SDC=$(ECO_INPUT)/6_final.sdc ECO_SPEF=$(ECO_SPEF) \
	    ECO_NETS=$(ECO_NETS) ECO_PLACED=$(ECO_PLACED)
	$(eco_route_only)
	$(eco_finish)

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

define eco_route_only
rm -rf $(ECO_ROUTED) $(ECO_REROUTED) $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_route
mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
$(ECO_PYTHON) $(ECO_SOURCE)/eco_route.py --placed $(ECO_PLACED) --nets $(ECO_NETS) --output $(ECO_ROUTED) \
    --before $(ECO_INPUT)/6_final.odb \
    --rerouted $(ECO_REROUTED) --work $(ECO_RESULTS)/6_eco_route --drc $(ECO_REPORTS)/6_eco_drc.rpt \
    --antennas $(ECO_REPORTS)/6_eco_route_antennas.log --openroad $(ECO_OPENROAD) --threads $(ECO_CORES) \
    $(if $(DETAILED_ROUTE_END_ITERATION),--end-iteration $(DETAILED_ROUTE_END_ITERATION)) \
    >$(ECO_LOGS)/6_eco_route.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_route.log; exit 1; }
grep "^eco_route:" $(ECO_LOGS)/6_eco_route.log
endef

ECO_CHECK_ROUTED = $(ECO_CHECK) --after $(ECO_ROUTED) --drc $(ECO_REPORTS)/6_eco_drc.rpt \
                   --antennas $(ECO_REPORTS)/6_eco_antennas.log --report $(ECO_REPORTS)/6_eco_route_check.rpt

define eco_route
$(eco_route_only)
$(ECO_CHECK_ROUTED)
cp $(ECO_ROUTED) $(ECO_RESULTS)/6_1_fill.odb
endef

# REPORTS AND GDS
# The route check only reads the routed database, so it runs beside the stock report
# and GDS steps, which read a copy. When it fails, the stage fails after them and the
# copy and every 6_final file are removed, so that no later stage starts from them.
ECO_CHECK_RC = $(ECO_RESULTS)/6_eco_route_check.rc

define eco_finish
cp $(ECO_ROUTED) $(ECO_RESULTS)/6_1_fill.odb
rm -f $(ECO_CHECK_RC); \
{ $(ECO_CHECK_ROUTED) >$(ECO_LOGS)/6_eco_route_check.log 2>&1; echo $$? >$(ECO_CHECK_RC); } & \
status=0; \
$(ECO_ORFS) do-6_report do-gds || status=1; \
wait; \
cat $(ECO_LOGS)/6_eco_route_check.log; \
test "$$(cat $(ECO_CHECK_RC) 2>/dev/null)" = 0 || { echo "route check failed"; \
    rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*; status=1; }; \
exit $$status
cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
endef

# The routing and its checks again, on the database that eco.tcl left.
eco-route:
	@test -f $(ECO_PLACED) || { echo "eco-route: no $(ECO_PLACED), run make eco first"; exit 1; }
	$(eco_route)

# DAMAGED INPUTS
# Each must stop the check with its own message: a router report with one marker,
# a changed net whose via to M1 is removed, a held net that lost a segment, and a
# start database in which a cell of a changed net stood one site away, so that a
# held wire lies beside a moved cell.
ECO_BAD   = $(ECO_RESULTS)/selftest
ECO_FAULT = $(ECO_PYTHON) $(ECO_SOURCE)/eco_route_faults.py --odb $(ECO_ROUTED) --nets $(ECO_REROUTED)

eco-route-selftest:
	@test -f $(ECO_ROUTED) || { echo "eco-route-selftest: no $(ECO_ROUTED), run make eco first"; exit 1; }
	mkdir -p $(ECO_BAD)
	printf 'violation type: Short\n    srcs: net_a net_b\n    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' >$(ECO_BAD)/marker.rpt
	: >$(ECO_BAD)/clean.rpt
	$(ECO_FAULT) open --output $(ECO_BAD)/open.odb
	$(ECO_FAULT) held --output $(ECO_BAD)/held.odb
	$(ECO_FAULT) beside --before $(ECO_INPUT)/6_final.odb --output $(ECO_BAD)/beside_before.odb
	set -e; \
	expect() { \
	    case=$$1; after=$$2; drc=$$3; message=$$4; before=$${5:-$(ECO_INPUT)/6_final.odb}; \
	    if $(ECO_CHECK) --before $$before --after $$after --drc $$drc --antennas $(ECO_BAD)/$$case.antennas \
	        --report $(ECO_BAD)/$$case.rpt >$(ECO_BAD)/$$case.log 2>&1; then \
	        echo "SELFTEST FAIL: the $$case case passed"; exit 1; fi; \
	    grep -q -- "$$message" $(ECO_BAD)/$$case.log || { echo "SELFTEST FAIL: the $$case case lacks '$$message'"; exit 1; }; \
	    echo "selftest: the $$case case failed as it should"; \
	}; \
	expect marker $(ECO_ROUTED) $(ECO_BAD)/marker.rpt "detailed routing left 1 markers"; \
	expect open $(ECO_BAD)/open.odb $(ECO_BAD)/clean.rpt "ECO ROUTE FAIL: changed net .* is not connected"; \
	expect held $(ECO_BAD)/held.odb $(ECO_BAD)/clean.rpt "ECO ROUTE FAIL: held net .*: wiring differs"; \
	expect beside $(ECO_ROUTED) $(ECO_BAD)/clean.rpt "ECO ROUTE FAIL: held net .* lies within .* um of a pin or obstruction" \
	    $(ECO_BAD)/beside_before.odb; \
	echo "SELFTEST PASS"

# FUNCTIONAL ECOS
# ECO1 turns the A0 layout (variant base) into variant eco1, and ECO2 turns that into
# b0. Each synthesizes its patched sources into its own variant, where 1_2_yosys.v is
# then the netlist that the layout must match. eco_patch.py edits the start database,
# eco.tcl repairs timing on it with the start's SPEF for every net that the patch left
# alone, the changed nets are routed as for the timing ECO, and the stock steps write
# the reports and GDS. The patched sources come from eco-src in eco/eco.mk.
# ECO1 starts from the signed-off A0 layout, the timing ECO's variant (ECO_A0), whose
# netlist is still the A0 synthesis of variant base. The clock tree and the placement
# are frozen, so eco.tcl resizes and adds no clock cell and moves no start cell
# (ECO_FUNCTIONAL = 1).
ECO_LAYOUT_STEPS = eco1 eco2
ECO_SYNTH_STEPS  = $(ECO_LAYOUT_STEPS) b1
ECO_A0 ?= eco
eco-layout-eco1: ECO_FROM = $(ECO_A0)
eco-layout-eco1: ECO_START_SYNTH = $(ECO_WORK)/results/asap7/hmb_engine/base
eco-layout-eco1 eco-synth-eco1: ECO_VARIANT = eco1
eco-layout-eco2: ECO_FROM = eco1
eco-layout-eco2: ECO_START_SYNTH = $(ECO_WORK)/results/asap7/hmb_engine/eco1
eco-layout-eco2 eco-synth-eco2: ECO_VARIANT = b0

ECO_PATCH_LIMIT ?= 300
# A patch size that misses the limit is a pending miss of the project's own, under the
# key PREFIX_patch_cells, and only then is the layout built on.
ECO_LIMIT_LISTED = $(if $(shell grep -s '^$(ECO_PREFIX)_patch_cells[[:space:]]' $(ECO_ROOT)/signoff/pending),1,0)
# Synthesis merges the miss control's early_valid with the fill check's check_request,
# which hold the same bit. A0's synthesis keeps check_request, ECO1's early_valid.
ECO_MERGED_REGISTERS ?= u_integrity.check_request=u_miss_ctrl.early_valid
ECO_START_SYNTH ?= $(ECO_INPUT)
ECO_PATCH = $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco_patch.py ECO_START=$(ECO_START_SYNTH) ECO_NEW=$(ECO_RESULTS) \
            ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_CELL_LIMIT=$(ECO_PATCH_LIMIT) ECO_METAL=$(ECO_METAL) \
            ECO_MERGED_REGISTERS='$(ECO_MERGED_REGISTERS)' ECO_LIMIT_LISTED=$(ECO_LIMIT_LISTED)

.PHONY: $(ECO_LAYOUT_STEPS:%=eco-layout-%) $(ECO_SYNTH_STEPS:%=eco-synth-%) eco-patch eco-patch-selftest \
        eco-patch-metal-selftest

# The synthesis reads only the patched sources, so make signoff runs it beside the
# flow and then passes ECO_SYNTHESIZED=1, which keeps the layout step from cleaning
# the variant and synthesizing it again.
ECO_SYNTHESIZED ?= 0

$(ECO_SYNTH_STEPS:%=eco-synth-%): eco-synth-%: eco-src-%
	@test -n '$(FLOW_DONT_USE)' || { echo "$@: FLOW_DONT_USE is empty, include flow/flow.mk"; exit 1; }
	rm -rf $(ECO_RESULTS)
	files=$$(python3 -c "import json; print(' '.join('$(abspath $(ECO_SIM_BUILD))/$*/src/' + name \
	    for name in json.load(open('$(ECO_SIM_BUILD)/$*/src/design.json'))['files']))") && \
	    $(ECO_ORFS) synth VERILOG_FILES="$$files"

$(ECO_LAYOUT_STEPS:%=eco-layout-%): eco-layout-%: $(if $(filter 1,$(ECO_SYNTHESIZED)),eco-src-%,eco-synth-%)
	@test -n '$(FLOW_DONT_USE)' || { echo "$@: FLOW_DONT_USE is empty, include flow/flow.mk"; exit 1; }
	@for file in $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_final.sdc $(ECO_INPUT)/6_final.spef \
	    $(ECO_START_SYNTH)/1_1_yosys_canonicalize.rtlil $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil \
	    $(ECO_RESULTS)/1_2_yosys.v; do \
	    test -f $$file || { echo "$@: no $$file"; exit 1; }; \
	done
	find $(ECO_RESULTS) -mindepth 1 -maxdepth 1 ! -name '1_*' ! -name clock_period.txt ! -name mem.json \
	    -exec rm -rf {} +
	$(MAKE) --no-print-directory eco-patch ECO_FROM=$(ECO_FROM) ECO_VARIANT=$(ECO_VARIANT) ECO_PREFIX=$* \
	    ECO_START_SYNTH=$(ECO_START_SYNTH)
	rm -f $(ECO_RESULTS)/6_1_fill.sdc $(ECO_PLACED) $(ECO_NETS)
	python3 $(ECO_SOURCE)/spef_drop.py --spef $(ECO_INPUT)/6_final.spef --nets $(ECO_RESULTS)/6_eco_patched_nets.txt \
	    --output $(ECO_PATCHED_SPEF)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(ECO_PATCHED) ECO_SDC=$(ECO_INPUT)/6_final.sdc ECO_SPEF=$(ECO_PATCHED_SPEF) \
	    ECO_NETS=$(ECO_NETS) ECO_PLACED=$(ECO_PLACED) ECO_FUNCTIONAL=1 \
	    ECO_ESTIMATE_NETS=$(ECO_RESULTS)/6_eco_patched_nets.txt ECO_PATCH_CELLS='$*_cell_*'
	$(eco_route_only)
	$(eco_finish)

# B1: the starvation cap at four losses on the routed B0 layout, in the wiring layers
# only. The patch makes the changed logic from free spare gates and rewires pins
# (ECO_METAL = 1), and stops if any cell would be added, removed, moved or resized, so
# the fill stays and no repair runs. The start's SDC stands, and only the changed nets
# are routed, every other wire held. 6_eco_masks.rpt lists the layers whose shapes
# changed.
ECO_METAL ?= 0
eco-layout-b1: ECO_FROM = b0
eco-layout-b1: ECO_START_SYNTH = $(ECO_WORK)/results/asap7/hmb_engine/b0
eco-layout-b1 eco-synth-b1: ECO_VARIANT = b1

.PHONY: eco-layout-b1 eco-masks eco-masks-selftest
eco-layout-b1: $(if $(filter 1,$(ECO_SYNTHESIZED)),eco-src-b1,eco-synth-b1)
	@test -n '$(FLOW_DONT_USE)' || { echo "$@: FLOW_DONT_USE is empty, include flow/flow.mk"; exit 1; }
	@for file in $(ECO_INPUT)/6_final.odb $(ECO_INPUT)/6_final.sdc $(ECO_START_SYNTH)/1_1_yosys_canonicalize.rtlil \
	    $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil $(ECO_RESULTS)/1_2_yosys.v; do \
	    test -f $$file || { echo "$@: no $$file"; exit 1; }; \
	done
	find $(ECO_RESULTS) -mindepth 1 -maxdepth 1 ! -name '1_*' ! -name clock_period.txt ! -name mem.json \
	    -exec rm -rf {} +
	$(MAKE) --no-print-directory eco-patch ECO_FROM=$(ECO_FROM) ECO_VARIANT=$(ECO_VARIANT) ECO_PREFIX=b1 \
	    ECO_START_SYNTH=$(ECO_START_SYNTH) ECO_METAL=1 ECO_PATCH_LIMIT=0
	cp $(ECO_PATCHED) $(ECO_PLACED)
	cp $(ECO_RESULTS)/6_eco_patched_nets.txt $(ECO_NETS)
	cp $(ECO_INPUT)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(eco_route_only)
	$(eco_finish)
	$(MAKE) --no-print-directory eco-masks ECO_FROM=$(ECO_FROM) ECO_VARIANT=$(ECO_VARIANT)

# Layers whose shapes differ between the start and the final database: the masks of
# the change. Instances and fill must be equal, or it fails.
eco-masks:
	mkdir -p $(ECO_REPORTS)
	$(ECO_PYTHON) $(ECO_SOURCE)/eco_masks.py --before $(ECO_INPUT)/6_final.odb --after $(ECO_RESULTS)/6_final.odb \
	    --report $(ECO_REPORTS)/6_eco_masks.rpt

# The mask report on a copy of the final database with one fill cell moved must fail.
eco-masks-selftest:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-masks-selftest: no $(ECO_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_RESULTS)/masks_selftest
	$(ECO_PYTHON) $(ECO_SOURCE)/faulty_layout.py base $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/masks_selftest/moved.odb
	if $(ECO_PYTHON) $(ECO_SOURCE)/eco_masks.py --before $(ECO_INPUT)/6_final.odb \
	    --after $(ECO_RESULTS)/masks_selftest/moved.odb --report $(ECO_RESULTS)/masks_selftest/masks.rpt \
	    >$(ECO_RESULTS)/masks_selftest/masks.log 2>&1; then echo "SELFTEST FAIL: the moved fill cell passed"; exit 1; fi
	grep -q "ECO MASKS FAIL: 1 cells differ" $(ECO_RESULTS)/masks_selftest/masks.log \
	    || { echo "SELFTEST FAIL: the moved fill cell lacks its message"; exit 1; }
	@echo "SELFTEST PASS"

# The edit alone, on a variant that is already synthesized.
ECO_PREFIX  ?= $(ECO_VARIANT)
ECO_PATCHED  = $(ECO_RESULTS)/6_eco_patched.odb
# The ECO netlist: the start layout's netlist with the patch, before any repair. Sign-off's
# equiv compares the final layout with it. A fresh synthesis of the patched sources maps
# the unchanged CRC logic differently, and equiv left 546 CRC registers undecided there.
ECO_PATCHED_NETLIST = $(ECO_RESULTS)/6_eco_patched.v
# The start's SPEF, without the nets whose pins the patch changed. Read with their old
# parasitics, their new loads had no wire, and the session found ECO1 at +6.1 ps where
# the routed result missed by 40 ps. Left out, they are estimated from the placement by
# eco.tcl (ECO_ESTIMATE_NETS), since read_spef clears every estimate.
ECO_PATCHED_SPEF = $(ECO_RESULTS)/6_eco_patched.spef

eco-patch:
	rm -f $(ECO_PATCHED) $(ECO_PATCHED_NETLIST) $(ECO_RESULTS)/6_eco_patched_nets.txt
	mkdir -p $(ECO_REPORTS)
	$(ECO_PATCH) RUN_LOG_NAME_STEM=6_eco_patch ECO_PLACED=$(ECO_PATCHED) ECO_NETS=$(ECO_RESULTS)/6_eco_patched_nets.txt \
	    ECO_NETLIST=$(ECO_PATCHED_NETLIST) \
	    ECO_PREFIX=$(ECO_PREFIX) ECO_WORK=$(ECO_RESULTS)/6_eco_patch ECO_REPORT=$(ECO_REPORTS)/6_eco_patch.rpt
	grep "^ECO PATCH \(PASS\|OPEN\)" $(ECO_LOGS)/6_eco_patch.log

# BAD PATCH INPUTS
# Each must stop eco_patch.py with its own message: a limit below the patch's size, a
# start revision that is not the database's, and a new netlist in which a register of
# the database has another name. They run on a synthesized variant (ECO_FROM to
# ECO_VARIANT, eco1 by default).
ECO_PATCH_BAD = $(ECO_RESULTS)/patch_selftest

eco-patch-selftest:
	@test -f $(ECO_RESULTS)/1_2_yosys.v || { echo "eco-patch-selftest: no $(ECO_RESULTS)/1_2_yosys.v, synthesize the variant first"; exit 1; }
	rm -rf $(ECO_PATCH_BAD)
	mkdir -p $(ECO_PATCH_BAD)/renamed
	sed 's/\\holder_valid\b/\\holder_flag/g' $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil > $(ECO_PATCH_BAD)/renamed/1_1_yosys_canonicalize.rtlil
	sed 's/u_arbiter\.holder_valid\b/u_arbiter.holder_flag/g' $(ECO_RESULTS)/1_2_yosys.v > $(ECO_PATCH_BAD)/renamed/1_2_yosys.v
	! cmp -s $(ECO_RESULTS)/1_2_yosys.v $(ECO_PATCH_BAD)/renamed/1_2_yosys.v
	set -e; \
	expect() { \
	    case=$$1; message=$$2; shift 2; \
	    if $(ECO_PATCH) RUN_LOG_NAME_STEM=patch_selftest_$$case ECO_PLACED=$(ECO_PATCH_BAD)/$$case.odb \
	        ECO_NETS=$(ECO_PATCH_BAD)/$$case.nets ECO_PREFIX=bad ECO_WORK=$(ECO_PATCH_BAD)/$$case "$$@" \
	        >$(ECO_PATCH_BAD)/$$case.log 2>&1; then \
	        echo "SELFTEST FAIL: the $$case case passed"; exit 1; fi; \
	    grep -q -- "$$message" $(ECO_PATCH_BAD)/$$case.log || { echo "SELFTEST FAIL: the $$case case lacks '$$message'"; exit 1; }; \
	    test ! -f $(ECO_PATCH_BAD)/$$case.odb || { echo "SELFTEST FAIL: the $$case case wrote a database"; exit 1; }; \
	    echo "selftest: the $$case case failed as it should"; \
	}; \
	expect limit "ECO PATCH FAIL: the patch adds .* cells, more than the limit of 20" ECO_CELL_LIMIT=20 ECO_LIMIT_LISTED=0; \
	expect start "ECO PATCH FAIL: the database differs from the start revision" ECO_START=$(ECO_RESULTS); \
	expect renamed "ECO PATCH FAIL: 1 registers of the database have no match in the new netlist" \
	    ECO_NEW=$(ECO_PATCH_BAD)/renamed; \
	echo "SELFTEST PASS"

# BAD METAL-ONLY INPUTS
# Each must stop the metal-only patch with a shortfall of the spare plan: B1 with a reach
# of 1 um, and ECO1 on A0, which needs new flops. They run on the synthesized variants
# b1 and eco1.
ECO_METAL_BAD = $(ECO_WORK)/results/asap7/hmb_engine/b1/metal_selftest
ECO_SYNTH_ROOT = $(ECO_WORK)/results/asap7/hmb_engine

eco-patch-metal-selftest:
	@for file in $(ECO_SYNTH_ROOT)/b1/1_2_yosys.v $(ECO_SYNTH_ROOT)/eco1/1_2_yosys.v $(ECO_SYNTH_ROOT)/b0/6_final.odb \
	    $(ECO_SYNTH_ROOT)/$(ECO_A0)/6_final.odb; do \
	    test -f $$file || { echo "eco-patch-metal-selftest: no $$file"; exit 1; }; \
	done
	rm -rf $(ECO_METAL_BAD)
	mkdir -p $(ECO_METAL_BAD)
	set -e; \
	expect() { \
	    case=$$1; message=$$2; shift 2; \
	    if $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SOURCE)/eco_patch.py RUN_LOG_NAME_STEM=metal_selftest_$$case ECO_METAL=1 \
	        ECO_CELL_LIMIT=0 ECO_PLACED=$(ECO_METAL_BAD)/$$case.odb ECO_NETS=$(ECO_METAL_BAD)/$$case.nets \
	        ECO_PREFIX=bad ECO_WORK=$(ECO_METAL_BAD)/$$case "$$@" >$(ECO_METAL_BAD)/$$case.log 2>&1; then \
	        echo "SELFTEST FAIL: the $$case case passed"; exit 1; fi; \
	    grep -q -- "$$message" $(ECO_METAL_BAD)/$$case.log || { echo "SELFTEST FAIL: the $$case case lacks '$$message'"; exit 1; }; \
	    test ! -f $(ECO_METAL_BAD)/$$case.odb || { echo "SELFTEST FAIL: the $$case case wrote a database"; exit 1; }; \
	    echo "selftest: the $$case case failed as it should"; \
	}; \
	expect reach "ECO PATCH FAIL: shortfall of the spare plan: 4 gates .* beyond the reach of 1 um" \
	    ECO_START=$(ECO_SYNTH_ROOT)/b0 ECO_NEW=$(ECO_SYNTH_ROOT)/b1 ECO_ODB=$(ECO_SYNTH_ROOT)/b0/6_final.odb ECO_SPARE_REACH=1; \
	expect flops "ECO PATCH FAIL: shortfall of the spare plan: the patch needs 16 new registers" \
	    ECO_START=$(ECO_SYNTH_ROOT)/base ECO_NEW=$(ECO_SYNTH_ROOT)/eco1 ECO_ODB=$(ECO_SYNTH_ROOT)/$(ECO_A0)/6_final.odb; \
	echo "SELFTEST PASS"

# REPEAT TEST
# One ECO stage is built twice side by side from the same start, each copy in a work
# folder of its own (one and two), and every file that the stage writes in its results
# folder must come out equal byte for byte. REPEAT_STAGE is eco (A0's timing ECO on the flow's
# final database), eco1, eco2 (B0) or b1, and REPEAT_FROM the flow work folder that holds
# the start. Both copies run on REPEAT_CORES threads each, as make signoff runs the
# stage.
REPEAT_STAGE ?= eco1
REPEAT_FROM  ?= $(ECO_ROOT)/build/flow
REPEAT_WORK  ?= $(ECO_ROOT)/build/repeat/$(REPEAT_STAGE)
REPEAT_CORES ?= $(ECO_LAYOUT_CORES)
REPEAT_START_eco  = base/6_final.odb base/6_final.sdc base/6_final.spef
REPEAT_START_eco1 = eco/6_final.odb eco/6_final.sdc eco/6_final.spef base/1_1_yosys_canonicalize.rtlil
REPEAT_START_eco2 = eco1/6_final.odb eco1/6_final.sdc eco1/6_final.spef eco1/1_1_yosys_canonicalize.rtlil
REPEAT_START_b1   = b0/6_final.odb b0/6_final.sdc b0/6_final.spef b0/1_1_yosys_canonicalize.rtlil
REPEAT_TARGET_eco  = eco ECO_FROM=base ECO_VARIANT=eco
REPEAT_TARGET_eco1 = eco-layout-eco1
REPEAT_TARGET_eco2 = eco-layout-eco2
REPEAT_TARGET_b1   = eco-layout-b1
REPEAT_VARIANT_eco  = eco
REPEAT_VARIANT_eco1 = eco1
REPEAT_VARIANT_eco2 = b0
REPEAT_VARIANT_b1   = b1
REPEAT_RESULTS = flow/results/asap7/hmb_engine

.PHONY: eco-repeat eco-repeat-selftest

eco-repeat:
	@test -n '$(REPEAT_TARGET_$(REPEAT_STAGE))' || { echo "eco-repeat: REPEAT_STAGE must be eco, eco1, eco2 or b1"; exit 1; }
	@for file in $(REPEAT_START_$(REPEAT_STAGE)); do \
	    test -f $(REPEAT_FROM)/results/asap7/hmb_engine/$$file || { echo "eco-repeat: no $(REPEAT_FROM)/results/asap7/hmb_engine/$$file"; exit 1; }; \
	done
	rm -rf $(REPEAT_WORK)
	for copy in one two; do \
	    for file in $(REPEAT_START_$(REPEAT_STAGE)); do \
	        mkdir -p $(REPEAT_WORK)/$$copy/$(REPEAT_RESULTS)/$$(dirname $$file); \
	        cp $(REPEAT_FROM)/results/asap7/hmb_engine/$$file $(REPEAT_WORK)/$$copy/$(REPEAT_RESULTS)/$$file; \
	    done; \
	done
	status=0; \
	for copy in one two; do \
	    { $(MAKE) --no-print-directory $(REPEAT_TARGET_$(REPEAT_STAGE)) ECO_CORES=$(REPEAT_CORES) \
	          ECO_WORK=$(REPEAT_WORK)/$$copy/flow ECO_SIM_BUILD=$(REPEAT_WORK)/$$copy/eco \
	          >$(REPEAT_WORK)/$$copy.log 2>&1; echo $$? >$(REPEAT_WORK)/$$copy.rc; } & \
	done; \
	wait; \
	for copy in one two; do \
	    test "$$(cat $(REPEAT_WORK)/$$copy.rc)" = 0 || { tail -20 $(REPEAT_WORK)/$$copy.log; \
	        echo "REPEAT FAIL: the $$copy copy of $(REPEAT_STAGE) stopped, see $(REPEAT_WORK)/$$copy.log"; status=1; }; \
	done; \
	test $$status = 0 || exit 1; \
	python3 $(ECO_SOURCE)/eco_repeat_compare.py \
	    --first $(REPEAT_WORK)/one/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE)) \
	    --second $(REPEAT_WORK)/two/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE)) \
	    --first-name $(notdir $(REPEAT_WORK))/one/ --second-name $(notdir $(REPEAT_WORK))/two/ \
	    --report $(REPEAT_WORK)/repeat_report.txt

# The comparison on a copy of the first result whose DEF has one coordinate changed,
# and on one that lacks the netlist. Both must fail.
REPEAT_BAD = $(REPEAT_WORK)/selftest
eco-repeat-selftest:
	@test -f $(REPEAT_WORK)/one/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE))/6_final.def \
	    || { echo "eco-repeat-selftest: run make eco-repeat first"; exit 1; }
	rm -rf $(REPEAT_BAD)
	mkdir -p $(REPEAT_BAD)/moved $(REPEAT_BAD)/missing
	cp $(REPEAT_WORK)/one/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE))/6_final.def \
	    $(REPEAT_WORK)/one/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE))/6_final.v $(REPEAT_BAD)/moved/
	cp $(REPEAT_BAD)/moved/6_final.def $(REPEAT_BAD)/missing/
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r'(\+ PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	    open(sys.argv[1], 'w').write(text)" $(REPEAT_BAD)/moved/6_final.def
	set -e; \
	expect() { \
	    case=$$1; message=$$2; \
	    if python3 $(ECO_SOURCE)/eco_repeat_compare.py --first $(REPEAT_BAD)/$$case \
	        --second $(REPEAT_WORK)/two/$(REPEAT_RESULTS)/$(REPEAT_VARIANT_$(REPEAT_STAGE)) \
	        --report $(REPEAT_BAD)/$$case.txt >$(REPEAT_BAD)/$$case.log 2>&1; then \
	        echo "SELFTEST FAIL: the $$case case passed"; exit 1; fi; \
	    grep -q -- "$$message" $(REPEAT_BAD)/$$case.log || { echo "SELFTEST FAIL: the $$case case lacks '$$message'"; exit 1; }; \
	    echo "selftest: the $$case case failed as it should"; \
	}; \
	expect moved "6_final.def .* differs"; \
	expect missing "6_final.v .* only in the second copy"; \
	echo "SELFTEST PASS"
