# B0 BENCH
# The A0 sources are copied to build/eco/REVISION/src, where the revision's patches are applied.
ECO_SIM_BUILD := build/eco
ECO_SIM_SOURCES := rtl tb design.json doc

# The arbiter monitor reaches inside the design, so only these runs bind it. Set it empty to run the
# bench exactly as design.json gives it.
ECO_MONITOR ?= tb/hmb_arbiter_monitor.sv

# Each revision's patch, applied on top of the one before.
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = $(ECO_PATCHES_eco1) eco/eco2.patch

.PHONY: eco-src-eco1 eco-src-eco2 eco-sim-eco1 eco-sim-eco2

# A patch that is missing or does not apply exactly stops the target.
eco-src-eco1 eco-src-eco2: eco-src-%:
	rm -rf $(ECO_SIM_BUILD)/$*/src
	mkdir -p $(ECO_SIM_BUILD)/$*/src
	cp -r $(ECO_SIM_SOURCES) $(ECO_SIM_BUILD)/$*/src/
	for patch in $(ECO_PATCHES_$*); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 -d $(ECO_SIM_BUILD)/$*/src -i $(CURDIR)/$$patch || exit 1; \
	done

eco-sim-eco1 eco-sim-eco2: eco-sim-%: eco-src-%
	$(MAKE) -C $(ECO_SIM_BUILD)/$*/src -f tb/tb.mk sim-all TB_EXTRA=$(ECO_MONITOR)
