.PHONY: sim sim-all sim-build

TB_DIR := build/tb
TB_BIN := $(TB_DIR)/obj/hmb_engine_tb
TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_MODELS := $(wildcard tb/models/*.v)
TB_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
TEST ?= latency
SEED ?= 1

# Same Verilator switches and C++ optimisation as the sign-off build, so run times compare.
$(TB_BIN): $(TB_RTL) $(TB_BENCH) $(TB_MODELS) design.json
	mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -Itb -Irtl -j 4 --top-module hmb_engine_tb --Mdir $(TB_DIR)/obj -o hmb_engine_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(TB_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_DIR)/build.log 2>&1 || (grep -m 20 "%Error" $(TB_DIR)/build.log; exit 1)

sim-build: $(TB_BIN)

sim: $(TB_BIN)
	$(TB_BIN) +verilator+seed+1 +test=$(TEST) +seed=$(SEED) $(ARGS) +period_ns=$(TB_PERIOD)

# Every run of design.json in turn, with its verdict and processor time.
sim-all: $(TB_BIN)
	@failed=0; total=0; \
	for run in $$(python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))"); do \
	  log=$(TB_DIR)/run.$$run.log; \
	  $(TB_BIN) +verilator+seed+1 $$(echo $$run | tr ',' ' ') +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(echo "$$total $${seconds:-0}" | awk '{print $$1 + $$2}'); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict="BENCH PASS"; \
	  else verdict=$$(grep -m 1 "BENCH FAIL\|%Error" $$log || echo "no verdict"); failed=1; fi; \
	  printf '%-24s %6s s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	done; \
	echo "total $$total s of processor time"; \
	exit $$failed

test: sim-all
