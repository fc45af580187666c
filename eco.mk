# ===========================================================================
# eco.mk : ECO 2, the per-lane settled flags, in metal only
# ===========================================================================

# rtl/ holds the settled flags, so no make file includes this one. It runs,
# with its patches in eco/ and its flow scripts, at commit 1d46f43.

ECO         = $(BUILD)/eco2
ECO_SRC     = $(ECO)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# The ECO's layout stages take the top's constraints, views and cells
eco2_SDC           = $(top_SDC)
eco2_SHIFT_SDC     = $(top_SHIFT_SDC)
eco2_EXTRA_LIBS_ss = $(top_EXTRA_LIBS_ss)
eco2_EXTRA_LIBS_ff = $(top_EXTRA_LIBS_ff)
eco2_EXTRA_LIBS_tt = $(top_EXTRA_LIBS_tt)
eco2_EXTRA_LEFS    = $(top_EXTRA_LEFS)
eco2_EXTRA_GDS     = $(top_EXTRA_GDS)
eco2_IMAGE_RESOLUTION = $(top_IMAGE_RESOLUTION)

.PHONY: eco2-source synth-eco2 eco2 gds-eco2 image-eco2 image-eco2-spares

eco2-source: $(ECO_SRC)/applied
synth-eco2:  $(ECO)/synth.v
eco2:        $(ECO)/final.odb
gds-eco2:    $(ECO)/final.gds
image-eco2:  $(ECO)/final.png
image-eco2-spares: $(ECO)/spares.png

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# rtl/, tb/ and model/ stay those of the base. The patches apply to a copy,
# which the ECO's synthesis, sign-off and checks read.
$(ECO)/source.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.sv model/macros/*.sv)) $(ECO_PATCHES),eco2)

$(ECO_SRC)/applied: $(ECO)/source.stamp
	@echo "patched copy of the sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# The netlist that equivalence compares the ECO's layout with
$(ECO)/synth.stamp: FORCE $(ECO_SRC)/applied $(LANE_VIEW_SS)
	$(call stamp,$(ECO_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synth_run,eco2,pmr_top,$(ECO_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

# The same copy mapped onto the spare groups' masters alone, with the flop
# flops and clock gate that the RTL needs, as the source of the changed cones
ECO_SPARE_KEEP = DFFHQNx1_ASAP7_75t_R,DFFASRHQNx1_ASAP7_75t_R,ICGx1_ASAP7_75t_R,TIEHIx1_ASAP7_75t_R,TIELOx1_ASAP7_75t_R

$(ECO)/spares/synth.stamp: FORCE $(ECO_SRC)/applied $(LANE_VIEW_SS)
	$(call stamp,$(ECO_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk flow/settings/top.tcl scripts/eco/spare_dont_use.py,$(VT_LIST) $(ECO_SPARE_KEEP) $(SYNTH_EFFORT))

$(ECO)/spares/synth.v: private SYNTH_DONT_USE = $(shell $(PYTHON) scripts/eco/spare_dont_use.py flow/settings/top.tcl $(ECO_SPARE_KEEP) $(SYNTH_LIBS) || echo FAILED)
$(ECO)/spares/synth.v: $(ECO)/spares/synth.stamp
	@case '$(SYNTH_DONT_USE)' in *FAILED*) echo "no list of cells outside the spare mix"; exit 1;; esac
	$(call synth_run,eco2/spares,pmr_top,$(ECO_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

# ---------------------------------------------------------------------------
# Metal-only layout on the routed base top
# ---------------------------------------------------------------------------

# The cones of the registers that eco/eco2.registers names are copied from
# the spare-only netlist. The old cells that they no longer read stay.
ECO_LIBS = $(LIB_FILES_ss) $(LANE_VIEW_SS)

$(ECO)/edits.stamp: FORCE $(ECO)/spares/synth.v $(BUILD)/top/final.odb
	$(call stamp,$(ECO)/spares/synth.v $(BUILD)/top/final.v eco/eco2.registers scripts/eco/cones.py,eco2)

$(ECO)/edits.txt: $(ECO)/edits.stamp
	@echo "cones of the ECO's registers"
	@mkdir -p $(ECO)/logs
	@$(PYTHON) scripts/eco/cones.py --name eco2 --keep $(ECO)/spares/synth.v $(BUILD)/top/final.v eco/eco2.registers $(ECO_LIBS) \
	  > $@.new 2> $(ECO)/logs/cones.log || { cat $(ECO)/logs/cones.log; exit 1; }
	@cat $(ECO)/logs/cones.log
	@mv $@.new $@

# Spares are chosen and wired with the functional constraints, checked
# for hold in shift, and the touched nets are then routed, in the edited
# database or beside held wiring as eco_route_mode says
ECO_FLOW = flow/eco2_map.tcl flow/eco2_shift.tcl flow/eco2_route.tcl flow/eco2_edits.tcl \
  flow/eco2_patch.tcl flow/eco2_held.tcl
ECO_ROUTE_MODE := $(shell sed -n 's/^set eco_route_mode *\([a-z]*\).*/\1/p' flow/settings/eco2.tcl)

$(ECO)/layout.stamp: FORCE $(ECO)/edits.txt $(BUILD)/top/final.odb
	$(call stamp,$(ECO)/edits.txt $(BUILD)/top/final.odb $(top_SHIFT_SDC) $(ECO_FLOW) flow/settings/eco2.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(ECO)/final.odb: export ECO_START = $(BUILD)/top/final.odb
$(ECO)/final.odb: export ECO_EDITS = $(ECO)/edits.txt
$(ECO)/final.odb: $(ECO)/layout.stamp
	$(call pnr_run,eco2,eco2_map,,ss ff)
	$(call pnr_run,eco2,eco2_shift,,ss ff)
ifeq ($(ECO_ROUTE_MODE),held)
	$(call pnr_run,eco2,eco2_patch,,ss ff)
	$(call pnr_run,eco2,eco2_held,,ss ff)
else
	$(call pnr_run,eco2,eco2_route,,ss ff)
endif

$(ECO)/final.gds: $(ECO)/final.odb $(BUILD)/lane/final.gds
	$(call gds_merge,eco2,pmr_top)

$(ECO)/final.png: $(ECO)/final.odb flow/image.tcl
	$(call image_run,eco2,final)

$(ECO)/spares.png: $(ECO)/final.odb scripts/image_spares.py
	$(call spare_image,eco2,--width 1600 --grow 0.6 --window $(top_SPARE_WINDOW))

# ---------------------------------------------------------------------------
# Spare demand of the changes so far
# ---------------------------------------------------------------------------

# ECO 1 is folded into rtl/ since release 1.4, so its cones are found again
# as ECO 2's are: release 1.2's RTL, made by reversing ECO 1's patch from
# the release 1.3 commit, is synthesized as the base, and rtl/ mapped onto
# the spare masters is the source of the cones.
ECO1_RELEASE = 2efce8b
ECO1         = $(BUILD)/eco1
ECO1_SRC     = $(ECO1)/src
ECO1_RTL     = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

.PHONY: spare-demand

$(ECO1)/source.stamp: FORCE
	$(call stamp,$(TOP_RTL),$(ECO1_RELEASE))

$(ECO1_SRC)/applied: $(ECO1)/source.stamp
	@echo "release 1.2 RTL from ECO 1's patch"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl $(ECO1_SRC)/
	@git show $(ECO1_RELEASE):eco/rtl.patch > $(ECO1)/rtl.patch
	@git show $(ECO1_RELEASE):eco/eco1.registers > $(ECO1)/eco1.registers
	@patch -R -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1)/rtl.patch \
	  || { echo "ECO 1's patch does not reverse on rtl/"; exit 1; }
	@touch $@

$(ECO1)/base/synth.stamp: FORCE $(ECO1_SRC)/applied $(LANE_VIEW_SS)
	$(call stamp,$(ECO1_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO1)/base/synth.v: $(ECO1)/base/synth.stamp
	$(call synth_run,eco1/base,pmr_top,$(ECO1_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

$(ECO1)/spares/synth.stamp: FORCE $(LANE_VIEW_SS)
	$(call stamp,$(TOP_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk flow/settings/top.tcl scripts/eco/spare_dont_use.py,$(VT_LIST) $(ECO_SPARE_KEEP) $(SYNTH_EFFORT))

$(ECO1)/spares/synth.v: private SYNTH_DONT_USE = $(shell $(PYTHON) scripts/eco/spare_dont_use.py flow/settings/top.tcl $(ECO_SPARE_KEEP) $(SYNTH_LIBS) || echo FAILED)
$(ECO1)/spares/synth.v: $(ECO1)/spares/synth.stamp
	@case '$(SYNTH_DONT_USE)' in *FAILED*) echo "no list of cells outside the spare mix"; exit 1;; esac
	$(call synth_run,eco1/spares,pmr_top,$(TOP_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

$(ECO1)/edits.txt: $(ECO1_SRC)/applied $(ECO1)/base/synth.v $(ECO1)/spares/synth.v scripts/eco/cones.py
	@echo "cones of ECO 1's registers"
	@mkdir -p $(ECO1)/logs
	@$(PYTHON) scripts/eco/cones.py --name eco1 --keep $(ECO1)/spares/synth.v $(ECO1)/base/synth.v $(ECO1)/eco1.registers $(ECO_LIBS) \
	  > $@.new 2> $(ECO1)/logs/cones.log || { cat $(ECO1)/logs/cones.log; exit 1; }
	@cat $(ECO1)/logs/cones.log
	@mv $@.new $@

# ECO 2's edit list and stage logs are read as the last ECO 2 build left
# them, since rebuilding them would rebuild the routed base top
spare-demand: $(ECO1)/edits.txt
	@for file in $(ECO)/edits.txt $(ECO)/logs/eco2_map.log $(BUILD)/top/final.v; do \
	  test -f $$file || { echo "no $$file: make eco2 first"; exit 1; }; \
	done
	@$(PYTHON) scripts/eco/spare_demand.py --settings flow/settings/top.tcl --buffers flow/settings/eco2.tcl \
	  --change "ECO 1" $(ECO1)/edits.txt --change "ECO 2" $(ECO)/edits.txt $(ECO)/logs \
	  --netlist $(BUILD)/top/final.v $(ECO_LIBS) > $(ECO1)/spare_demand.txt; \
	  status=$$?; cat $(ECO1)/spare_demand.txt; exit $$status
