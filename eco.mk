# ===========================================================================
# eco.mk : ECO 1, the lane hold, on the routed top of release 1.2
# ===========================================================================

ECO1         = $(BUILD)/eco1
ECO1_SRC     = $(ECO1)/src
ECO1_PATCHES = eco/rtl.patch eco/bench.patch
ECO1_RTL     = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

# The ECO's layout stages take the top's constraints, views and cells
eco1_SDC           = $(top_SDC)
eco1_SHIFT_SDC     = $(top_SHIFT_SDC)
eco1_EXTRA_LIBS_ss = $(top_EXTRA_LIBS_ss)
eco1_EXTRA_LIBS_ff = $(top_EXTRA_LIBS_ff)
eco1_EXTRA_LIBS_tt = $(top_EXTRA_LIBS_tt)
eco1_EXTRA_LEFS    = $(top_EXTRA_LEFS)
eco1_EXTRA_GDS     = $(top_EXTRA_GDS)
eco1_IMAGE_RESOLUTION = $(top_IMAGE_RESOLUTION)

.PHONY: eco1-source synth-eco1 eco1 gds-eco1 image-eco1

eco1-source: $(ECO1_SRC)/applied
synth-eco1:  $(ECO1)/synth.v
eco1:        $(ECO1)/final.odb
gds-eco1:    $(ECO1)/final.gds
image-eco1:  $(ECO1)/final.png

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# rtl/, tb/ and model/ stay those of release 1.2. The patches apply to a
# copy, which the ECO's synthesis, sign-off and checks read.
$(ECO1)/source.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.sv model/macros/*.sv)) $(ECO1_PATCHES),eco1)

$(ECO1_SRC)/applied: $(ECO1)/source.stamp
	@echo "patched copy of the sources"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

$(ECO1)/synth.stamp: FORCE
	$(call stamp,$(ECO1_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO1)/synth.stamp: $(ECO1_SRC)/applied $(LANE_VIEW_SS)

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	$(call synth_run,eco1,pmr_top,$(ECO1_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

# ---------------------------------------------------------------------------
# Layout on the routed top
# ---------------------------------------------------------------------------

# The cones of the registers that eco/eco1.registers names are copied from
# the patched netlist into the routed top of release 1.2
ECO1_LIBS = $(LIB_FILES_ss) $(LANE_VIEW_SS)

$(ECO1)/edits.stamp: FORCE
	$(call stamp,$(ECO1)/synth.v $(BUILD)/top/final.v eco/eco1.registers scripts/eco/cones.py,eco1)

$(ECO1)/edits.stamp: $(ECO1)/synth.v

$(ECO1)/edits.txt: $(ECO1)/edits.stamp $(ECO1)/synth.v $(BUILD)/top/final.odb
	@echo "cones of the ECO's registers"
	@$(PYTHON) scripts/eco/cones.py $(ECO1)/synth.v $(BUILD)/top/final.v eco/eco1.registers $(ECO1_LIBS) \
	  > $@.new 2> $(ECO1)/logs/cones.log || { cat $(ECO1)/logs/cones.log; exit 1; }
	@cat $(ECO1)/logs/cones.log
	@mv $@.new $@

$(ECO1)/layout.stamp: FORCE
	$(call stamp,$(ECO1)/edits.txt $(BUILD)/top/final.odb flow/eco1.tcl flow/settings/eco1.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(ECO1)/layout.stamp: $(ECO1)/edits.txt

$(ECO1)/final.odb: export ECO_START = $(BUILD)/top/final.odb
$(ECO1)/final.odb: export ECO_EDITS = $(ECO1)/edits.txt
$(ECO1)/final.odb: $(ECO1)/layout.stamp $(ECO1)/edits.txt
	$(call pnr_run,eco1,eco1,,ss ff)

$(ECO1)/final.gds: $(ECO1)/final.odb $(BUILD)/lane/final.gds
	$(call gds_merge,eco1,pmr_top)

$(ECO1)/final.png: $(ECO1)/final.odb flow/image.tcl
	$(call image_run,eco1,final)
