# ===========================================================================
# checks.mk : flat timing, clock report and targets outside sign-off
# ===========================================================================

CHECKS        ?= $(BUILD)/checks
CHECK_LIMITS  ?= scripts/timing/limits.toml
CHECK_CORNERS ?= ss ff
CHECK_MODES    = func shift
PYTHON        ?= python3 -B

LANE_NETLIST ?= $(BUILD)/lane/final.v
LANE_SPEF    ?= $(BUILD)/lane/final.spef
TOP_NETLIST  ?= $(BUILD)/top/final.v
TOP_SPEF     ?= $(BUILD)/top/final.spef
TOP_DEF      ?= $(BUILD)/top/final.def

LANE_REPORT ?= $(SIGNOFF_OUT)/pmr_lane/report.json
TOP_REPORT  ?= $(SIGNOFF_OUT)/pmr_top/report.json

# The name of the top's rows in runs/signoff.csv, read when its report holds
# no IR drop
TOP_RECORD_NAME ?= pmr_top

.PHONY: checks flat-timing lane-report clock-report lane-timing lane-clock-report targets crpr-report tx-budget checks-selftest clean-checks

# ---------------------------------------------------------------------------
# Timing sessions, one for each level, corner and mode
# ---------------------------------------------------------------------------

session_names = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(corner)_$(mode)))
top_sessions  = $(foreach name,$(session_names),$(CHECKS)/top/$(name)/session.done)
lane_sessions = $(foreach name,$(session_names),$(CHECKS)/lane/$(name)/session.done)

session_level  = $(patsubst %/,%,$(dir $(1)))
session_corner = $(word 1,$(subst _, ,$(notdir $(1))))
session_mode   = $(word 2,$(subst _, ,$(notdir $(1))))
session_inputs = $(LANE_NETLIST) $(LANE_SPEF) $(if $(filter top,$(1)),$(TOP_NETLIST) $(TOP_SPEF),$(CHECK_LIMITS)) \
                 constraints/pmr_$(if $(filter top,$(1)),top_flat,lane).$(3).sdc $(if $(filter top,$(1)),constraints/pmr_top.$(3).sdc) $(LIB_FILES_$(2)) \
                 scripts/timing/measure.tcl $(SIGNOFF_HOME)/sdc.tcl

# The lane alone is timed under the clock conditions that the top gives it
limit_value = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(CHECK_LIMITS))
LANE_CLOCK_CONDITION = $(call limit_value,lane_core_clk_transition_ps) $(call limit_value,lane_tx_clk_load_ff)

# A session runs again when the content of its inputs changes. A missing
# input is named in the stamp, so that the session reports it.
session_hash = for file in $(call session_inputs,$(call session_level,$(1)),$(call session_corner,$(1)),$(call session_mode,$(1))); do \
  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
  done | sha256sum

$(CHECKS)/%.stamp: FORCE
	@mkdir -p $(dir $@)
	@$(call session_hash,$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PRECIOUS: $(CHECKS)/%.stamp

# The session's verdict goes to its status file, and the tables turn a
# failed session into a failed row.
$(CHECKS)/%/session.done: $(CHECKS)/%.stamp
	@echo "timing session $*"
	@rm -rf $(CHECKS)/$* && mkdir -p $(CHECKS)/$*
	@LEVEL=$(call session_level,$*) CORNER=$(call session_corner,$*) MODE=$(call session_mode,$*) \
	LANE_CLOCK_CONDITION='$(if $(filter lane,$(call session_level,$*)),$(or $(strip $(LANE_CLOCK_CONDITION)),missing))' \
	SDC_FILE=constraints/pmr_$(if $(filter top,$(call session_level,$*)),top_flat,lane).$(call session_mode,$*).sdc \
	LIB_FILES='$(LIB_FILES_$(call session_corner,$*))' \
	LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	OUT=$(CHECKS)/$* $(PNR_CMD) scripts/timing/measure.tcl > $(CHECKS)/$*/session.log 2>&1; \
	grep -E '^(FAIL  |MEASURE )' $(CHECKS)/$*/session.log > $(CHECKS)/$*/status; \
	$(call session_hash,$*) | cmp -s - $< || echo "FAIL  input: a netlist or extraction changed during the session" >> $(CHECKS)/$*/status; \
	grep -E '^FAIL  ' $(CHECKS)/$*/status || true
	@touch $@

# The top at SS without common-path pessimism removal. Against the session
# with it, the tx window loses what the clock path shared by tx data and
# tx_clk is worth, in the top's tree and inside each lane.
crpr_sessions = $(CHECKS)/crpr_off/ss_func/session.done

$(CHECKS)/crpr_%/ss_func/session.done: $(CHECKS)/top/ss_func.stamp
	@echo "timing session ss_func of the top with CRPR=$*"
	@rm -rf $(CHECKS)/crpr_$*/ss_func && mkdir -p $(CHECKS)/crpr_$*/ss_func
	@CRPR=$* LEVEL=top CORNER=ss MODE=func SDC_FILE=constraints/pmr_top_flat.func.sdc \
	LIB_FILES='$(LIB_FILES_ss)' LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	OUT=$(CHECKS)/crpr_$*/ss_func $(PNR_CMD) scripts/timing/measure.tcl > $(CHECKS)/crpr_$*/ss_func/session.log 2>&1; \
	grep -E '^(FAIL  |MEASURE )' $(CHECKS)/crpr_$*/ss_func/session.log > $(CHECKS)/crpr_$*/ss_func/status; \
	$(call session_hash,top/ss_func) | cmp -s - $< || echo "FAIL  input: a netlist or extraction changed during the session" >> $(CHECKS)/crpr_$*/ss_func/status; \
	grep -E '^FAIL  ' $(CHECKS)/crpr_$*/ss_func/status || true
	@touch $@

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

flat_timing_table = $(PYTHON) scripts/timing/flat_timing.py --level top --runs $(CHECKS)/top \
  --corners $(CHECK_CORNERS) --limits $(CHECK_LIMITS) --slack-out $(CHECKS)/flat_timing --window-out $(CHECKS)/lane_windows

# The planned core_clk_tx offsets stand in the lane's constraints
lane_offsets = --func-sdc constraints/pmr_lane.func.sdc --shift-sdc constraints/pmr_lane.shift.sdc

clock_report_table = $(PYTHON) scripts/timing/clock_report.py --level top --runs $(CHECKS)/top \
  --corners $(CHECK_CORNERS) --limits $(CHECK_LIMITS) $(lane_offsets) --out $(CHECKS)/clock_report

conditions_table = $(PYTHON) scripts/timing/lane_conditions.py --runs $(CHECKS)/top \
  --corners $(CHECK_CORNERS) --limits $(CHECK_LIMITS) --out $(CHECKS)/lane_conditions

lane_timing_table = $(PYTHON) scripts/timing/flat_timing.py --level lane --runs $(CHECKS)/lane \
  --corners $(CHECK_CORNERS) --limits $(CHECK_LIMITS) --slack-out $(CHECKS)/lane_timing --window-out $(CHECKS)/lane_windows_alone

lane_clock_report_table = $(PYTHON) scripts/timing/clock_report.py --level lane --runs $(CHECKS)/lane \
  --corners $(CHECK_CORNERS) --limits $(CHECK_LIMITS) $(lane_offsets) --out $(CHECKS)/lane_clock_report

targets_table = $(PYTHON) scripts/timing/targets.py --lane-netlist $(LANE_NETLIST) --top-netlist $(TOP_NETLIST) \
  --lane-placed-def $(BUILD)/lane/place.def --lane-def $(BUILD)/lane/final.def --top-def $(TOP_DEF) \
  --lefs $(LEF_FILES) --lane-report $(LANE_REPORT) --top-report $(TOP_REPORT) \
  --record runs/signoff.csv --top-name $(TOP_RECORD_NAME) \
  --limits $(CHECK_LIMITS) --out $(CHECKS)/targets

flat-timing: $(top_sessions)
	$(flat_timing_table)

# Per-lane rx capture slack and tx data-to-clock skew with its margins, one
# row for each lane and corner; a lane that misses fails the target
lane-report: $(top_sessions)
	@$(flat_timing_table) > $(CHECKS)/lane_report.log || { cat $(CHECKS)/lane_report.log; exit 1; }
	@cat $(CHECKS)/lane_windows.txt

clock-report: $(top_sessions)
	$(clock_report_table)
	$(conditions_table)

lane-timing: $(lane_sessions)
	$(lane_timing_table)

lane-clock-report: $(lane_sessions)
	$(lane_clock_report_table)

targets:
	$(targets_table)

crpr_table = $(PYTHON) scripts/timing/crpr_table.py --with $(CHECKS)/top/ss_func --without $(CHECKS)/crpr_off/ss_func \
  --report $(TOP_REPORT) --out $(CHECKS)/crpr

crpr-report: $(CHECKS)/top/ss_func/session.done $(crpr_sessions)
	$(crpr_table)

# The tx window budget item by item, and what the lane views leave of it.
# The views read each side up to TX_VIEW_MODEL_PS below flat timing: the
# view model itself (1.2 and 1.3 ps in the CRPR comparisons of top-crpr-01
# and top-route-07) and the tx launch clock pin's own buffer inside the
# lane, which both branches share but no view credits (4.3 and 4.4 ps in
# all at SS, 2.4 and 2.5 ps at FF, on the first step B layout), one figure
# for each of CHECK_CORNERS. Each side must keep TX_VIEW_LEAST_PS, the
# sign-off bar.
TX_VIEW_MODEL_PS ?= 4.5 2.5
TX_VIEW_LEAST_PS ?= 0.0
tx_budget_table = $(PYTHON) scripts/timing/tx_budget.py --runs $(CHECKS)/top --corners $(CHECK_CORNERS) \
  --view-model-ps $(TX_VIEW_MODEL_PS) --least $(TX_VIEW_LEAST_PS) --out $(CHECKS)/tx_budget.txt

tx-budget: $(top_sessions)
	$(tx_budget_table)

# Every table is written even when an earlier one fails
checks: $(lane_sessions) $(top_sessions) $(crpr_sessions)
	@status=0; \
	$(lane_timing_table) || status=1; \
	$(lane_clock_report_table) || status=1; \
	$(flat_timing_table) || status=1; \
	$(clock_report_table) || status=1; \
	$(conditions_table) || status=1; \
	$(targets_table) || status=1; \
	$(crpr_table) || status=1; \
	$(tx_budget_table) || status=1; \
	exit $$status

clean-checks:
	rm -rf $(CHECKS)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Each case in tests/cases names a command, the row that it must fail on
# and a text of that row. A control case expects none and must pass.
checks-selftest:
	@mkdir -p $(CHECKS)/selftest
	@export PNR_CMD='$(PNR_CMD)' PYTHON='$(PYTHON)' LIB_FILES='$(LIB_FILES_ss)' LEF_FILES='$(LEF_FILES)' \
	  LIMITS=$(CHECK_LIMITS) OFFSETS='$(lane_offsets)'; \
	for case in tests/cases/timing_*.expect; do \
	  name=$$(basename $${case%.expect}); \
	  command=$$(sed -n 's/^# command: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  text=$$(sed -n 's/^# text: //p' $$case); \
	  log=$(CHECKS)/selftest/$$name.log; \
	  export OUT=$(CHECKS)/selftest/$$name; \
	  rm -rf $$OUT; \
	  if (eval "$$command") > $$log 2>&1; then accepted=1; else accepted=0; fi; \
	  if [ "$$expected" = none ]; then \
	    if [ $$accepted = 0 ]; then echo "$$case: rejected, but it must pass"; grep '^FAIL' $$log | head -5; exit 1; fi; \
	    echo "$$case: accepted"; \
	    continue; \
	  fi; \
	  if [ $$accepted = 1 ]; then \
	    echo "$$case: accepted, but it must be rejected"; exit 1; \
	  fi; \
	  if ! grep "^FAIL  $$expected:" $$log | grep -qF "$$text"; then \
	    echo "$$case: rejected, but not on $$expected ($$text)"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "$$case: rejected on $$expected ($$text)"; \
	done

# ---------------------------------------------------------------------------
# Route shift of the clock balance
# ---------------------------------------------------------------------------

# The late window of each balance group in the clock report against the one
# that the balance stage planned on global routing, and the route shift
# table that would have hit them
.PHONY: clock-route-shift

clock-route-shift: $(top_sessions)
	@$(PYTHON) scripts/timing/route_shift.py --planned $(BUILD)/top/reports/clock_balance.txt \
	  --func $(CHECKS)/top/ss_func/sinks.tsv --shift $(CHECKS)/top/ss_shift/sinks.tsv --settings flow/settings/top.tcl
