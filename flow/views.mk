# HAND-OFF VIEWS
# The views of one revision go to build/views/REVISION. Each Liberty model is checked
# against the block's own timing at its corner, and the target fails where one differs.

VIEWS_SOURCE   := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
VIEWS_ROOT     := $(abspath $(VIEWS_SOURCE)/..)
VIEWS_REVISION ?= a0
# A0 is the layout of the timing ECO (flow variant eco), B0 the variant that ECO2
# writes on ECO1's layout, and B1 the metal-only ECO on B0's.
VIEWS_VARIANT  ?= $(if $(filter b0 b1,$(VIEWS_REVISION)),$(VIEWS_REVISION),eco)
VIEWS_RESULTS  ?= $(VIEWS_ROOT)/build/flow/results/asap7/hmb_engine/$(VIEWS_VARIANT)
VIEWS_ODB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(VIEWS_RESULTS)/6_final.gds
# CORNER in the name stands for SS, TT or FF. ASAP7 has one set of extraction rules,
# so the flow's single SPEF serves every corner, as it does in sign-off.
VIEWS_SPEF     ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_OUT      ?= $(VIEWS_ROOT)/build/views/$(VIEWS_REVISION)
VIEWS_CORNERS  ?= SS TT FF
VIEWS_MODES    ?= func shift
VIEWS_THREADS  ?= 2
# The model lumps the load of an output's driver, and the top's driver of an input,
# where the block times them with their wires. On R11 at SS they differ by up to 7 ps.
# At an input the check is one-sided. write_timing_model times the wire from the port
# to the first cells from an ideal ramp at the port, while the top's driver sees the
# wire as a lumped load, so the model's setup requirement comes out larger by a part of
# that wire delay. A0 at SS has 13.6 ps on client3_rsp_ready, and the model is 9.1 ps
# larger there. The check therefore allows an input's setup requirement to be larger by
# its port wire delay (wires_CORNER.txt) beyond the tolerance, and never smaller. Hold
# requirements are not compared, and the same wire makes them smaller in the model
# (8.2 ps at client3_rsp_ready on A0 at SS).
VIEWS_TOLERANCE_PS ?= 8
VIEWS_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk WORK_HOME=$(VIEWS_OUT)/orfs \
                  NUM_CORES=$(VIEWS_THREADS) VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_OUT=$(VIEWS_OUT) \
                  VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF='$(VIEWS_SPEF)'
VIEWS_LOGS      = $(VIEWS_OUT)/logs

.PHONY: views views-selftest

# One OpenROAD session for each step and corner. With several corners loaded, the
# fast model would take the slow clock-to-output. After the abstract, the SDC of each
# mode and the steps of each corner run side by side, each on VIEWS_THREADS threads.
views:
	@test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	    spef=$$(echo '$(VIEWS_SPEF)' | sed "s/CORNER/$$corner/g"); \
	    test -f $$spef || { echo "views: no parasitics $$spef"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_OUT)/hmb_engine.gds
	for corner in $(VIEWS_CORNERS); do \
	    cp $$(echo '$(VIEWS_SPEF)' | sed "s/CORNER/$$corner/g") $(VIEWS_OUT)/hmb_engine_$$corner.spef; \
	done
	{ echo "revision $(VIEWS_REVISION)"; \
	  md5sum $(VIEWS_ODB) $(VIEWS_GDS); \
	  for corner in $(VIEWS_CORNERS); do md5sum $$(echo '$(VIEWS_SPEF)' | sed "s/CORNER/$$corner/g"); done; \
	} >$(VIEWS_OUT)/sources.txt
	status=0; \
	step() { \
	    name=$$1; shift; start=$$(date +%s); \
	    if $(VIEWS_ORFS) run RUN_LOG_NAME_STEM=$$name "$$@" >$(VIEWS_LOGS)/$$name.log 2>&1; then \
	        echo "views: $$name took $$(( $$(date +%s) - start )) s"; \
	    else \
	        grep -h "Error\|ERROR\|VIEWS FAIL" $(VIEWS_LOGS)/$$name.log | head -20; \
	        echo "views: $$name failed, see $(VIEWS_LOGS)/$$name.log"; status=1; \
	    fi; \
	}; \
	step abstract RUN_SCRIPT=$(VIEWS_SOURCE)/views_abstract.tcl; \
	for mode in $(VIEWS_MODES); do \
	    { step sdc_$$mode RUN_SCRIPT=$(VIEWS_SOURCE)/views_sdc.tcl VIEWS_MODE=$$mode; \
	      echo $$status > $(VIEWS_LOGS)/mode_$$mode.status; } & \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    { step block_$$corner RUN_SCRIPT=$(VIEWS_SOURCE)/views_block.tcl VIEWS_CORNER=$$corner; \
	      step model_$$corner RUN_SCRIPT=$(VIEWS_SOURCE)/views_model.tcl VIEWS_CORNER=$$corner; \
	      step check_$$corner RUN_SCRIPT=$(VIEWS_SOURCE)/views_check.tcl VIEWS_CORNER=$$corner \
	          VIEWS_MODEL=$(VIEWS_OUT)/hmb_engine_$(VIEWS_REVISION)_$$lower.lib \
	          VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS); \
	      echo $$status > $(VIEWS_LOGS)/corner_$$corner.status; } & \
	done; \
	wait; \
	for part in $(VIEWS_MODES:%=mode_%) $(VIEWS_CORNERS:%=corner_%); do \
	    test "$$(cat $(VIEWS_LOGS)/$$part.status 2>/dev/null)" = 0 || status=1; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	    cat $(VIEWS_OUT)/model_check_$$corner.txt 2>/dev/null || { echo "views: no model check at $$corner"; status=1; }; \
	done; \
	ls -l $(VIEWS_OUT); \
	exit $$status

# DAMAGED MODEL
# The first setup arc of the slow model is moved by 20 ps, and the model check must fail
# on it. It needs the views of VIEWS_REVISION built first.
VIEWS_BAD = $(VIEWS_OUT)/selftest

views-selftest:
	@test -f $(VIEWS_OUT)/block_SS.txt || { echo "views-selftest: run make views first"; exit 1; }
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp $(VIEWS_OUT)/hmb_engine.lef $(VIEWS_OUT)/harness.v $(VIEWS_OUT)/harness_SS.sdc $(VIEWS_OUT)/block_SS.txt \
	    $(VIEWS_OUT)/wires_SS.txt $(VIEWS_BAD)
	python3 -c "import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    move = lambda m: m.group(1) + '%.5f' % (float(m.group(2)) + 20.0) + m.group(3) + '%.5f' % (float(m.group(4)) + 20.0); \
	    text = re.sub(r'(setup_rising;.*?values\(\")([-0-9.]+)(.*?values\(\")([-0-9.]+)', move, text, count=1, flags=re.S); \
	    open(sys.argv[2], 'w').write(text)" \
	    $(VIEWS_OUT)/hmb_engine_$(VIEWS_REVISION)_ss.lib $(VIEWS_BAD)/damaged_ss.lib
	@if cmp -s $(VIEWS_OUT)/hmb_engine_$(VIEWS_REVISION)_ss.lib $(VIEWS_BAD)/damaged_ss.lib; then \
	    echo "SELFTEST FAIL: the model was not damaged"; exit 1; fi
	@if $(VIEWS_ORFS) VIEWS_OUT=$(VIEWS_BAD) run RUN_SCRIPT=$(VIEWS_SOURCE)/views_check.tcl RUN_LOG_NAME_STEM=check_damaged \
	    VIEWS_CORNER=SS VIEWS_MODEL=$(VIEWS_BAD)/damaged_ss.lib VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	    >$(VIEWS_BAD)/check.log 2>&1; then \
	    echo "SELFTEST FAIL: the damaged model passed"; exit 1; fi
	@grep "VIEWS FAIL" $(VIEWS_BAD)/check.log || { echo "SELFTEST FAIL: no VIEWS FAIL line"; tail -5 $(VIEWS_BAD)/check.log; exit 1; }
	@echo "SELFTEST PASS"
