# ===========================================================================
# sim.mk : scan shift and four-state simulations
# ===========================================================================

SIM_THREADS  ?= 2
SIM_OUT      ?= $(BUILD)/sim
LANE_NETLIST ?= $(BUILD)/lane/final.v
TOP_NETLIST  ?= $(firstword $(wildcard $(BUILD)/top/final.v) $(BUILD)/top/place.v)

# The kit's Verilog models exist for the RVT cells only. The RTL's own kit
# cells use the testbench's models.
CELL_MODELS     = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
                    INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v \
                    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
CELL_RTL_MODELS = $(wildcard tb/cells/*.sv)
MACRO_MODELS    = model/macros/fakeram_256x128.sv model/macros/fakeram7_256x32.sv

.PHONY: sim-prepare-lane sim-prepare-top scan-shift-lane scan-shift-top \
        four-state four-state-lane-rtl four-state-top-rtl four-state-lane-netlist four-state-top-netlist \
        sim-selftest

# ---------------------------------------------------------------------------
# Netlists and their chains
# ---------------------------------------------------------------------------

# sim_netlist,IN,OUT: a copy in which the LVT and SLVT cells take the name
# of their RVT twin, whose model has the same function, and cells without
# logic are left out
define sim_netlist
	@test -f $(1) || { echo "$(1) is missing: build the layout first (make all)"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed -E -e 's/(_ASAP7_75t)_(L|SL) /\1_R /g' \
	  -e '/^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(1) > $(2)
endef

# scan_trace,NETLIST,MODULE,LEVEL[,BLOCKS]
define scan_trace
	@mkdir -p $(SIM_OUT)/$(3)
	@echo "scan chains of $(1)"
	@tclsh scripts/sim/scan_trace.tcl $(1) $(2) $(SIM_OUT)/$(3) $(4) \
	  || { cat $(SIM_OUT)/$(3)/chains.txt; exit 1; }
endef

sim-prepare-lane:
	$(call sim_netlist,$(LANE_NETLIST),$(SIM_OUT)/lane/netlist.v.new)
	$(call scan_trace,$(LANE_NETLIST),pmr_lane,lane)
	@mv $(SIM_OUT)/lane/netlist.v.new $(SIM_OUT)/lane/netlist.v

sim-prepare-top: sim-prepare-lane
	$(call sim_netlist,$(TOP_NETLIST),$(SIM_OUT)/top/netlist.v.new)
	$(call scan_trace,$(TOP_NETLIST),pmr_top,top,pmr_lane=$(SIM_OUT)/lane/chains.txt)
	@mv $(SIM_OUT)/top/netlist.v.new $(SIM_OUT)/top/netlist.v

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# scan_shift,LEVEL,FILES,OUT: every chain shifted against the lengths and
# inversions that the trace found
define scan_shift
	@mkdir -p $(3)
	@printf '%s\n' $(CELL_MODELS) $(2) scripts/sim/scan_shift.sv scripts/sim/tx_edge_check.sv scripts/sim/scan_shift_$(1)_tb.sv > $(3)/scan_shift.f
	@echo "scan shift simulation of $(1)"
	@status=0; \
	$(call sim_run,$(3)/scan_shift.f,scan_shift_$(1)_tb,$(3)/scan_shift.log,$(SIM_NETLIST_OPTIONS) +expect=$(SIM_OUT)/$(1)/expect.hex) \
	  || status=$$?; \
	grep -q '^ chain' $(3)/scan_shift.log || tail -20 $(3)/scan_shift.log; \
	sed -n -E '/^ chain/,/SCAN (PASS|FAIL)/p' $(3)/scan_shift.log; \
	grep -E 'TX EDGE' $(3)/scan_shift.log || { echo "no tx edge verdict in $(3)/scan_shift.log"; exit 1; }; \
	exit $$status
endef

scan-shift-lane: sim-prepare-lane
	$(call scan_shift,lane,$(SIM_OUT)/lane/netlist.v,$(SIM_OUT)/lane)

scan-shift-top: sim-prepare-top
	$(call scan_shift,top,$(MACRO_MODELS) $(SIM_OUT)/lane/netlist.v $(SIM_OUT)/top/netlist.v,$(SIM_OUT)/top)

# ---------------------------------------------------------------------------
# Four-state
# ---------------------------------------------------------------------------

FOUR_STATE_LANE_RTL = $(LANE_RTL) $(CELL_RTL_MODELS) scripts/sim/known_check.sv scripts/sim/four_state_lane_tb.sv
FOUR_STATE_TOP_RTL  = $(TOP_RTL) $(CELL_RTL_MODELS) $(MACRO_MODELS) scripts/sim/known_check.sv scripts/sim/four_state_top_tb.sv

# four_state,NAME,LEVEL,FILES,OPTIONS,OUT
define four_state
	@mkdir -p $(5)
	@printf '%s\n' $(3) > $(5)/$(1).f
	@echo "four-state simulation of $(1)"
	@status=0; $(call sim_run,$(5)/$(1).f,four_state_$(2)_tb,$(5)/$(1).log,$(4)) || status=$$?; \
	grep -q '^output' $(5)/$(1).log || tail -20 $(5)/$(1).log; \
	sed -n -E '/^output/,/FOUR-STATE (PASS|FAIL)/p' $(5)/$(1).log; exit $$status
endef

four-state: four-state-lane-rtl four-state-top-rtl four-state-lane-netlist four-state-top-netlist

four-state-lane-rtl:
	$(call four_state,lane_rtl,lane,$(FOUR_STATE_LANE_RTL),,$(SIM_OUT)/four_state)

four-state-top-rtl:
	$(call four_state,top_rtl,top,$(FOUR_STATE_TOP_RTL),,$(SIM_OUT)/four_state)

four-state-lane-netlist: sim-prepare-lane
	$(call four_state,lane_netlist,lane,$(CELL_MODELS) $(SIM_OUT)/lane/netlist.v \
	  scripts/sim/known_check.sv scripts/sim/four_state_lane_tb.sv,$(SIM_NETLIST_OPTIONS),$(SIM_OUT)/four_state)

four-state-top-netlist: sim-prepare-top
	$(call four_state,top_netlist,top,$(CELL_MODELS) $(MACRO_MODELS) $(SIM_OUT)/lane/netlist.v $(SIM_OUT)/top/netlist.v \
	  scripts/sim/known_check.sv scripts/sim/four_state_top_tb.sv,$(SIM_NETLIST_OPTIONS),$(SIM_OUT)/four_state)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Each case in tests/cases plants one fault, and the simulation must fail on
# exactly what the case names: chains for scan_* (and a line of the log
# where the case gives one), outputs for xprop_*
SCAN_CASES  = $(basename $(notdir $(wildcard tests/cases/scan_*.expect)))
XPROP_CASES = $(basename $(notdir $(wildcard tests/cases/xprop_*.expect)))
case_field  = $(shell sed -n 's/^# $(1): //p' tests/cases/$(2).expect)

sim-selftest: $(addprefix sim-selftest-,$(SCAN_CASES) $(XPROP_CASES))

# The expectations come from the intact netlist, the run from the copy
$(addprefix sim-selftest-,$(SCAN_CASES)): sim-selftest-%: sim-prepare-top
	@mkdir -p $(SIM_OUT)/selftest/$*
	@tclsh scripts/sim/scan_edit.tcl $(SIM_OUT)/$(call case_field,level,$*)/netlist.v $(SIM_OUT)/selftest/$*/netlist.v \
	  $(SIM_OUT)/$(call case_field,level,$*)/members.txt $(call case_field,edit,$*)
	@status=0; \
	$(call sim_run,$(SIM_OUT)/selftest/$*/files.f,scan_shift_$(call case_field,level,$*)_tb,$(SIM_OUT)/selftest/$*/sim.log,$(SIM_NETLIST_OPTIONS) \
	  +expect=$(SIM_OUT)/$(call case_field,level,$*)/expect.hex) || status=$$?; \
	failed=$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(SIM_OUT)/selftest/$*/sim.log | xargs); \
	if [ $$status -eq 0 ]; then echo "$*: the simulation passed, but it must fail"; exit 1; fi; \
	if [ "$$failed" != "$(call case_field,expect,$*)" ]; then \
	  echo "$*: failed on chains '$$failed', but it must fail on '$(call case_field,expect,$*)'"; \
	  tail -20 $(SIM_OUT)/selftest/$*/sim.log; exit 1; \
	fi; \
	text='$(call case_field,text,$*)'; \
	if [ -n "$$text" ] && ! grep -qF "$$text" $(SIM_OUT)/selftest/$*/sim.log; then \
	  echo "$*: the log does not hold '$$text'"; tail -20 $(SIM_OUT)/selftest/$*/sim.log; exit 1; \
	fi; \
	echo "$*: failed on chains '$$failed'$${text:+ and on $$text}, as it must"

$(addprefix sim-selftest-,$(SCAN_CASES)): sim-selftest-%: $(SIM_OUT)/selftest/%/files.f

$(SIM_OUT)/selftest/scan_%/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CELL_MODELS) \
	  $(if $(filter top,$(call case_field,level,scan_$*)),$(MACRO_MODELS) $(SIM_OUT)/lane/netlist.v) \
	  $(SIM_OUT)/selftest/scan_$*/netlist.v \
	  scripts/sim/scan_shift.sv scripts/sim/tx_edge_check.sv scripts/sim/scan_shift_$(call case_field,level,scan_$*)_tb.sv > $@

# A patch applies to a copy of the RTL, and plusargs go to the run
$(addprefix sim-selftest-,$(XPROP_CASES)): sim-selftest-%:
	@rm -rf $(SIM_OUT)/selftest/$*
	@mkdir -p $(SIM_OUT)/selftest/$*
	@cp -r rtl $(SIM_OUT)/selftest/$*/rtl
	@$(if $(call case_field,patch,$*),patch -s -p1 -d $(SIM_OUT)/selftest/$* < $(call case_field,patch,$*))
	@printf '%s\n' $(patsubst rtl/%,$(SIM_OUT)/selftest/$*/rtl/%, \
	  $(if $(filter top,$(call case_field,level,$*)),$(FOUR_STATE_TOP_RTL),$(FOUR_STATE_LANE_RTL))) \
	  > $(SIM_OUT)/selftest/$*/files.f
	@status=0; \
	$(call sim_run,$(SIM_OUT)/selftest/$*/files.f,four_state_$(call case_field,level,$*)_tb,$(SIM_OUT)/selftest/$*/sim.log, \
	  $(call case_field,plusargs,$*)) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$*: the simulation passed, but it must fail"; exit 1; fi; \
	for output in $(call case_field,expect,$*); do \
	  if ! grep -qE "^$$output +[0-9].* FAIL$$" $(SIM_OUT)/selftest/$*/sim.log; then \
	    echo "$*: $$output did not fail"; tail -20 $(SIM_OUT)/selftest/$*/sim.log; exit 1; \
	  fi; \
	done; \
	echo "$*: failed on $(call case_field,expect,$*), as it must"
