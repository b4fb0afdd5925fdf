# SCAN SHIFT AND RESET SIMULATION
# The chain list comes from the database right after stitching, and the netlist under
# test from the end of the flow, so a later stage that breaks or reorders a chain shows.

VERIF_SOURCE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VERIF_ROOT     := $(abspath $(VERIF_SOURCE)/..)
VERIF_DIR      := $(VERIF_ROOT)/build/verif
VERIF_RESULTS  ?= $(VERIF_ROOT)/build/flow/results/asap7/hmb_engine/base
SCAN_ODB       ?= $(VERIF_RESULTS)/3_place.odb
SCAN_NETLIST   ?= $(VERIF_RESULTS)/6_final.v

.PHONY: verif verif-layout scan-shift scan-shift-cut scan-shift-swap reset-x reset-x-unreset

verif: verif-layout proofs
verif-layout: scan-shift reset-x

# scan-shift-cut and scan-shift-swap must fail: one ties an SI pin low, the other
# exchanges two flops on a chain.
scan-shift scan-shift-cut scan-shift-swap:
	mkdir -p $(VERIF_DIR)/scan
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(VERIF_DIR)/scan/chains.txt SCAN_NETLIST=$(VERIF_DIR)/scan/placed.v \
	    timeout 600 openroad -exit -no_splash -threads 4 $(VERIF_SOURCE)/scan_chains.tcl \
	    > $(VERIF_DIR)/scan/chains.log 2>&1 \
	    || (tail -5 $(VERIF_DIR)/scan/chains.log; echo "SCAN SHIFT FAIL: no chain list from $(SCAN_ODB)"; exit 1)
	test -s $(VERIF_DIR)/scan/chains.txt || (echo "SCAN SHIFT FAIL: no chain list from $(SCAN_ODB)"; exit 1)
	python3 $(VERIF_SOURCE)/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(VERIF_DIR)/scan/chains.txt \
	    --work $(VERIF_DIR)/scan/$@ \
	    $(if $(filter scan-shift-cut,$@),--fault cut) $(if $(filter scan-shift-swap,$@),--fault swap)

# Icarus 13 cannot read the packed two-dimensional parameters and the variable index
# into packed arrays that the RTL uses, so by default it simulates the RTL as the
# synthesis front end elaborates it (proc, no optimisation). An unknown select there
# merges both branches, which makes the check stricter on X than the RTL itself.
# RESET_X_ELABORATE=icarus reads the RTL as written.
# RESET_X_DESIGN names the design.json of an ECO revision, whose paths count from the root.
RESET_X_DESIGN   ?= design.json
RESET_X_RTL       = $(addprefix $(VERIF_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(VERIF_ROOT)/$(RESET_X_DESIGN)'))['files']))"))
RESET_X_MODELS    = $(wildcard $(VERIF_ROOT)/tb/models/*.v)
RESET_X_ELABORATE ?= yosys
ifeq ($(RESET_X_ELABORATE),yosys)
RESET_X_SOURCES   = $(VERIF_DIR)/reset/hmb_engine_elaborated.v
else
RESET_X_SOURCES   = $(RESET_X_RTL)
endif

reset-x reset-x-unreset:
	mkdir -p $(VERIF_DIR)/reset
ifeq ($(RESET_X_ELABORATE),yosys)
	timeout 600 yosys -q -p "read_verilog -lib $(RESET_X_MODELS); read_slang $(RESET_X_RTL) --top hmb_engine; \
	    hierarchy -top hmb_engine; proc; memory -nomap; simplemap t:\$$bwmux; \
	    write_verilog -noattr $(VERIF_DIR)/reset/hmb_engine_elaborated.v" > $(VERIF_DIR)/reset/elaborate.log 2>&1 \
	    || (tail -5 $(VERIF_DIR)/reset/elaborate.log; echo "RESET X FAIL: Yosys cannot elaborate the RTL"; exit 1)
endif
	timeout 600 iverilog -g2012 -s reset_x_tb -o $(VERIF_DIR)/reset/reset_x.vvp \
	    $(RESET_X_MODELS) $(RESET_X_SOURCES) $(VERIF_SOURCE)/reset_x_tb.sv > $(VERIF_DIR)/reset/build.log 2>&1 \
	    || (grep -v "sorry: constant selects" $(VERIF_DIR)/reset/build.log | sort -u | head -20; \
	        echo "RESET X FAIL: Icarus cannot build the testbench, see $(VERIF_DIR)/reset/build.log"; exit 1)
	timeout 600 vvp -n $(VERIF_DIR)/reset/reset_x.vvp $(if $(filter reset-x-unreset,$@),+skip_core_reset) \
	    > $(VERIF_DIR)/reset/$@.log 2>&1; \
	    status=$$?; grep "^RESET X" $(VERIF_DIR)/reset/$@.log; \
	    test $$status -eq 0 && tail -2 $(VERIF_DIR)/reset/$@.log | grep -q "^RESET X PASS" \
	    || (echo "RESET X FAIL: see $(VERIF_DIR)/reset/$@.log"; exit 1)

# FORMAL PROOFS
# Each proof reads a copy of the client port RTL with its check inserted before the last
# endmodule, so it always follows the RTL, at the QUEUE_DEPTH that the flow builds.
# proof-older-bad and proof-entry-bad make the same proof on a broken input and succeed
# only when sby finds the counterexample. A time-out or an error fails every target.
FORMAL_SOURCE      := $(VERIF_SOURCE)/formal
FORMAL_DIR         := $(VERIF_DIR)/formal
FORMAL_PORT        := $(VERIF_ROOT)/rtl/hmb_client_port.sv
FORMAL_GATE        := $(VERIF_ROOT)/rtl/hmb_clock_gate.sv $(VERIF_ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
FORMAL_QUEUE_DEPTH := $(shell sed -n 's/^export VERILOG_TOP_PARAMS *=.*QUEUE_DEPTH  *\([0-9][0-9]*\).*/\1/p' $(VERIF_ROOT)/flow/config.mk)
FORMAL_TASK         = $(if $(filter %-bad,$@),bad,prove)

define formal-setup
test -n "$(FORMAL_QUEUE_DEPTH)" || (echo "PROOF FAIL: no QUEUE_DEPTH in VERILOG_TOP_PARAMS of flow/config.mk"; exit 1)
mkdir -p $(FORMAL_DIR)/$@
echo "-G QUEUE_DEPTH=$(FORMAL_QUEUE_DEPTH)" > $(FORMAL_DIR)/$@/parameters.f
cp $(FORMAL_GATE) $(FORMAL_DIR)/$@/
endef

define formal-run
cd $(FORMAL_DIR)/$@ && timeout 900 sby -f $(FORMAL_PROOF).sby $(FORMAL_TASK) > sby.log 2>&1; \
    status=$$?; grep "summary\|DONE" $(FORMAL_DIR)/$@/sby.log; \
    if [ $(FORMAL_TASK) = prove ]; then \
        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$@/sby.log \
        && echo "PROOF PASS: $@" \
        || (echo "PROOF FAIL: $@ is not proven, see $(FORMAL_DIR)/$@/sby.log"; exit 1); \
    else \
        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/$@/sby.log \
        && grep -q "failed assertion" $(FORMAL_DIR)/$@/sby.log \
        && echo "PROOF PASS: $@ found the counterexample" \
        || (echo "PROOF FAIL: $@ found no counterexample, see $(FORMAL_DIR)/$@/sby.log"; exit 1); \
    fi
endef

.PHONY: proofs proof-older proof-older-bad proof-entry proof-entry-bad proof-banks proof-banks-bad \
        proof-tag-enable proof-tag-enable-bad proof-whole-line proof-whole-line-bad proof-whole-line-age-bad \
        proof-tracker-keep proof-tracker-keep-bad

proofs: proof-older proof-entry proof-banks proof-tag-enable proof-whole-line proof-tracker-keep \
        proof-older-bad proof-entry-bad proof-banks-bad proof-tag-enable-bad proof-whole-line-bad \
        proof-whole-line-age-bad proof-tracker-keep-bad

# No slot of a port counts itself as older (mutant 24 of the all-modules draw). The bad
# copy of the port accepts while every slot is in use.
proof-older proof-older-bad: FORMAL_PROOF = older
proof-older:                 OLDER_COPY = port.sv
proof-older-bad:             OLDER_COPY = port_bad.sv --replace "accept_en & (used_next != COUNT_BITS'(QUEUE_DEPTH))" accept_en

proof-older proof-older-bad:
	$(formal-setup)
	cp $(FORMAL_SOURCE)/older.sby $(FORMAL_SOURCE)/older_top.sv $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/insert_check.py $(FORMAL_PORT) $(FORMAL_SOURCE)/older_check.svh $(FORMAL_DIR)/$@/$(OLDER_COPY)
	$(formal-run)

# The entry of a result other than wait never reaches the outputs of a port (mutant 29).
# The bad miter lets the entries differ on wait results too.
proof-entry proof-entry-bad: FORMAL_PROOF = entry

proof-entry proof-entry-bad:
	$(formal-setup)
	cp $(FORMAL_SOURCE)/entry.sby $(FORMAL_SOURCE)/entry_miter.sv $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/insert_check.py $(FORMAL_PORT) $(FORMAL_SOURCE)/entry_check.svh $(FORMAL_DIR)/$@/port.sv
	$(formal-run)

# The data banks behave at every output as they did at the RTL freeze, with any macro
# contents, while no fill beat waits for a victim copy. The per-macro select registers
# replaced shared ones there. The bad copy lets a write select a read word.
proof-banks proof-banks-bad: FORMAL_PROOF = banks
proof-banks:                 BANKS_CHANGE =
proof-banks-bad:             BANKS_CHANGE = --replace "read_low[m]   <= !d_write && !d_word" "read_low[m]   <= !d_word"

proof-banks proof-banks-bad:
	mkdir -p $(FORMAL_DIR)/$@
	cp $(FORMAL_SOURCE)/banks.sby $(FORMAL_SOURCE)/banks_miter.sv $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/expose_rams.py $(FORMAL_SOURCE)/banks_frozen.sv banks_frozen $(FORMAL_DIR)/$@/frozen.sv
	python3 $(FORMAL_SOURCE)/expose_rams.py $(VERIF_ROOT)/rtl/hmb_data_banks.sv banks_current $(FORMAL_DIR)/$@/current.sv $(BANKS_CHANGE)
	$(formal-run)

# The tag macros are enabled only for the A edge of an operation and the T edge of a tag
# update (mutant 101 of the control draw). The bad copy holds the enable of macro 1 on, as
# the mutant does.
proof-tag-enable proof-tag-enable-bad: FORMAL_PROOF = tag_enable
proof-tag-enable:                      TAG_COPY = tag_pipe.sv
proof-tag-enable-bad:                  TAG_COPY = tag_pipe_bad.sv --replace ".ce    (op_valid || tag_write)" ".ce    (op_valid || (m == 1) || tag_write)"

proof-tag-enable proof-tag-enable-bad:
	mkdir -p $(FORMAL_DIR)/$@
	cp $(FORMAL_SOURCE)/tag_enable.sby $(VERIF_ROOT)/rtl/hmb_tag_ram.sv $(VERIF_ROOT)/tb/models/fakeram7_64x21.v $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/insert_check.py $(VERIF_ROOT)/rtl/hmb_tag_pipe.sv $(FORMAL_SOURCE)/tag_enable_check.svh $(FORMAL_DIR)/$@/$(TAG_COPY)
	$(formal-run)

# A write burst that misses its back-to-back slot takes no beat before its whole line is in
# the buffer (mutant 109 of the control draw), and a burst that does not follow back to back
# starts five cycles after its line was queued. The bad copies send each beat as soon as it
# is copied, as the mutant does, and start a cycle early.
proof-whole-line proof-whole-line-bad proof-whole-line-age-bad: FORMAL_PROOF = whole_line
proof-whole-line:                      MISS_COPY = miss_ctrl.sv
proof-whole-line-bad:                  MISS_COPY = miss_ctrl_bad.sv --replace "data_whole ? (&slot_valid) : slot_valid[data_beat]" "slot_valid[data_beat]"
proof-whole-line-age-bad:              MISS_COPY = miss_ctrl_bad.sv --replace "(queued_age == 3'd5)" "(queued_age == 3'd4)"

proof-whole-line proof-whole-line-bad proof-whole-line-age-bad:
	mkdir -p $(FORMAL_DIR)/$@
	cp $(FORMAL_SOURCE)/whole_line.sby $(FORMAL_GATE) $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/insert_check.py $(VERIF_ROOT)/rtl/hmb_miss_ctrl.sv $(FORMAL_SOURCE)/whole_line_check.svh $(FORMAL_DIR)/$@/$(MISS_COPY)
	$(formal-run)

# After the third park of a port's replays for a full tracker alone, and until a lookup of that
# port hits or waits, a lookup of another port takes no tracker entry and gets a retry where it
# would have taken one (mutant 94 of B0's control draw). The bad copy never counts a park, as
# the mutant does.
proof-tracker-keep proof-tracker-keep-bad: FORMAL_PROOF = tracker_keep
proof-tracker-keep:                        KEEP_COPY = tag_pipe.sv
proof-tracker-keep-bad:                    KEEP_COPY = tag_pipe_bad.sv --replace "client_op && !hit && !(|fill_match)" "client_op && !hit && 1'b0"

proof-tracker-keep proof-tracker-keep-bad:
	mkdir -p $(FORMAL_DIR)/$@
	cp $(FORMAL_SOURCE)/tracker_keep.sby $(VERIF_ROOT)/rtl/hmb_tag_ram.sv $(VERIF_ROOT)/tb/models/fakeram7_64x21.v $(FORMAL_DIR)/$@/
	python3 $(FORMAL_SOURCE)/insert_check.py $(VERIF_ROOT)/rtl/hmb_tag_pipe.sv $(FORMAL_SOURCE)/tracker_keep_check.svh $(FORMAL_DIR)/$@/$(KEEP_COPY)
	$(formal-run)
