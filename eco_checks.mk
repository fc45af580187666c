# ===========================================================================
# eco_checks.mk : the project's own checks on the top of ECO 2
# ===========================================================================

# rtl/ holds the settled flags, so no make file includes this one. It runs,
# with its patches in eco/ and its flow scripts, at commit 1d46f43.

ECO_SIM_OUT  ?= $(BUILD)/sim_eco2
ECO_CHECKS   ?= $(BUILD)/checks_eco2
ECO_REPORT   ?= $(SIGNOFF_OUT)/pmr_top_eco2/report.json

.PHONY: eco2-checks eco2-layers eco2-spares-left scan-shift-eco2 four-state-eco2-rtl four-state-eco2-netlist checks-eco2 handoff-eco2

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# The lane's netlist and chains are traced again into the ECO's folder
eco2_sim = $(MAKE) --no-print-directory SIM_OUT=$(ECO_SIM_OUT) TOP_NETLIST=$(ECO)/final.v

scan-shift-eco2:
	$(eco2_sim) scan-shift-top

four-state-eco2-rtl: eco2-source
	$(eco2_sim) TOP_RTL='$(ECO_RTL)' four-state-top-rtl

four-state-eco2-netlist:
	$(eco2_sim) four-state-top-netlist

# ---------------------------------------------------------------------------
# Flat timing and targets
# ---------------------------------------------------------------------------

# The IR and CRPR rows read the ECO's own sign-off report, never that of
# the base
checks-eco2:
	$(MAKE) --no-print-directory CHECKS=$(ECO_CHECKS) \
	  TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef TOP_DEF=$(ECO)/final.def \
	  TOP_REPORT=$(ECO_REPORT) TOP_RECORD_NAME=pmr_top_eco2 checks

# Routing layers whose wires differ between the base top and the ECO top
eco2-layers:
	@$(PYTHON) scripts/eco/layers_changed.py $(BUILD)/top/final.def $(ECO)/final.def | tee $(ECO)/reports/eco2_layers.txt

# Free spare cells by master after ECO 2, for the next change
eco2-spares-left:
	@$(PYTHON) scripts/eco/spares_left.py $(ECO)/final.def | tee $(ECO)/reports/spares_left.txt

# Every check runs even when one before it fails
eco2-checks:
	@status=0; \
	for target in eco2-layers scan-shift-eco2 four-state-eco2-rtl four-state-eco2-netlist checks-eco2; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

handoff-eco2:
	$(MAKE) --no-print-directory top_LAYOUT=$(ECO) handoff
