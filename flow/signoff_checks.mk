# LAYOUT CHECKS

LAYOUT_SOURCE  := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
LAYOUT_ROOT    := $(abspath $(LAYOUT_SOURCE)/..)
LAYOUT_OUT     ?= $(LAYOUT_ROOT)/build/checks
LAYOUT_RESULTS ?= $(LAYOUT_ROOT)/build/flow/results/asap7/hmb_engine/base
LAYOUT_ODB     ?= $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_FLOORPLAN_ODB ?= $(LAYOUT_RESULTS)/2_floorplan.odb
LAYOUT_RTL     ?= $(LAYOUT_ROOT)/rtl/hmb_engine.sv
LAYOUT_NORTH_PINS ?= $(LAYOUT_ROOT)/flow/north_pins.txt
LAYOUT_THREADS ?= 4
LAYOUT_OPENROAD ?= $(firstword $(wildcard $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad) openroad)
LAYOUT_PYTHON   = $(LAYOUT_OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) -python
LAYOUT_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_OUT)/orfs \
                  NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_BAD      = $(LAYOUT_OUT)/bad

.PHONY: layout-checks check-clocks check-vt check-eco check-floorplan-final hold-census hold-census-bad
.PHONY: check-clocks-bad check-vt-bad check-eco-bad check-eco-used-bad check-floorplan-bad route-check-bad layout-checks-selftest

# Every check runs even when one before it fails.
layout-checks:
	status=0; \
	for target in check-clocks check-vt check-eco check-floorplan-final; do \
	    $(MAKE) --no-print-directory -f $(LAYOUT_SOURCE)/signoff_checks.mk $$target || status=1; \
	done; \
	exit $$status

# CLOCK TREES
# The SPEF is extracted here with the platform's rules unless CLOCK_SPEF names another,
# such as the signoff run's $(LAYOUT_ROOT)/build/signoff/hmb_engine/parasitics/CORNER.spef,
# where CORNER stands for SS, TT or FF. CLOCK_ESTIMATE=1 reads placement estimates
# instead, for a database without routing. The two trees may differ by the setup
# uncertainty, since the specification gives them no budget of their own.
CLOCK_MODES      ?= func shift
CLOCK_CORNERS    ?= SS TT FF
CLOCK_NAMES      ?= clk clk_reg
CLOCK_BALANCE_PS ?= 30
CLOCK_ESTIMATE   ?= 0
CLOCK_SDC_DIR    ?= $(LAYOUT_ROOT)/constraints
CLOCK_EXTRACTED   = $(LAYOUT_OUT)/clocks/extracted.spef
CLOCK_SPEF       ?= $(CLOCK_EXTRACTED)
CLOCK_OUT        ?= $(LAYOUT_OUT)/clocks
CLOCK_REPORT     ?= $(LAYOUT_OUT)/clock_report.txt
CLOCK_RUN         = $(LAYOUT_ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/check_clocks.tcl \
                    CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_NAMES='$(CLOCK_NAMES)' \
                    CLOCK_BALANCE_PS=$(CLOCK_BALANCE_PS) CLOCK_ESTIMATE=$(CLOCK_ESTIMATE)
CLOCK_NEEDS       = $(if $(filter 1,$(CLOCK_ESTIMATE)),,$(filter $(CLOCK_EXTRACTED),$(CLOCK_SPEF)))

# One session for each mode and corner, all side by side, with arguments: database,
# SDC folder, modes, corners, output folder, report.
define clock_check
mkdir -p $(5)
status=0; \
for mode in $(3); do for corner in $(4); do \
    rm -f $(5)/$${mode}_$$corner.txt $(5)/$${mode}_$$corner.rc; \
    { $(CLOCK_RUN) RUN_LOG_NAME_STEM=clocks_$${mode}_$$corner CLOCK_ODB=$(1) CLOCK_SDC=$(2)/$$mode.sdc \
        CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$(5)/$${mode}_$$corner.txt \
        >$(5)/$${mode}_$$corner.log 2>&1; echo $$? >$(5)/$${mode}_$$corner.rc; } & \
done; done; \
wait; \
for mode in $(3); do for corner in $(4); do \
    test "$$(cat $(5)/$${mode}_$$corner.rc 2>/dev/null)" = 0 || status=1; \
done; done; \
for mode in $(3); do for corner in $(4); do \
    if [ -f $(5)/$${mode}_$$corner.txt ]; then cat $(5)/$${mode}_$$corner.txt; \
    else grep -h "Error\|ERROR" $(5)/$${mode}_$$corner.log; echo "CLOCKS FAIL: $$mode $$corner did not run"; fi; \
    echo; \
done; done >$(6); \
cat $(6); \
exit $$status
endef

$(CLOCK_EXTRACTED): $(LAYOUT_ODB)
	mkdir -p $(dir $@)
	$(CLOCK_RUN) RUN_LOG_NAME_STEM=clocks_extract CLOCK_ODB=$< CLOCK_MODE=func CLOCK_CORNER=TT \
	    CLOCK_EXTRACT_TO=$@.part
	mv $@.part $@

check-clocks: $(CLOCK_NEEDS)
	$(call clock_check,$(LAYOUT_ODB),$(CLOCK_SDC_DIR),$(CLOCK_MODES),$(CLOCK_CORNERS),$(CLOCK_OUT),$(CLOCK_REPORT))

# VT MIX
check-vt:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/check_vt.py --odb $(LAYOUT_ODB) --report $(LAYOUT_OUT)/vt_report.txt

# ECO SPARES
# LAYOUT_SPARES lists the spares that the revision's metal-only ECO uses; every other
# spare must still be free and tied.
LAYOUT_SPARES ?=
check-eco:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/check_eco.py --odb $(LAYOUT_ODB) --rtl $(LAYOUT_RTL) \
	    $(if $(LAYOUT_SPARES),--used $(LAYOUT_SPARES)) --report $(LAYOUT_OUT)/eco_report.txt

# FLOORPLAN ON THE FINAL DATABASE
check-floorplan-final:
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_ODB=$(LAYOUT_ODB) CHECK_FLOORPLAN_ODB=$(LAYOUT_FLOORPLAN_ODB) NORTH_PINS=$(LAYOUT_NORTH_PINS)

# DAMAGED INPUTS
# Each copy is made afresh, from whatever database the good check reads.
LAYOUT_FAULT = $(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/faulty_layout.py

check-clocks-bad: $(CLOCK_NEEDS)
	mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_FAULT) clock $(LAYOUT_ODB) $(LAYOUT_BAD)/clock.odb
	mkdir -p $(LAYOUT_BAD)/sdc
	{ cat $(CLOCK_SDC_DIR)/func.sdc; echo 'set_max_transition 20 -clock_path [all_clocks]'; } >$(LAYOUT_BAD)/sdc/func.sdc
	$(call clock_check,$(LAYOUT_BAD)/clock.odb,$(LAYOUT_BAD)/sdc,func,SS,$(LAYOUT_BAD)/clocks,$(LAYOUT_BAD)/clock_report.txt)

check-vt-bad:
	mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_FAULT) vt $(LAYOUT_ODB) $(LAYOUT_BAD)/vt.odb
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/check_vt.py --odb $(LAYOUT_BAD)/vt.odb --report $(LAYOUT_BAD)/vt_report.txt

check-eco-bad:
	mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_FAULT) eco $(LAYOUT_ODB) $(LAYOUT_BAD)/eco.odb
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/check_eco.py --odb $(LAYOUT_BAD)/eco.odb --rtl $(LAYOUT_RTL) \
	    --report $(LAYOUT_BAD)/eco_report.txt

# A spare that is free in the database, listed as used.
check-eco-used-bad:
	mkdir -p $(LAYOUT_BAD)
	echo spare_u_arbiter_XOR2x1_0 >$(LAYOUT_BAD)/used_spares.txt
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/check_eco.py --odb $(LAYOUT_ODB) --rtl $(LAYOUT_RTL) \
	    --used $(LAYOUT_BAD)/used_spares.txt --report $(LAYOUT_BAD)/eco_used_report.txt

# The outline fault narrows the core of the floorplan, the pin fault moves irq to the
# south edge, and the order file has m_axi_awid[1] and m_axi_awid[2] swapped.
check-floorplan-bad:
	mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_FAULT) outline $(LAYOUT_FLOORPLAN_ODB) $(LAYOUT_BAD)/outline.odb
	$(LAYOUT_FAULT) pins $(LAYOUT_ODB) $(LAYOUT_BAD)/pins.odb
	awk '$$0 == "m_axi_awid[1]" {held = $$0; next} {print} held != "" {print held; held = ""}' \
	    $(LAYOUT_NORTH_PINS) >$(LAYOUT_BAD)/north_pins.txt
	! cmp -s $(LAYOUT_NORTH_PINS) $(LAYOUT_BAD)/north_pins.txt
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_ODB=$(LAYOUT_BAD)/pins.odb CHECK_FLOORPLAN_ODB=$(LAYOUT_BAD)/outline.odb \
	    NORTH_PINS=$(LAYOUT_BAD)/north_pins.txt

# The router's report here holds one marker, which must stop the flow.
route-check-bad:
	mkdir -p $(LAYOUT_BAD)
	printf 'violation type: Short\n    srcs: net_a net_b\n    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' \
	    >$(LAYOUT_BAD)/route_drc.rpt
	DRC_REPORT=$(LAYOUT_BAD)/route_drc.rpt REPORTS_DIR=$(LAYOUT_BAD) \
	    openroad -no_init -no_splash -exit $(LAYOUT_SOURCE)/route_check.tcl

# HOLD BUFFERS BY CAUSE
# A census of the hold buffers of a database at one corner, with the sign-off SPEF
# given as HOLD_SPEF (empty for the placement estimate). It counts, and fails only
# when it cannot classify every buffer. hold-census-bad runs it on the placed
# database, which has none.
HOLD_CORNER ?= FF
HOLD_SPEF   ?=
HOLD_REPORT ?= $(LAYOUT_OUT)/hold_census_$(HOLD_CORNER).txt
HOLD_RUN     = $(LAYOUT_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(LAYOUT_SOURCE)/hold_census.tcl \
               HOLD_SDC=$(LAYOUT_ROOT)/constraints/func.sdc HOLD_CORNER=$(HOLD_CORNER) HOLD_SPEF='$(HOLD_SPEF)'

hold-census:
	mkdir -p $(LAYOUT_OUT)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_census HOLD_ODB=$(LAYOUT_ODB) HOLD_REPORT=$(HOLD_REPORT)

hold-census-bad:
	mkdir -p $(LAYOUT_BAD)
	$(HOLD_RUN) RUN_LOG_NAME_STEM=hold_census_bad HOLD_ODB=$(LAYOUT_RESULTS)/3_place.odb \
	    HOLD_REPORT=$(LAYOUT_BAD)/hold_census.txt

# Every -bad target must fail, and with the message of its own fault.
layout-checks-selftest:
	mkdir -p $(LAYOUT_BAD)
	set -e; \
	expect() { \
	    target=$$1; shift; \
	    if $(MAKE) --no-print-directory -f $(LAYOUT_SOURCE)/signoff_checks.mk $$target >$(LAYOUT_BAD)/$$target.log 2>&1; then \
	        echo "SELFTEST FAIL: $$target passed"; exit 1; fi; \
	    for message in "$$@"; do \
	        grep -q -- "$$message" $(LAYOUT_BAD)/$$target.log || { echo "SELFTEST FAIL: $$target lacks '$$message'"; exit 1; }; \
	    done; \
	    echo "selftest: $$target failed as it should"; \
	}; \
	expect check-vt-bad "VT FAIL: SLVT share"; \
	expect check-eco-bad "is not dont_touch" "is not tied" "um from the centre" "spare .* wanted"; \
	expect check-eco-used-bad "spare_u_arbiter_XOR2x1_0 is listed as used, but its output is open"; \
	expect check-floorplan-bad "FLOORPLAN FAIL: utilization" "FLOORPLAN FAIL: aspect" \
	    "FLOORPLAN FAIL: port irq is on neither" "FLOORPLAN FAIL: north pin 1 is m_axi_awid\[1\], the order file has m_axi_awid\[2\]"; \
	expect check-clocks-bad "over the clock-path transition limit" "mean insertion delays of clk and clk_reg differ"; \
	expect route-check-bad "detailed routing left 1 violations"; \
	expect hold-census-bad "no hold buffers"; \
	echo "SELFTEST PASS"
