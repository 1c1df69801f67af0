# ============================================================================
# bus.mk
# Routed bus report of a finished run
# ============================================================================

# BUS_RUN is the checkout whose build holds the final database and sign-off's
# parasitics, this one by default. BUS_NAMES limits the report to some buses.
BUS_RUN     ?= $(CURDIR)
BUS_BUILD   ?= $(CURDIR)/build/bus
BUS_NAMES   ?=
BUS_THREADS ?= 2

.PHONY: bus-report

# ORFS gives the script the platform's SS libraries and the macro views, as
# the flow's slow corner reads them. The session's log holds thousands of
# library warnings, so only its failures are shown.
bus-report:
	mkdir -p $(BUS_BUILD)
	rm -f $(BUS_BUILD)/bus_report.txt $(BUS_BUILD)/bus_paths.txt
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(FLOW_CONFIG) \
	    WORK_HOME=$(abspath $(BUS_BUILD)) \
	    NUM_CORES=$(BUS_THREADS) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/bus_report.tcl RUN_LOG_NAME_STEM=bus_report \
	    BUS_RUN=$(abspath $(BUS_RUN)) \
	    BUS_NAMES='$(BUS_NAMES)' \
	    BUS_REPORT=$(abspath $(BUS_BUILD))/bus_report.txt \
	    BUS_PATHS=$(abspath $(BUS_BUILD))/bus_paths.txt > $(BUS_BUILD)/bus_report.log 2>&1 || \
	    { grep -i -e fail -e error $(BUS_BUILD)/bus_report.log; exit 1; }
	cat $(BUS_BUILD)/bus_report.txt
