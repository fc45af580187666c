# ===========================================================================
# Makefile : synthesis, layout and checks of Ariege-PMR
# ===========================================================================

BUILD        ?= build
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------------------
# Kit views, referenced in place
# ---------------------------------------------------------------------------

# SLVT cells are read at every step but are kept from synthesis and repair:
# only the tx launch and port cells take them, by the flow's own swaps
VT_LIST  ?= RVT LVT SLVT
VT_TAGS   = $(patsubst %VT,%,$(VT_LIST))
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The memories have a typical view only, read at both corners
MACROS        = fakeram_256x128 fakeram7_256x32
MACRO_LIBS    = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES_ss  = $(call corner_libs,SS) $(MACRO_LIBS)
LIB_FILES_ff  = $(call corner_libs,FF) $(MACRO_LIBS)
LIB_FILES_tt  = $(call corner_libs,TT) $(MACRO_LIBS)
SYNTH_LIBS    = $(call corner_libs,SS)
LEF_FILES     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The flops with no scan twin are kept out, and so are the weak sizes and
# the SLVT flavour (see VT_LIST)
DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *xp*_ASAP7_75t_* ICGx*DC_ASAP7_75t_* *_ASAP7_75t_SL

export PLATFORM_DIR

include tools/tools.mk

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

WRAPPERS  = rtl/pmr_pkg.sv rtl/pmr_clock_gate.sv rtl/pmr_clock_mux.sv rtl/pmr_sync.sv rtl/pmr_reset_sync.sv
LANE_RTL ?= $(WRAPPERS) $(filter-out rtl/pmr_lane.sv,$(wildcard rtl/pmr_lane_*.sv)) rtl/pmr_lane.sv
TOP_RTL  ?= $(WRAPPERS) $(filter-out $(WRAPPERS),$(wildcard rtl/*.sv))

lane_SDC       ?= constraints/pmr_lane.func.sdc
lane_SHIFT_SDC ?= constraints/pmr_lane.shift.sdc
top_SDC        ?= constraints/pmr_top.func.sdc
top_SHIFT_SDC  ?= constraints/pmr_top.shift.sdc

# The top is built on the routed lane's views. Sign-off reads the typical
# view too, for power.
LANE_VIEW_SS = $(BUILD)/lane/pmr_lane_ss.lib
LANE_VIEW_FF = $(BUILD)/lane/pmr_lane_ff.lib
LANE_VIEW_TT = $(BUILD)/lane/pmr_lane_tt.lib
LANE_LEF     = $(BUILD)/lane/pmr_lane.lef
LANE_VIEWS   = $(LANE_VIEW_SS) $(LANE_VIEW_FF)
top_EXTRA_LIBS_ss = $(LANE_VIEW_SS)
top_EXTRA_LIBS_ff = $(LANE_VIEW_FF)
top_EXTRA_LIBS_tt = $(LANE_VIEW_TT)
top_EXTRA_LEFS    = $(LANE_LEF)
top_EXTRA_GDS     = $(BUILD)/lane/final.gds

# image_run,LEVEL,STAGE: a picture from the DEF, since the layout database
# is not readable by the open tools
define image_run
	@echo "picture of $(1) after $(2)"
	@LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=$($(1)_IMAGE_RESOLUTION) \
	LEF_FILES='$(LEF_FILES) $($(1)_EXTRA_LEFS)' \
	openroad -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/$(1)/logs/image_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image_$(2).log; exit 1; }
endef
# spare_image,LEVEL: the routed level's cells with its spare cells marked,
# unused in yellow and used in red, drawn by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
define spare_image
	@echo "picture of $(1) with its spare cells"
	@$(KLAYOUT_PYTHON) scripts/image_spares.py --def $(BUILD)/$(1)/final.def \
	  --lefs '$(LEF_FILES) $($(1)_EXTRA_LEFS)' --out $@ $(2) > $(BUILD)/$(1)/logs/image_spares.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image_spares.log; exit 1; }
	@cat $(BUILD)/$(1)/logs/image_spares.log
endef
# gds_merge,LEVEL,TOP: the layout's DEF and the kit's cell GDS streamed into
# one file by KLayout, with a run-time technology file in the build folder
GDS_FILES = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
define gds_merge
	@echo "GDS of $(1)"
	@mkdir -p $(BUILD)/$(1)/klayout
	@cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/$(1)/klayout/klayout_tech.lef
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(BUILD)/$(1)/klayout/klayout_tech.lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) $($(1)_EXTRA_LEFS) \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(GDS_FILES) $($(1)_EXTRA_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final.gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@klayout -zz -rd gds=$(BUILD)/$(1)/final.gds -r scripts/gds_stable.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

lane_IMAGE_RESOLUTION = 0.08
top_IMAGE_RESOLUTION  = 0.25

# The control core and the spread groups around it, in um
top_SPARE_WINDOW = 290,40,430,130

# Layout repeats exactly only at a fixed thread count, so the count is part
# of every layout stage's inputs
LAYOUT_SETTINGS = $(VT_LIST) $(DONT_USE) threads=$(THREADS)
FLOW_COMMON = flow/load.tcl flow/checks.tcl flow/reports.tcl tools/tools.mk tools/layout_hooks.tcl Makefile
lane_FLOW_INPUTS = $(lane_SDC) flow/settings/lane.tcl $(FLOW_COMMON)
top_FLOW_INPUTS  = $(top_SDC) flow/settings/top.tcl $(FLOW_COMMON)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hash of its inputs differs. A stamp
# waits for the stage ahead, so that it hashes that stage's new output and
# a second make call finds nothing to do.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: all FORCE
all: gds-lane abstract-lane gds-top

FORCE:

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------

.PHONY: synth-lane floorplan-lane gplace-lane place-lane cts-lane route-lane gds-lane equiv-lane spares-selftest abstract-lane image-lane image-lane-final image-lane-spares

synth-lane:     $(BUILD)/lane/synth.v
floorplan-lane: $(BUILD)/lane/floorplan.odb
gplace-lane:    $(BUILD)/lane/gplace.odb
place-lane:     $(BUILD)/lane/place.odb
cts-lane:       $(BUILD)/lane/cts.odb
route-lane:     $(BUILD)/lane/final.odb
gds-lane:       $(BUILD)/lane/final.gds
abstract-lane:  $(LANE_VIEW_SS) $(LANE_VIEW_FF) $(LANE_VIEW_TT) $(LANE_LEF)
image-lane:     $(BUILD)/lane/place.png
image-lane-final: $(BUILD)/lane/final.png
image-lane-spares: $(BUILD)/lane/spares.png

$(BUILD)/lane/synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) $(lane_SDC) tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/lane/synth.v: $(BUILD)/lane/synth.stamp
	$(call synth_run,lane,pmr_lane,$(LANE_RTL),$(lane_SDC),)

$(BUILD)/lane/floorplan.stamp: FORCE $(BUILD)/lane/synth.v
	$(call stamp,$(BUILD)/lane/synth.v flow/floorplan_lane.tcl flow/pdn_lane.tcl flow/scan_swap.tcl $(lane_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/lane/floorplan.odb: $(BUILD)/lane/floorplan.stamp $(BUILD)/lane/synth.v
	$(call pnr_run,lane,floorplan_lane)

$(BUILD)/lane/gplace.stamp: FORCE $(BUILD)/lane/floorplan.odb
	$(call stamp,$(BUILD)/lane/floorplan.odb flow/gplace.tcl flow/scan_stitch.tcl flow/spares.tcl $(lane_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/lane/gplace.odb: $(BUILD)/lane/gplace.stamp $(BUILD)/lane/floorplan.odb
	$(call pnr_run,lane,gplace)

$(BUILD)/lane/place.stamp: FORCE $(BUILD)/lane/gplace.odb
	$(call stamp,$(BUILD)/lane/gplace.odb flow/place.tcl $(lane_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/lane/place.odb: $(BUILD)/lane/place.stamp $(BUILD)/lane/gplace.odb
	$(call pnr_run,lane,place)

$(BUILD)/lane/cts.stamp: FORCE $(BUILD)/lane/place.odb
	$(call stamp,$(BUILD)/lane/place.odb $(lane_SHIFT_SDC) flow/cts.tcl flow/tx_leaf.tcl flow/scan_clock.tcl flow/cts_repair.tcl flow/cts_shift.tcl $(lane_FLOW_INPUTS),$(LAYOUT_SETTINGS))

# The tree is built at the slow corner and repaired at both, in functional
# mode and then for hold in shift
$(BUILD)/lane/cts.odb: $(BUILD)/lane/cts.stamp $(BUILD)/lane/place.odb
	$(call pnr_run,lane,cts)
	$(call pnr_run,lane,cts_repair,,ss ff)
	$(call pnr_run,lane,cts_shift,,ss ff)

$(BUILD)/lane/route.stamp: FORCE $(BUILD)/lane/cts.odb
	$(call stamp,$(BUILD)/lane/cts.odb flow/route.tcl flow/tx_balance.tcl $(lane_FLOW_INPUTS),$(LAYOUT_SETTINGS))

# The routed lane's tx clock branch takes its flavours at SS alone, since
# a forwarded clock is judged with one corner loaded
$(BUILD)/lane/final.odb: $(BUILD)/lane/route.stamp $(BUILD)/lane/cts.odb
	$(call pnr_run,lane,route,,ss ff)
	$(call pnr_run,lane,tx_balance)

$(BUILD)/lane/final.gds: $(BUILD)/lane/final.odb
	$(call gds_merge,lane,pmr_lane)

equiv-lane: $(BUILD)/lane/gplace.odb
	$(equiv_lane)

# The spare check must reject each fault of tests/cases/spares_*.expect on
# the placed lane, on the line that the case names
spares-selftest: $(BUILD)/lane/gplace.odb
	@mkdir -p $(BUILD)/lane/selftest
	@for case in tests/cases/spares_*.expect; do \
	  name=$$(basename $${case%.expect}); \
	  fault=$$(sed -n 's/^# fault: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  text=$$(sed -n 's/^# text: //p' $$case); \
	  log=$(BUILD)/lane/selftest/$$name.log; \
	  if LEVEL=lane OUT=$(BUILD)/lane FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) SPARE_FAULT=$$fault \
	     LEF_FILES='$(LEF_FILES)' LIB_FILES='$(LIB_FILES_ss)' DONT_USE='$(DONT_USE)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	     $(PNR_CMD) flow/spares_selftest.tcl > $$log 2>&1; then accepted=1; else accepted=0; fi; \
	  if [ "$$expected" = none ]; then \
	    [ $$accepted = 1 ] || { echo "$$case: rejected, but it must pass"; tail -5 $$log; exit 1; }; \
	    echo "$$case: accepted"; continue; \
	  fi; \
	  [ $$accepted = 0 ] || { echo "$$case: accepted, but it must be rejected"; exit 1; }; \
	  grep -q "^FAIL  $$expected:" $$log && grep -qF "$$text" $$log \
	    || { echo "$$case: rejected, but not on $$expected ($$text)"; tail -5 $$log; exit 1; }; \
	  echo "$$case: rejected on $$expected ($$text)"; \
	done

# Each corner's view is written in a session of its own, from the routed
# lane and its extraction
$(LANE_VIEW_SS) $(LANE_VIEW_FF) $(LANE_VIEW_TT) $(LANE_LEF) &: $(BUILD)/lane/final.odb flow/abstract.tcl $(lane_SDC)
	$(call pnr_run,lane,abstract,ss)
	$(call pnr_run,lane,abstract,ff)
	$(call pnr_run,lane,abstract,tt)

$(BUILD)/lane/place.png: $(BUILD)/lane/place.odb flow/image.tcl
	$(call image_run,lane,place)

$(BUILD)/lane/final.png: $(BUILD)/lane/final.odb flow/image.tcl
	$(call image_run,lane,final)

$(BUILD)/lane/spares.png: $(BUILD)/lane/final.odb scripts/image_spares.py
	$(call spare_image,lane,--width 1400 --grow 0.5)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

.PHONY: synth-top floorplan-top gplace-top place-top cts-top route-top gds-top image-top image-top-final image-top-spares

synth-top:     $(BUILD)/top/synth.v
floorplan-top: $(BUILD)/top/floorplan.odb
gplace-top:    $(BUILD)/top/gplace.odb
place-top:     $(BUILD)/top/place.odb
cts-top:       $(BUILD)/top/cts.odb
route-top:     $(BUILD)/top/final.odb
gds-top:       $(BUILD)/top/final.gds
image-top:     $(BUILD)/top/place.png
image-top-final: $(BUILD)/top/final.png
image-top-spares: $(BUILD)/top/spares.png

$(BUILD)/top/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(top_SDC) $(top_EXTRA_LIBS_ss) tools/synth.tcl tools/tools.mk,$(VT_LIST) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/top/synth.stamp: $(LANE_VIEW_SS)

$(BUILD)/top/synth.v: $(BUILD)/top/synth.stamp
	$(call synth_run,top,pmr_top,$(TOP_RTL),$(top_SDC),pmr_lane,$(top_EXTRA_LIBS_ss))

$(BUILD)/top/floorplan.stamp: FORCE $(BUILD)/top/synth.v
	$(call stamp,$(BUILD)/top/synth.v $(top_EXTRA_LEFS) flow/floorplan_top.tcl flow/pdn_top.tcl flow/scan_swap.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/top/floorplan.stamp: $(LANE_LEF)

# The later stages time the lane through its views, so a new view reruns them
$(BUILD)/top/gplace.stamp $(BUILD)/top/place.stamp $(BUILD)/top/cts.stamp $(BUILD)/top/route.stamp: $(LANE_VIEWS)

$(BUILD)/top/floorplan.odb: $(BUILD)/top/floorplan.stamp $(BUILD)/top/synth.v
	$(call pnr_run,top,floorplan_top)

$(BUILD)/top/gplace.stamp: FORCE $(BUILD)/top/floorplan.odb
	$(call stamp,$(BUILD)/top/floorplan.odb $(LANE_VIEWS) flow/gplace.tcl flow/scan_stitch.tcl flow/spares.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/top/gplace.odb: $(BUILD)/top/gplace.stamp $(BUILD)/top/floorplan.odb
	$(call pnr_run,top,gplace)

$(BUILD)/top/place.stamp: FORCE $(BUILD)/top/gplace.odb
	$(call stamp,$(BUILD)/top/gplace.odb $(LANE_VIEWS) flow/place.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/top/place.odb: $(BUILD)/top/place.stamp $(BUILD)/top/gplace.odb
	$(call pnr_run,top,place)

$(BUILD)/top/cts.stamp: FORCE $(BUILD)/top/place.odb
	$(call stamp,$(BUILD)/top/place.odb $(LANE_VIEWS) $(top_SHIFT_SDC) flow/cts_top.tcl flow/clock_balance.tcl flow/tx_branch.tcl flow/scan_clock.tcl flow/cts_repair.tcl flow/cts_shift.tcl $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/top/cts.odb: $(BUILD)/top/cts.stamp $(BUILD)/top/place.odb
	$(call pnr_run,top,cts_top)
	$(call pnr_run,top,cts_repair,,ss ff)
	$(call pnr_run,top,cts_shift,,ss ff)

$(BUILD)/top/route.stamp: FORCE $(BUILD)/top/cts.odb $(BUILD)/lane/final.odb
	$(call stamp,$(BUILD)/top/cts.odb $(LANE_VIEWS) flow/route.tcl flow/eco_shift.tcl flow/eco.tcl flow/tx_deskew.tcl $(top_SHIFT_SDC) constraints/pmr_top_flat.func.sdc scripts/timing/measure.tcl $(BUILD)/lane/final.v $(BUILD)/lane/final.spef $(top_FLOW_INPUTS),$(LAYOUT_SETTINGS))

# The routed top is repaired once more on its extraction, in shift and then
# in functional mode. Flat timing of that layout at SS and FF then judges
# each tx bit for the deskew stage, which writes the final views.
export TX_FLAT_TABLE    = $(BUILD)/top/deskew/ss/tx.tsv
export TX_FLAT_TABLE_FF = $(BUILD)/top/deskew/ff/tx.tsv

# tx_flat_table,CORNER
define tx_flat_table
	@echo "flat timing of the repaired top at $(1) for the tx deskew"
	@rm -rf $(BUILD)/top/deskew/$(1) && mkdir -p $(BUILD)/top/deskew/$(1)
	@LEVEL=top CORNER=$(1) MODE=func SDC_FILE=constraints/pmr_top_flat.func.sdc \
	LIB_FILES='$(LIB_FILES_$(1))' LANE_NETLIST=$(BUILD)/lane/final.v LANE_SPEF=$(BUILD)/lane/final.spef \
	TOP_NETLIST=$(BUILD)/top/eco.v TOP_SPEF=$(BUILD)/top/eco.spef OUT=$(BUILD)/top/deskew/$(1) \
	$(PNR_CMD) scripts/timing/measure.tcl > $(BUILD)/top/logs/deskew_flat_$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/top/logs/deskew_flat_$(1).log; exit 1; }
	@test -s $(BUILD)/top/deskew/$(1)/tx.tsv || { echo "no tx table in $(BUILD)/top/deskew/$(1)"; exit 1; }
endef

$(BUILD)/top/final.odb: $(BUILD)/top/route.stamp $(BUILD)/top/cts.odb
	$(call pnr_run,top,route,,ss ff)
	$(call pnr_run,top,eco_shift,,ss ff)
	$(call pnr_run,top,eco,,ss ff)
	$(call tx_flat_table,ss)
	$(call tx_flat_table,ff)
	$(call pnr_run,top,tx_deskew,,ss ff)

$(BUILD)/top/final.gds: $(BUILD)/top/final.odb $(BUILD)/lane/final.gds
	$(call gds_merge,top,pmr_top)

$(BUILD)/top/place.png: $(BUILD)/top/place.odb flow/image.tcl
	$(call image_run,top,place)

$(BUILD)/top/final.png: $(BUILD)/top/final.odb flow/image.tcl
	$(call image_run,top,final)

$(BUILD)/top/spares.png: $(BUILD)/top/final.odb scripts/image_spares.py
	$(call spare_image,top,--width 1600 --grow 0.6 --window $(top_SPARE_WINDOW))

# ---------------------------------------------------------------------------
# Protocol models and sign-off
# ---------------------------------------------------------------------------

.PHONY: model clean-lane clean-top

model:
	$(MAKE) -C model/murphi

clean-lane:
	rm -rf $(BUILD)/lane

clean-top:
	rm -rf $(BUILD)/top

include signoff.mk
include sim.mk
include checks.mk
include handoff.mk
include units.mk
