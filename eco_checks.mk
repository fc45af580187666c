# ===========================================================================
# eco_checks.mk : the project's own checks on the top of ECO 1
# ===========================================================================

ECO1_SIM_OUT ?= $(BUILD)/sim_eco1
ECO1_CHECKS  ?= $(BUILD)/checks_eco1
ECO1_REPORT  ?= $(SIGNOFF_OUT)/pmr_top_eco1/report.json
ECO1_START   ?= eco/start.sha256

.PHONY: eco1-start eco1-checks scan-shift-eco1 four-state-eco1-rtl four-state-eco1-netlist checks-eco1 handoff-eco1

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------

# The rebuilt top of release 1.2 must be the one that the ECO was made on.
# Each line of ECO1_START holds a sha256 and a path below BUILD.
eco1-start:
	@status=0; files=0; \
	while read -r expected name rest || [ -n "$$expected" ]; do \
	  if ! echo "$$expected" | grep -qE '^[0-9a-f]{64}$$' || [ -z "$$name" ] || [ -n "$$rest" ]; then \
	    echo "FAIL  $(ECO1_START): cannot read '$$expected $$name $$rest'"; status=1; continue; \
	  fi; \
	  files=$$((files + 1)); \
	  actual=missing; \
	  [ -f $(BUILD)/$$name ] && actual=$$(sha256sum < $(BUILD)/$$name | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then \
	    echo "PASS  $(BUILD)/$$name: $$actual"; \
	  else \
	    echo "FAIL  $(BUILD)/$$name: $$actual, release 1.2 has $$expected"; status=1; \
	  fi; \
	done < $(ECO1_START); \
	[ $$files -gt 0 ] || { echo "FAIL  $(ECO1_START) names no file"; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# The lane's netlist and chains are traced again into the ECO's folder
eco1_sim = $(MAKE) --no-print-directory SIM_OUT=$(ECO1_SIM_OUT) TOP_NETLIST=$(ECO1)/final.v

scan-shift-eco1:
	$(eco1_sim) scan-shift-top

four-state-eco1-rtl: eco1-source
	$(eco1_sim) TOP_RTL='$(ECO1_RTL)' four-state-top-rtl

four-state-eco1-netlist:
	$(eco1_sim) four-state-top-netlist

# ---------------------------------------------------------------------------
# Flat timing and targets
# ---------------------------------------------------------------------------

# The IR and CRPR rows read the ECO's own sign-off report, never that of
# release 1.2
checks-eco1:
	$(MAKE) --no-print-directory CHECKS=$(ECO1_CHECKS) \
	  TOP_NETLIST=$(ECO1)/final.v TOP_SPEF=$(ECO1)/final.spef TOP_DEF=$(ECO1)/final.def \
	  TOP_REPORT=$(ECO1_REPORT) TOP_RECORD_NAME=pmr_top_eco1 checks

# Every check runs even when one before it fails
eco1-checks:
	@status=0; \
	for target in scan-shift-eco1 four-state-eco1-rtl four-state-eco1-netlist checks-eco1; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

handoff-eco1:
	$(MAKE) --no-print-directory top_LAYOUT=$(ECO1) handoff
