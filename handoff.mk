# ===========================================================================
# handoff.mk : integration views of both levels
# ===========================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_RUN     ?= unrecorded
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift
PYTHON          ?= python3 -B

lane_VIEW = pmr_lane
top_VIEW  = pmr_top

# Routed database of each level
lane_LAYOUT ?= $(BUILD)/lane
top_LAYOUT  ?= $(BUILD)/top

# The top was built on the lane's own abstract, so that one is delivered
lane_VIEW_LEF = $(LANE_LEF)
top_VIEW_LEF  = $(HANDOFF_WORK)/top/pmr_top.lef

.PHONY: handoff handoff-check handoff-flat-shift handoff-selftest clean-handoff

# ---------------------------------------------------------------------------
# Files of one level
# ---------------------------------------------------------------------------

# Written by the sessions, from the final database
view_session_files = $(1).v $(1).pg.v $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)

# Copied from the layout. The kit has one set of extraction rules, so every
# corner's SPEF is the flow's own extraction of the final database.
view_layout_files = $(1).gds $(1).odb $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)

# The top's flat constraints, copied as they are
pmr_top_flat_files = $(foreach mode,$(HANDOFF_MODES),pmr_top_flat.$(mode).sdc)

view_files = $(call view_layout_files,$(1)) $(call view_session_files,$(1)) $($(1)_flat_files)

# ---------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ---------------------------------------------------------------------------

# constraints_MODE resolves a mode's SDC at SS and FF together, and
# views_CORNER writes one corner's timing model, with the netlists and the
# top's abstract at SS
lane_sessions_handoff = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/lane/constraints_$(mode).done) \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lane/views_$(corner).done)
top_sessions_handoff  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/top/constraints_$(mode).done) \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top/views_$(corner).done)

handoff_step     = $(word 1,$(subst _, ,$(1)))
handoff_argument = $(word 2,$(subst _, ,$(1)))

handoff_inputs = $($(1)_LAYOUT)/final.odb $($(1)_LAYOUT)/final.spef \
  flow/handoff.tcl flow/load.tcl flow/checks.tcl flow/reports.tcl flow/settings/$(1).tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/pmr_$(1).$(mode).sdc) $(SIGNOFF_HOME)/sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(LIB_FILES_$(corner)) $($(1)_EXTRA_LIBS_$(corner))) $($(1)_EXTRA_LEFS)

# A level's sessions run again when the content of an input changes. A
# missing input is named in the stamp, and its session reports it.
$(HANDOFF_WORK)/%.stamp: FORCE
	@mkdir -p $(dir $@)
	@for file in $(call handoff_inputs,$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HANDOFF_WORK)/%.stamp

handoff_corner = $(or $(filter $(HANDOFF_CORNERS),$(call handoff_argument,$(1))),ss)

# handoff_settings,LEVEL,SESSION
handoff_settings = $(if $(filter constraints,$(call handoff_step,$(2))),\
  MODE=$(call handoff_argument,$(2)) CORNER=ss CORNERS='ss ff' SDC_FILE=constraints/pmr_$(1).$(call handoff_argument,$(2)).sdc,\
  MODE=func CORNER=$(call handoff_corner,$(2)) CORNERS= SDC_FILE=$(HANDOFF_WORK)/$(1)/$($(1)_VIEW).func.sdc)

# handoff_session,LEVEL,SESSION
define handoff_session
	@echo "hand-off session $(2) of $(1)"
	@rm -f $@
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	@start=$$(date +%s); \
	LEVEL=$(1) OUT=$(HANDOFF_WORK)/$(1) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	LEF_FILES='$(LEF_FILES) $($(1)_EXTRA_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' DONT_USE='$(DONT_USE)' \
	VIEW_NAME=$($(1)_VIEW) VIEW_STEP=$(call handoff_step,$(2)) $(call handoff_settings,$(1),$(2)) \
	DESIGN_DB=$($(1)_LAYOUT)/final.odb DESIGN_SPEF=$($(1)_LAYOUT)/final.spef \
	LIB_FILES='$(LIB_FILES_$(call handoff_corner,$(2))) $($(1)_EXTRA_LIBS_$(call handoff_corner,$(2)))' \
	LIB_FILES_ss='$(LIB_FILES_ss) $($(1)_EXTRA_LIBS_ss)' LIB_FILES_ff='$(LIB_FILES_ff) $($(1)_EXTRA_LIBS_ff)' \
	$(PNR_CMD) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(HANDOFF_WORK)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(HANDOFF_WORK)/$(1)/logs/$(2).seconds
	@touch $@
endef

$(HANDOFF_WORK)/lane/%.done: $(HANDOFF_WORK)/lane.stamp
	$(call handoff_session,lane,$*)

$(HANDOFF_WORK)/top/%.done: $(HANDOFF_WORK)/top.stamp
	$(call handoff_session,top,$*)

# The models are written from the delivered functional constraints
$(filter %/views_ss.done %/views_tt.done %/views_ff.done,$(lane_sessions_handoff)): $(HANDOFF_WORK)/lane/constraints_func.done
$(filter %/views_ss.done %/views_tt.done %/views_ff.done,$(top_sessions_handoff)): $(HANDOFF_WORK)/top/constraints_func.done

# Each session takes every thread given, so they run one at a time
.NOTPARALLEL: handoff

# ---------------------------------------------------------------------------
# Folder, manifest and check
# ---------------------------------------------------------------------------

# handoff_collect,LEVEL
define handoff_collect
	@mkdir -p $(HANDOFF)/$($(1)_VIEW)
	@cp $($(1)_LAYOUT)/final.gds $(HANDOFF)/$($(1)_VIEW)/$($(1)_VIEW).gds
	@cp $($(1)_LAYOUT)/final.odb $(HANDOFF)/$($(1)_VIEW)/$($(1)_VIEW).odb
	@cp $($(1)_VIEW_LEF) $(HANDOFF)/$($(1)_VIEW)/$($(1)_VIEW).lef
	@cp $(addprefix $(HANDOFF_WORK)/$(1)/,$(call view_session_files,$($(1)_VIEW))) $(HANDOFF)/$($(1)_VIEW)/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $($(1)_LAYOUT)/final.spef $(HANDOFF)/$($(1)_VIEW)/$($(1)_VIEW)_$$corner.spef; \
	done
endef

handoff_check = $(PYTHON) scripts/handoff/check.py --folder $(HANDOFF)

handoff: $(lane_sessions_handoff) $(top_sessions_handoff)
	@rm -rf $(HANDOFF)
	$(call handoff_collect,lane)
	$(call handoff_collect,top)
	@cp $(addprefix constraints/,$(pmr_top_flat_files)) $(HANDOFF)/$(top_VIEW)/
	@$(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF) --run '$(HANDOFF_RUN)'
	@for level in lane top; do \
	  for log in $(HANDOFF_WORK)/$$level/logs/*.seconds; do \
	    printf '%-5s %-18s %5s s\n' $$level $$(basename $$log .seconds) "$$(cat $$log)"; \
	  done; \
	done
	@$(handoff_check)

handoff-check:
	@$(handoff_check)

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

# ---------------------------------------------------------------------------
# Flat timing of the delivered views in shift
# ---------------------------------------------------------------------------

# The top and its eight lanes from the delivered netlists and extractions,
# under the delivered shift constraints, one corner a session. Paths
# between registers must agree with the project's own flat timing.
HANDOFF_FLAT         ?= $(HANDOFF_WORK)/flat_shift
HANDOFF_FLAT_CORNERS  = ss ff
HANDOFF_FLAT_PROJECT ?= $(CHECKS)/flat_timing.csv
handoff_shift_sdc     = $(HANDOFF)/$(top_VIEW)/$(top_VIEW).shift.sdc

$(HANDOFF_FLAT)/references.tsv: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/handoff/flat_shift.py references --sdc $(handoff_shift_sdc) --out $@ || true

$(HANDOFF_FLAT)/%/session.done: $(HANDOFF_FLAT)/references.tsv FORCE
	@echo "flat shift session of the hand-off at $*"
	@rm -rf $(HANDOFF_FLAT)/$* && mkdir -p $(HANDOFF_FLAT)/$*
	@CORNER=$* VIEWS=$(HANDOFF) REFERENCES=$< OUT=$(HANDOFF_FLAT)/$* LIB_FILES='$(LIB_FILES_$*)' \
	  $(PNR_CMD) scripts/handoff/flat_shift.tcl > $(HANDOFF_FLAT)/$*/session.log 2>&1; \
	grep -E '^(FAIL  |FLAT SHIFT )' $(HANDOFF_FLAT)/$*/session.log > $(HANDOFF_FLAT)/$*/status; \
	grep -E '^FAIL  ' $(HANDOFF_FLAT)/$*/status || true
	@touch $@

handoff-flat-shift: $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_FLAT)/$(corner)/session.done)
	@$(PYTHON) scripts/handoff/flat_shift.py table --sdc $(handoff_shift_sdc) --runs $(HANDOFF_FLAT) \
	  --corners $(HANDOFF_FLAT_CORNERS) --project $(HANDOFF_FLAT_PROJECT) --out $(HANDOFF_WORK)/flat_shift

.NOTPARALLEL: handoff-flat-shift

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# The cases run on a folder of small stand-in files with the real names,
# its Liberty from tests/cases/handoff_CORNER.lib, and its own manifest.
# Each case names a command, the row that it must fail on and a text of
# that row. A control case expects none and must pass.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

# standin_view,VIEW
define standin_view
	@mkdir -p $(HANDOFF_SELFTEST)/views/$(1)
	@for file in $(call view_files,$(1)); do \
	  echo "stand-in for $$file" > $(HANDOFF_SELFTEST)/views/$(1)/$$file; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  sed 's/@VIEW@/$(1)/g' tests/cases/handoff_$$corner.lib > $(HANDOFF_SELFTEST)/views/$(1)/$(1)_$$corner.lib; \
	done
endef

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	$(call standin_view,$(lane_VIEW))
	$(call standin_view,$(top_VIEW))
	@$(PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF_SELFTEST)/views --run selftest > /dev/null
	@export PYTHON='$(PYTHON)' VIEWS=$(HANDOFF_SELFTEST)/views; \
	for case in tests/cases/handoff_*.expect; do \
	  name=$$(basename $${case%.expect}); \
	  command=$$(sed -n 's/^# command: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  text=$$(sed -n 's/^# text: //p' $$case); \
	  log=$(HANDOFF_SELFTEST)/$$name.log; \
	  export OUT=$(HANDOFF_SELFTEST)/$$name; \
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
