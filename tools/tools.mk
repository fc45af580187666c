# ===========================================================================
# tools.mk : invocations of the team's synthesis, layout and proof tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

SYNTH_CMD   = gatesyn
PNR_CMD     = laypnr -threads $(THREADS) -exit
EQCHECK_CMD = eqcheck

# The layout tool's own commands, as procs that flow/load.tcl reads
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Scan flops come in after the floorplan
SYNTH_DONT_USE = $(DONT_USE) SDF*
SYNTH_EFFORT   = medium

# synth_run,LEVEL,TOP,RTL,SDC,BLACKBOX
define synth_run
	@rm -rf $(BUILD)/$(1)/stages
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "synthesis of $(2)"
	@SYNTH_TOP='$(2)' SYNTH_OUT='$(BUILD)/$(1)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_SDC='$(4)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_BLACKBOX='$(5)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS) $(6)' SYNTH_LEFS='$(LEF_FILES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_RTL='$(3)' \
	$(SYNTH_CMD) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-2]\]' $(BUILD)/$(1)/logs/synth.log || true
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# pnr_run,LEVEL,STAGE[,CORNER[,CORNERS]]
define pnr_run
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "layout stage $(2) of $(1)"
	@LEVEL=$(1) OUT=$(BUILD)/$(1) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	LEF_FILES='$(LEF_FILES) $($(1)_EXTRA_LEFS)' CORNER=$(or $(3),ss) \
	LIB_FILES='$(LIB_FILES_$(or $(3),ss)) $($(1)_EXTRA_LIBS_$(or $(3),ss))' SDC_FILE='$($(1)_SDC)' SHIFT_SDC_FILE='$($(1)_SHIFT_SDC)' \
	LIB_FILES_ss='$(LIB_FILES_ss) $($(1)_EXTRA_LIBS_ss)' LIB_FILES_ff='$(LIB_FILES_ff) $($(1)_EXTRA_LIBS_ff)' \
	CORNERS='$(4)' PLATFORM_DIR='$(PLATFORM_DIR)' DONT_USE='$(DONT_USE)' \
	$(PNR_CMD) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2)$(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence of the lane netlist after global placement
# ---------------------------------------------------------------------------

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real build folder with the inputs one folder below.
define equiv_lane
	@echo "equivalence of the lane netlist after global placement"
	@set -e; \
	eq_dir=$$(cd $(BUILD)/lane && pwd -P)/equiv; \
	rm -rf $$eq_dir; mkdir -p $$eq_dir/in; \
	cp -r $(BUILD)/lane/stages $$eq_dir/in/stages; \
	$(SYNTH_CMD) ref --top pmr_lane --threads $(THREADS) \
	  $(foreach lib,$(LIB_FILES_ss),--lib $(lib)) \
	  --remove-port scan_out -o $$eq_dir/in/ref.v --findings $$eq_dir/in/findings.txt \
	  $(LANE_RTL) > $$eq_dir/ref.log 2>&1 || { tail -20 $$eq_dir/ref.log; exit 1; }; \
	sed -e '/^module pmr_lane/,/);/s/\bscan_out,\?//' \
	    -e 's/^ *output \(\[[0-9:]*\] \)\?scan_out;/ wire \1scan_out;/' \
	  $(BUILD)/lane/gplace.v > $$eq_dir/in/net.v; \
	sed -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES_ss),'$(lib)'))|" \
	  tools/eqcheck/lane.yaml.in > $$eq_dir/job.yaml; \
	cd $$eq_dir; status=0; $(EQCHECK_CMD) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.log; exit $$status
endef

# ---------------------------------------------------------------------------
# Equivalence of surviving mutants with the design
# ---------------------------------------------------------------------------

# Each run of scripts/mutants/runs.txt must end as recorded there. The lane
# run takes over 20 minutes, so MUTANT_RUNS can name a subset.
MUTANT_RUNS    ?=
MUTANT_THREADS ?= 3

# The include comes ahead of the Makefile's own targets, so the default goal
# is put back after this one
mutant_default_goal := $(.DEFAULT_GOAL)

.PHONY: mutant-equiv
mutant-equiv:
	@echo "equivalence of the surviving mutants"
	@LIBS='$(LIB_FILES_ss)' RTL='$(TOP_RTL)' THREADS='$(MUTANT_THREADS)' MUTANT_RUNS='$(MUTANT_RUNS)' \
	  tools/eqcheck/mutant_equiv.sh $(BUILD)/mutants scripts/mutants/runs.txt

.DEFAULT_GOAL := $(mutant_default_goal)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_CMD = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# Netlists run at zero delay, with the cells' specify blocks off
SIM_NETLIST_OPTIONS = -nospecify

# sim_run,FILE_LIST,TOP,LOG,OPTIONS: one shell command, with the run's status
define sim_run
$(SIM_CMD) $(4) -f $(1) --top $(2) > $(3) 2>&1
endef
