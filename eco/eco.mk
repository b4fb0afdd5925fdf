# B0 BENCH
# The A0 sources are copied to build/eco/REVISION/src, where the revision's patches are applied.
# Sign-off reads build/eco/REVISION/design.json, whose paths count from the root.
ECO_SIM_BUILD := build/eco
ECO_SIM_SOURCES := rtl tb design.json doc

# The arbiter monitor reaches inside the design, so only these runs bind it. Set it empty to run the
# bench exactly as design.json gives it.
ECO_MONITOR ?= tb/hmb_arbiter_monitor.sv

# Each revision's patch, applied on top of the one before.
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = $(ECO_PATCHES_eco1) eco/eco2.patch
# B1, the starvation cap at four losses, on B0.
ECO_PATCHES_b1   = $(ECO_PATCHES_eco2) eco/b1.patch

.PHONY: eco-src-eco1 eco-src-eco2 eco-src-b1 eco-sim-eco1 eco-sim-eco2 eco-sim-b1

# A patch that is missing or does not apply exactly stops the target.
eco-src-eco1 eco-src-eco2 eco-src-b1: eco-src-%:
	rm -rf $(ECO_SIM_BUILD)/$*/src
	mkdir -p $(ECO_SIM_BUILD)/$*/src
	cp -r $(ECO_SIM_SOURCES) $(ECO_SIM_BUILD)/$*/src/
	for patch in $(ECO_PATCHES_$*); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 -d $(ECO_SIM_BUILD)/$*/src -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/design_paths.py --sources $(ECO_SIM_BUILD)/$*/src --output $(ECO_SIM_BUILD)/$*/design.json

eco-sim-eco1 eco-sim-eco2 eco-sim-b1: eco-sim-%: eco-src-%
	$(MAKE) -C $(ECO_SIM_BUILD)/$*/src -f tb/tb.mk sim-all TB_EXTRA=$(ECO_MONITOR)

# The B1 bench with the B0 counter, which restarts at zero and so waits for eight losses. The
# target succeeds only when the arbiter monitor stops the run.
B1_MONITOR_DIR = $(ECO_CHECK_BUILD)/b1-bad

.PHONY: eco-monitor-b1-bad
eco-monitor-b1-bad: eco-src-b1
	rm -rf $(B1_MONITOR_DIR)
	mkdir -p $(B1_MONITOR_DIR)
	cp -r $(ECO_SIM_BUILD)/b1/src $(B1_MONITOR_DIR)/src
	python3 eco/formal/replace_once.py $(B1_MONITOR_DIR)/src/rtl/hmb_arbiter.sv $(B1_MONITOR_DIR)/src/rtl/hmb_arbiter.sv \
	    --replace "loss_count[p]  <= 3'd4;" "loss_count[p]  <= 3'd0;"
	timeout 900 $(MAKE) -C $(B1_MONITOR_DIR)/src -f tb/tb.mk sim TEST=latency ARGS=+eco TB_EXTRA=tb/hmb_arbiter_monitor.sv \
	    > $(B1_MONITOR_DIR)/sim.log 2>&1; \
	    grep "BENCH" $(B1_MONITOR_DIR)/sim.log; \
	    grep -q "^BENCH FAIL \(arbiter granted\|port [0-3] has seen\)" $(B1_MONITOR_DIR)/sim.log \
	    && ! grep -q "^BENCH PASS" $(B1_MONITOR_DIR)/sim.log \
	    && echo "MONITOR PASS: $@ fails as it must" \
	    || (echo "MONITOR FAIL: the arbiter monitor did not stop the run, see $(B1_MONITOR_DIR)/sim.log"; exit 1)

# B0 PROOF AND REGISTER TESTBENCH
# Both read the patched copies that eco-src writes, never the A0 sources. The -bad targets make
# the same check on a copy with one change and succeed only when it fails there. An error or a
# time-out fails every target.
ECO_CHECK_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_CHECK_ROOT   := $(abspath $(ECO_CHECK_SOURCE)/..)
ECO_CHECK_BUILD   = $(abspath $(ECO_SIM_BUILD))

.PHONY: eco-proof-eco1 eco-proof-eco1-bad eco-proof-keep eco-proof-keep-bad eco-proof-b1 eco-proof-b1-bad \
        eco-regs-eco2 eco-regs-eco2-bad

# The starvation cap against a reference count, A0 in lockstep up to the first pending win, and
# the bound of ten client grants to other ports. The A0 arbiter is renamed from the A0 sources.
# The bad copy sets the pending win at the seventh loss, which also leaves the covers of seven
# losses without a forced grant and of ten losses unreached.
ECO1_PROOF_DIR   = $(ECO_CHECK_BUILD)/eco1/proof/$@
ECO1_ARBITER     = $(ECO_CHECK_BUILD)/eco1/src/rtl/hmb_arbiter.sv
eco-proof-eco1:     ECO1_CHANGE =
eco-proof-eco1-bad: ECO1_CHANGE = --replace "if (&loss_count[p])" "if (loss_count[p] == 3'd6)"

eco-proof-eco1 eco-proof-eco1-bad: eco-src-eco1
	test -f $(ECO1_ARBITER) || (echo "PROOF FAIL: no patched arbiter at $(ECO1_ARBITER)"; exit 1)
	rm -rf $(ECO1_PROOF_DIR)
	mkdir -p $(ECO1_PROOF_DIR)
	cp $(ECO_CHECK_SOURCE)/formal/eco1.sby $(ECO1_PROOF_DIR)/
	python3 $(ECO_CHECK_SOURCE)/formal/replace_once.py $(ECO_CHECK_ROOT)/rtl/hmb_arbiter.sv $(ECO1_PROOF_DIR)/arbiter_a0.sv \
	    --replace "module hmb_arbiter (" "module hmb_arbiter_a0 ("
	python3 $(ECO_CHECK_ROOT)/verif/formal/insert_check.py $(ECO1_ARBITER) $(ECO_CHECK_SOURCE)/formal/eco1_check.svh \
	    $(ECO1_PROOF_DIR)/arbiter.sv $(ECO1_CHANGE)
	cd $(ECO1_PROOF_DIR) && timeout 900 sby -f eco1.sby prove > prove.log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(ECO1_PROOF_DIR)/prove.log; \
	    if [ $@ = eco-proof-eco1 ]; then \
	        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(ECO1_PROOF_DIR)/prove.log \
	        || (echo "PROOF FAIL: $@ is not proven, see $(ECO1_PROOF_DIR)/prove.log"; exit 1); \
	    else \
	        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(ECO1_PROOF_DIR)/prove.log \
	        && grep -q "failed assertion" $(ECO1_PROOF_DIR)/prove.log \
	        || (echo "PROOF FAIL: $@ found no counterexample, see $(ECO1_PROOF_DIR)/prove.log"; exit 1); \
	    fi
	cd $(ECO1_PROOF_DIR) && timeout 900 sby -f eco1.sby cover > cover.log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(ECO1_PROOF_DIR)/cover.log; \
	    reached=$$(grep -c "summary: *reached cover statement" $(ECO1_PROOF_DIR)/cover.log); \
	    if [ $@ = eco-proof-eco1 ]; then \
	        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(ECO1_PROOF_DIR)/cover.log && test $$reached -eq 3 \
	        || (echo "PROOF FAIL: $@ reached $$reached of 3 covers, see $(ECO1_PROOF_DIR)/cover.log"; exit 1); \
	    else \
	        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(ECO1_PROOF_DIR)/cover.log \
	        && grep -q "unreached cover statement" $(ECO1_PROOF_DIR)/cover.log \
	        || (echo "PROOF FAIL: $@ did not end with an unreached cover, see $(ECO1_PROOF_DIR)/cover.log"; exit 1); \
	    fi
	@echo "PROOF PASS: $@"

# ECO1: freed fill-table entries, ways and tracker entries kept for the port with the replay
# priority, on ECO1's tag pipe against a shadow count from the results at the ports. After the
# third park of a port's replays for a full fill table, no open way or a full tracker, and until
# a lookup of that port hits or waits, a lookup of another port allocates no fill-table entry and
# gets a retry where it would have allocated. The covers take the keep at a park for each of the
# three reasons and retry another port's lookup while it holds. The bad copy counts parks for a
# full tracker alone, as A0 does, and must fail at step 5 (three parks of one port, then another
# port's allocation).
KEEP_PROOF_DIR   = $(ECO_CHECK_BUILD)/eco1/proof/$@
KEEP_SOURCES     = $(ECO_CHECK_BUILD)/eco1/src
KEEP_TAG_PIPE    = $(KEEP_SOURCES)/rtl/hmb_tag_pipe.sv
eco-proof-keep:     KEEP_TASK = prove
eco-proof-keep:     KEEP_COPY = tag_pipe.sv
eco-proof-keep-bad: KEEP_TASK = bad
eco-proof-keep-bad: KEEP_COPY = tag_pipe_bad.sv \
    --replace "(client_kind == RESULT_PARK) && !wb_match;" "(client_kind == RESULT_PARK) && !wb_match && !fill_full && victim_found;"

eco-proof-keep eco-proof-keep-bad: eco-src-eco1
	test -f $(KEEP_TAG_PIPE) || (echo "PROOF FAIL: no patched tag pipe at $(KEEP_TAG_PIPE)"; exit 1)
	rm -rf $(KEEP_PROOF_DIR) && mkdir -p $(KEEP_PROOF_DIR) \
	    && cp $(ECO_CHECK_SOURCE)/formal/keep.sby $(KEEP_SOURCES)/rtl/hmb_tag_ram.sv \
	        $(KEEP_SOURCES)/tb/models/fakeram7_64x21.v $(KEEP_PROOF_DIR)/ \
	    || (echo "PROOF FAIL: $@ cannot copy its sources to $(KEEP_PROOF_DIR)"; exit 1)
	python3 $(ECO_CHECK_ROOT)/verif/formal/insert_check.py $(KEEP_TAG_PIPE) $(ECO_CHECK_SOURCE)/formal/keep_check.svh \
	    $(KEEP_PROOF_DIR)/$(KEEP_COPY) || (echo "PROOF FAIL: $@ cannot insert its check into $(KEEP_TAG_PIPE)"; exit 1)
	cd $(KEEP_PROOF_DIR) && timeout 900 sby -f keep.sby $(KEEP_TASK) > $(KEEP_TASK).log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(KEEP_PROOF_DIR)/$(KEEP_TASK).log; \
	    if [ $@ = eco-proof-keep ]; then \
	        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(KEEP_PROOF_DIR)/prove.log \
	        && grep -q "successful proof by k-induction" $(KEEP_PROOF_DIR)/prove.log \
	        || (echo "PROOF FAIL: $@ is not proven, see $(KEEP_PROOF_DIR)/prove.log"; exit 1); \
	    else \
	        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(KEEP_PROOF_DIR)/bad.log \
	        && grep -q "failed assertion" $(KEEP_PROOF_DIR)/bad.log \
	        || (echo "PROOF FAIL: $@ found no counterexample, see $(KEEP_PROOF_DIR)/bad.log"; exit 1); \
	    fi
	if [ $@ = eco-proof-keep ]; then \
	    cd $(KEEP_PROOF_DIR) && timeout 900 sby -f keep.sby cover > cover.log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(KEEP_PROOF_DIR)/cover.log; \
	    reached=$$(grep -c "summary: *reached cover statement" $(KEEP_PROOF_DIR)/cover.log); \
	    test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(KEEP_PROOF_DIR)/cover.log && test $$reached -eq 4 \
	    || (echo "PROOF FAIL: $@ reached $$reached of 4 covers, see $(KEEP_PROOF_DIR)/cover.log"; exit 1); \
	fi
	@echo "PROOF PASS: $@$(if $(filter %-bad,$@), found the counterexample)"

# B1: the cap at four losses against a reference count, B0 in lockstep up to the first pending
# win, and the bound of six client grants to other ports. The B0 arbiter is renamed from B0's
# patched copy. The bad copy sets the pending win at the third loss, which also leaves the cover
# of three losses without a forced grant unreached.
B1_PROOF_DIR     = $(ECO_CHECK_BUILD)/b1/proof/$@
B1_ARBITER       = $(ECO_CHECK_BUILD)/b1/src/rtl/hmb_arbiter.sv
B1_B0_ARBITER    = $(ECO_CHECK_BUILD)/eco2/src/rtl/hmb_arbiter.sv
eco-proof-b1:     B1_CHANGE =
eco-proof-b1-bad: B1_CHANGE = --replace "if (&loss_count[p])" "if (loss_count[p] == 3'd6)"

eco-proof-b1 eco-proof-b1-bad: eco-src-b1 eco-src-eco2
	test -f $(B1_ARBITER) || (echo "PROOF FAIL: no patched arbiter at $(B1_ARBITER)"; exit 1)
	test -f $(B1_B0_ARBITER) || (echo "PROOF FAIL: no B0 arbiter at $(B1_B0_ARBITER)"; exit 1)
	rm -rf $(B1_PROOF_DIR)
	mkdir -p $(B1_PROOF_DIR)
	cp $(ECO_CHECK_SOURCE)/formal/b1.sby $(B1_PROOF_DIR)/
	python3 $(ECO_CHECK_SOURCE)/formal/replace_once.py $(B1_B0_ARBITER) $(B1_PROOF_DIR)/arbiter_b0.sv \
	    --replace "module hmb_arbiter (" "module hmb_arbiter_b0 ("
	python3 $(ECO_CHECK_ROOT)/verif/formal/insert_check.py $(B1_ARBITER) $(ECO_CHECK_SOURCE)/formal/b1_check.svh \
	    $(B1_PROOF_DIR)/arbiter.sv $(B1_CHANGE)
	cd $(B1_PROOF_DIR) && timeout 900 sby -f b1.sby prove > prove.log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(B1_PROOF_DIR)/prove.log; \
	    if [ $@ = eco-proof-b1 ]; then \
	        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(B1_PROOF_DIR)/prove.log \
	        || (echo "PROOF FAIL: $@ is not proven, see $(B1_PROOF_DIR)/prove.log"; exit 1); \
	    else \
	        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(B1_PROOF_DIR)/prove.log \
	        && grep -q "failed assertion" $(B1_PROOF_DIR)/prove.log \
	        || (echo "PROOF FAIL: $@ found no counterexample, see $(B1_PROOF_DIR)/prove.log"; exit 1); \
	    fi
	cd $(B1_PROOF_DIR) && timeout 900 sby -f b1.sby cover > cover.log 2>&1; \
	    status=$$?; grep "summary\|DONE" $(B1_PROOF_DIR)/cover.log; \
	    reached=$$(grep -c "summary: *reached cover statement" $(B1_PROOF_DIR)/cover.log); \
	    if [ $@ = eco-proof-b1 ]; then \
	        test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(B1_PROOF_DIR)/cover.log && test $$reached -eq 3 \
	        || (echo "PROOF FAIL: $@ reached $$reached of 3 covers, see $(B1_PROOF_DIR)/cover.log"; exit 1); \
	    else \
	        test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(B1_PROOF_DIR)/cover.log \
	        && grep -q "unreached cover statement" $(B1_PROOF_DIR)/cover.log \
	        || (echo "PROOF FAIL: $@ did not end with an unreached cover, see $(B1_PROOF_DIR)/cover.log"; exit 1); \
	    fi
	@echo "PROOF PASS: $@"

# Captures, clears, resets and clock phases of FIRST_FAIL on the register block alone. The bad
# copy takes a clear at every clk edge instead of the shared edge only.
ECO2_REGS_DIR    = $(ECO_CHECK_BUILD)/eco2/regs/$@
ECO2_REGS        = $(ECO_CHECK_BUILD)/eco2/src/rtl/hmb_regs.sv
eco-regs-eco2:     ECO2_CHANGE =
eco-regs-eco2-bad: ECO2_CHANGE = --replace "(clear_first_fail && shared_next)" "clear_first_fail"

eco-regs-eco2 eco-regs-eco2-bad: eco-src-eco2
	test -f $(ECO2_REGS) || (echo "REGS TB FAIL: no patched register block at $(ECO2_REGS)"; exit 1)
	rm -rf $(ECO2_REGS_DIR)
	mkdir -p $(ECO2_REGS_DIR)
	python3 $(ECO_CHECK_SOURCE)/formal/replace_once.py $(ECO2_REGS) $(ECO2_REGS_DIR)/hmb_regs.sv $(ECO2_CHANGE)
	timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1 \
	    --top-module regs_tb --Mdir $(ECO2_REGS_DIR)/obj -o regs_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(ECO2_REGS_DIR)/hmb_regs.sv $(ECO_CHECK_SOURCE)/regs_tb/regs_tb.sv > $(ECO2_REGS_DIR)/build.log 2>&1 \
	    || (grep -m 20 "%Error" $(ECO2_REGS_DIR)/build.log; echo "REGS TB FAIL: no testbench build, see $(ECO2_REGS_DIR)/build.log"; exit 1)
	timeout 60 $(ECO2_REGS_DIR)/obj/regs_tb > $(ECO2_REGS_DIR)/sim.log 2>&1; \
	    status=$$?; grep "^ERROR\|^REGS TB" $(ECO2_REGS_DIR)/sim.log; \
	    if [ $@ = eco-regs-eco2 ]; then \
	        test $$status -eq 0 && grep -q "^REGS TB PASS" $(ECO2_REGS_DIR)/sim.log && ! grep -q "^ERROR" $(ECO2_REGS_DIR)/sim.log \
	        || (echo "REGS TB FAIL: $@, see $(ECO2_REGS_DIR)/sim.log"; exit 1); \
	    else \
	        test $$status -eq 0 && grep -q "^REGS TB FAIL: [0-9]* of" $(ECO2_REGS_DIR)/sim.log \
	        && echo "REGS TB PASS: $@ fails as it must" \
	        || (echo "REGS TB FAIL: $@ did not fail its checks, see $(ECO2_REGS_DIR)/sim.log"; exit 1); \
	    fi

# RULES OF THE AXI CHECKER
# Hand-made sequences on the checker alone. On AR, the one entry that a slice still holds behind
# the one on the port may show right after that one's handshake during a core reset (sequence 0),
# and a second late AR in the same reset (1) and a late AR that does not follow a handshake (2)
# must fail. On W, beats may lead their AW by one burst while an earlier AW waits for AWREADY (3),
# and a W beat with no AW presented (4) and one two bursts ahead (5) must fail.
ECO_CHECKER_DIR = $(ECO_CHECK_BUILD)/b1/checker
ECO_CHECKER_TB  = $(ECO_CHECK_BUILD)/b1/src/tb

.PHONY: eco-checker-b1
eco-checker-b1: eco-src-b1
	rm -rf $(ECO_CHECKER_DIR)
	mkdir -p $(ECO_CHECKER_DIR)
	timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module axi_checker_tb --Mdir $(ECO_CHECKER_DIR)/obj -o axi_checker_tb -I$(ECO_CHECKER_TB) \
	    $(ECO_CHECKER_TB)/hmb_tb_pkg.sv $(ECO_CHECKER_TB)/hmb_axi_checker.sv $(ECO_CHECK_SOURCE)/checker_tb/axi_checker_tb.sv \
	    > $(ECO_CHECKER_DIR)/build.log 2>&1 \
	    || (grep -m 20 "%Error" $(ECO_CHECKER_DIR)/build.log; echo "CHECKER TB FAIL: no build, see $(ECO_CHECKER_DIR)/build.log"; exit 1)
	for sequence in 0 1 2 3 4 5; do \
	    timeout 60 $(ECO_CHECKER_DIR)/obj/axi_checker_tb +scenario=$$sequence > $(ECO_CHECKER_DIR)/sequence_$$sequence.log 2>&1; \
	done
	grep -q "^CHECKER TB PASS: sequence 0" $(ECO_CHECKER_DIR)/sequence_0.log \
	    || (cat $(ECO_CHECKER_DIR)/sequence_0.log; echo "CHECKER TB FAIL: the slice entry was not allowed"; exit 1)
	for sequence in 1 2; do \
	    grep -q "^BENCH FAIL AR at .* issued during a core reset" $(ECO_CHECKER_DIR)/sequence_$$sequence.log \
	    || { cat $(ECO_CHECKER_DIR)/sequence_$$sequence.log; echo "CHECKER TB FAIL: sequence $$sequence passed"; exit 1; }; \
	done
	grep -q "^CHECKER TB PASS: sequence 3" $(ECO_CHECKER_DIR)/sequence_3.log \
	    || (cat $(ECO_CHECKER_DIR)/sequence_3.log; echo "CHECKER TB FAIL: W leading by one burst was not allowed"; exit 1)
	grep -q "^BENCH FAIL W beat presented with no AW presented" $(ECO_CHECKER_DIR)/sequence_4.log \
	    || (cat $(ECO_CHECKER_DIR)/sequence_4.log; echo "CHECKER TB FAIL: sequence 4 passed"; exit 1)
	grep -q "^BENCH FAIL W beat presented more than one burst ahead of its AW" $(ECO_CHECKER_DIR)/sequence_5.log \
	    || (cat $(ECO_CHECKER_DIR)/sequence_5.log; echo "CHECKER TB FAIL: sequence 5 passed"; exit 1)
	@echo "CHECKER TB PASS: the slice entry and W one burst ahead pass, a second late AR, a late AR without a handshake, W without an AW and W two bursts ahead fail"
