# ===========================================================================
# signoff.mk : sign-off runs, early checks and the floorplan check
# ===========================================================================

BUILD         ?= build
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= $(BUILD)/signoff
OPENROAD      ?= openroad
FLOORPLAN_CPU ?= 4

# CI judges the top early on its netlist, which needs no top placement
EARLY_LANE ?= $(BUILD)/lane/gplace.def
EARLY_TOP  ?= $(BUILD)/top/synth.v

.PHONY: bench bench-lane bench-top early early-lane early-top \
        check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-selftest \
        signoff signoff-lane signoff-top

# ---------------------------------------------------------------------------
# Description and testbench
# ---------------------------------------------------------------------------

bench: bench-top bench-lane

bench-lane bench-top: bench-%:
	$(SIGNOFF) run signoff/pmr_$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/pmr_$*.bench

# ---------------------------------------------------------------------------
# Constraints and taps before routing
# ---------------------------------------------------------------------------

early: early-lane early-top

early-lane: gplace-lane
	$(SIGNOFF) run signoff/pmr_lane.toml -j $(SIGNOFF_JOBS) --early $(EARLY_LANE)

early-top: synth-top
	$(SIGNOFF) run signoff/pmr_top.toml -j $(SIGNOFF_JOBS) --early $(EARLY_TOP)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

FLOORPLAN_LEFS = $(LEF_FILES) $(top_EXTRA_LEFS)

# floorplan_check,LEVEL,DEF,SETTINGS
define floorplan_check
	LEVEL=$(1) DEF=$(2) SETTINGS=$(3) LEFS='$(FLOORPLAN_LEFS)' \
	  $(OPENROAD) -no_init -threads $(FLOORPLAN_CPU) -exit scripts/check_floorplan.tcl
endef

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: gplace-lane
	$(call floorplan_check,lane,$(BUILD)/lane/gplace.def,flow/settings/lane.tcl)

check-floorplan-top: place-top
	$(call floorplan_check,top,$(BUILD)/top/place.def,flow/settings/top.tcl)

# The check must reject each case in tests/cases on the fault that it names
check-floorplan-selftest:
	@for case in tests/cases/floorplan_*.def; do \
	  expected=$$(sed -n 's/^# expect: //p' $${case%.def}.expect); \
	  text=$$(sed -n 's/^# text: //p' $${case%.def}.expect); \
	  settings=$$(sed -n 's/^# settings: //p' $${case%.def}.expect); \
	  level=$$(sed -n 's/^# level: //p' $${case%.def}.expect); \
	  log=$(BUILD)/constraints/$$(basename $${case%.def}).log; \
	  mkdir -p $(BUILD)/constraints; \
	  if LEVEL=$$level DEF=$$case SETTINGS=$$settings LEFS='$(FLOORPLAN_LEFS)' \
	       $(OPENROAD) -no_init -threads $(FLOORPLAN_CPU) -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: accepted, but it must be rejected"; exit 1; \
	  fi; \
	  if ! grep "^FAIL  $$expected:" $$log | grep -qF "$$text"; then \
	    echo "$$case: rejected, but not on $$expected ($$text)"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "$$case: rejected on $$expected ($$text)"; \
	done

# ---------------------------------------------------------------------------
# Whole sign-off, lane first
# ---------------------------------------------------------------------------

# Both levels are built to GDS first and signed off, lane first. The top's
# checks measure its margins, and the hand-off views are built from the top.
# Each step runs even when one before it fails, and the target fails if any
# of them did.
signoff: gds-lane abstract-lane gds-top
	@status=0; \
	$(SIGNOFF) run signoff/pmr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/pmr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-shift-lane scan-shift-top checks four-state handoff handoff-flat-shift; do \
	  make --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) HANDOFF_RUN='$(HANDOFF_RUN)' $$target || status=1; \
	done; \
	exit $$status

signoff-lane: gds-lane
	$(SIGNOFF) run signoff/pmr_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: gds-lane abstract-lane gds-top
	$(SIGNOFF) run signoff/pmr_top.toml -j $(SIGNOFF_JOBS)
