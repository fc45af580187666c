# ===========================================================================
# units.mk : synthesis of each unit alone and the cell table
# ===========================================================================

UNITS_OUT   = $(BUILD)/units
UNIT_TABLE ?= runs/unit-cells.txt

LANE_UNITS = pmr_lane_rx pmr_lane_fifo pmr_lane_wpq pmr_lane_rrb pmr_lane_tx
TOP_UNITS  = pmr_cmd pmr_tracker pmr_wpq_tags pmr_stage pmr_release pmr_media pmr_drain pmr_csr

UNIT_TOP_RTL = $(filter-out rtl/pmr_lane%,$(TOP_RTL))

lane_unit_netlists = $(foreach unit,$(LANE_UNITS),$(UNITS_OUT)/$(unit)/synth.v)
top_unit_netlists  = $(foreach unit,$(TOP_UNITS),$(UNITS_OUT)/$(unit)/synth.v)
rest_netlists      = $(UNITS_OUT)/pmr_lane/synth.v $(UNITS_OUT)/pmr_top/synth.v

.PHONY: unit-cells clean-units

# ---------------------------------------------------------------------------
# Unit constraints
# ---------------------------------------------------------------------------

# Clock ports of each unit, as port, clock and period in ps
UNIT_CLOCKS               = clk core_clk 937
UNIT_CLOCKS_pmr_lane_rx   = clk rx_clk 937
UNIT_CLOCKS_pmr_lane_fifo = write_clk rx_clk 937 read_clk core_clk 937
UNIT_CLOCKS_pmr_csr       = clk core_clk 937 apb_clk apb_clk 10000

# A unit's ports face other units inside its level, which are given a
# fifth of the core cycle. Inputs are timed on the unit's first clock and
# outputs on its last, which is the FIFO's read side.
define unit_sdc
	@mkdir -p $(UNITS_OUT)/$(1)
	@set -- $(or $(UNIT_CLOCKS_$(1)),$(UNIT_CLOCKS)); \
	first=$$2; last=$$2; clocks=""; \
	{ while [ $$# -gt 0 ]; do \
	    echo "create_clock -name $$2 -period $$3 [get_ports $$1]"; \
	    clocks="$$clocks $$2"; last=$$2; shift 3; \
	  done; \
	  if [ $$(echo $$clocks | wc -w) -gt 1 ]; then echo "set_clock_groups -asynchronous$$(for clock in $$clocks; do printf ' -group %s' $$clock; done)"; fi; \
	  echo "set_clock_uncertainty -setup 30 [all_clocks]"; \
	  echo "set_clock_uncertainty -hold 10 [all_clocks]"; \
	  echo "set_load 5 [all_outputs]"; \
	  echo "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]"; \
	  echo "set_timing_derate -early 0.95"; \
	  echo "set_timing_derate -late 1.05"; \
	  echo "set_input_delay -clock $$first 187 [all_inputs -no_clocks]"; \
	  echo "set_output_delay -clock $$last 187 [all_outputs]"; \
	} > $(UNITS_OUT)/$(1)/unit.sdc
endef

# ---------------------------------------------------------------------------
# Units, each synthesized as its own top
# ---------------------------------------------------------------------------

$(lane_unit_netlists): $(UNITS_OUT)/%/synth.v: $(LANE_RTL) tools/synth.tcl tools/tools.mk units.mk
	$(call unit_sdc,$*)
	$(call synth_run,units/$*,$*,$(LANE_RTL),$(UNITS_OUT)/$*/unit.sdc,)

$(top_unit_netlists): $(UNITS_OUT)/%/synth.v: $(UNIT_TOP_RTL) tools/synth.tcl tools/tools.mk units.mk
	$(call unit_sdc,$*)
	$(call synth_run,units/$*,$*,$(UNIT_TOP_RTL),$(UNITS_OUT)/$*/unit.sdc,)

# What each level holds outside its units: the level is synthesized with its
# units, and at the top its lanes, as black boxes.
$(UNITS_OUT)/pmr_lane/synth.v: $(LANE_RTL) $(lane_SDC) tools/synth.tcl tools/tools.mk units.mk
	$(call synth_run,units/pmr_lane,pmr_lane,$(LANE_RTL),$(lane_SDC),$(LANE_UNITS))

$(UNITS_OUT)/pmr_top/synth.v: $(TOP_RTL) $(top_SDC) tools/synth.tcl tools/tools.mk units.mk
	$(call synth_run,units/pmr_top,pmr_top,$(TOP_RTL),$(top_SDC),$(TOP_UNITS) pmr_lane)

# ---------------------------------------------------------------------------
# Cell table
# ---------------------------------------------------------------------------

# The flat netlists of both levels are read as they stand and never
# rebuilt here, since a whole run may be reading them.
unit-cells: $(lane_unit_netlists) $(top_unit_netlists) $(rest_netlists) scripts/unit_cells.py
	@python3 -B scripts/unit_cells.py --units $(UNITS_OUT) --package rtl/pmr_pkg.sv \
	  --lane-units '$(LANE_UNITS)' --top-units '$(TOP_UNITS)' \
	  --flat-lane $(BUILD)/lane/synth.v --flat-top $(BUILD)/top/synth.v --output $(UNIT_TABLE)
	@echo "cell table in $(UNIT_TABLE)"

clean-units:
	rm -rf $(UNITS_OUT)
