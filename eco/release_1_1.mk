# ============================================================================
# release_1_1.mk
# Release 1.1: ECO on release 1.0's final database
# ============================================================================

# Release 1.0's flow folder, named once so that a make run on the ECO's own
# folder (views-eco1) still finds it
ECO1_BASE    ?= $(FLOW_DIR)
ECO1_START   := $(ECO1_BASE)/results/asap7/allerion_rdc/base

ECO1_PATCH   := eco/release_1_1.patch
ECO1_SRC     := build/eco1/src
ECO1_FLOW    := $(CURDIR)/build/eco1/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/allerion_rdc/base
ECO1_CONFIG  := signoff/allerion_rdc_eco1.toml
ECO1_VARS    := -D flow=$(ECO1_FLOW:$(CURDIR)/%=%) -D start=$(ECO1_BASE:$(CURDIR)/%=%)
ECO1_LAST    := build/signoff/eco1-parasitics/parasitics

# Registers whose next state the patch changes, by RTL name. The ID bits of
# the read data are changed by hand in flow/eco1_change.tcl.
ECO1_REGISTERS := u_fir0.tag_line[0][18]

ECO1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ECO1_FLOW) \
	FLOORPLAN_DATA_DIR=$(ECO1_BASE)/floorplan \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: eco1-source signoff-bench-eco1 eco1 signoff-eco1 views-eco1 place-check-eco1-selftest

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The patch holds the RTL, model, testbench and case changes. It is applied
# to a copy, whose design file and case folder then name the copy.
ECO1_COPIED := $(RTL_FILES) $(wildcard tb/* model/*.py sim/*.sv) $(shell find tests/cases -type f) design.json

eco1-source: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_PATCH) $(ECO1_COPIED) eco/copy_paths.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests sim design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/copy_paths.py $(ECO1_SRC)

# CI runs this beside release 1.0's steps, so that the patch keeps applying
# and its bench passing.
signoff-bench-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) $(ECO1_VARS) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out build/signoff/bench-eco1

# The views are written by a make run on the ECO's folder (views-eco1), in
# which release 1.0's rules would name the ECO's own files. That run sets
# ECO1_VIEWS and sees none of the ECO's stage rules, so it only reads the
# finished database.
ifeq ($(ECO1_VIEWS),)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and the copied cones
# ----------------------------------------------------------------------------

# Release 1.0's synthesis settings, with the copy's RTL
$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SRC)/design.json $(FLOW_CONFIG)
	$(ECO1_ORFS) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO1_SRC)/rtl/*.sv)))" \
	    do-yosys-canonicalize do-yosys

$(ECO1_FLOW)/cones.tcl: $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_START)/6_final.eco_last eco/cone_copy.py
	$(OPENROAD) -python -exit eco/cone_copy.py $< $(ECO1_START)/6_final.odb $@ '$(ECO1_REGISTERS)' \
	    > $@.log || { cat $@.log; exit 1; }
	cat $@.log

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

eco1: $(ECO1_RESULTS)/6_final.eco1_last

# The change runs through the flow, for the platform's fill cells and
# routing settings, on a copy of release 1.0's final database.
$(ECO1_RESULTS)/6_final.eco1_change: $(ECO1_START)/6_final.eco_last $(ECO1_FLOW)/cones.tcl \
		eco/eco1_change.tcl
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_change.tcl RUN_LOG_NAME_STEM=6_eco1_change \
	    ECO_START=$(ECO1_START)/6_final.odb ECO_DATABASE=$(ECO1_RESULTS)/6_final.odb \
	    ECO_CONES=$(ECO1_FLOW)/cones.tcl > $@.log
	mv $@.log $@

# Release 1.0's last round: names, sign-off's extraction, then the setup
# and hold swaps on those parasitics, and the GDS. The hold swaps aim at
# 3 ps rather than 2 ps: a rebuild of release 1.0 on another machine read
# hold 1.55 ps below R13's, and the margin keeps twice that.
ECO1_HOLD_MARGIN_PS := 3.0

$(ECO1_RESULTS)/6_final.eco1_last: $(ECO1_RESULTS)/6_final.eco1_change
	ECO_DATABASE=$(ECO1_RESULTS)/6_final.odb $(OPENROAD) -exit -no_splash flow/eco_names.tcl > $@.log
	signoff run $(ECO1_CONFIG) $(ECO1_VARS) -j $(SIGNOFF_JOBS) \
	    --only parasitics --out build/signoff/eco1-parasitics
	ECO_DATABASE=$(ECO1_RESULTS)/6_final.odb ECO_REPORT=$(ECO1_RESULTS)/6_final.eco1_slew \
	    ECO_SPEF=$(ECO1_LAST)/SS.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_timing.tcl >> $@.log
	ECO_DATABASE=$(ECO1_RESULTS)/6_final.odb ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) \
	    ECO_SPEF_SLOW=$(ECO1_LAST)/SS.spef ECO_SPEF_FAST=$(ECO1_LAST)/FF.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_hold.tcl >> $@.log
	$(ECO1_ORFS) do-gds
	mv $@.log $@

endif

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT := build/signoff/allerion_rdc_eco1
ECO1_CHECKS      := scan-shift four-state-netlist clock-check-eco1 place-check-eco1

# The own checks read the ECO database only, so they run while sign-off
# does. The scan chains are release 1.0's, since the ECO stitches no flop.
signoff-eco1: eco1
	status=0; \
	signoff run $(ECO1_CONFIG) $(ECO1_VARS) -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_OUT).log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(ECO1_CHECKS); do \
	    echo "signoff-eco1: ---- $$check"; \
	    if $(MAKE) --no-print-directory $$check SCAN_DB=$(ECO1_RESULTS)/6_final.odb; then \
	        echo "signoff-eco1: $$check passed"; \
	    else \
	        echo "signoff-eco1: $$check FAILED"; status=1; \
	    fi; \
	done; \
	wait $$signoff_pid || status=1; \
	cat $(ECO1_SIGNOFF_OUT).log; \
	exit $$status

# Spare flops hold no state and stay out of the chains, as the list says.
.PHONY: clock-check-eco1 place-check-eco1

place-check-eco1:
	$(CHECK_FLOORPLAN) $(ECO1_RESULTS)/6_final.odb flow/pins.txt $(FLOW_CONFIG) $(ECO1_BASE)/floorplan \
	    eco/unstitched_flops.txt

# With an empty list, the check must fail on the spare flops.
place-check-eco1-selftest:
	mkdir -p $(ECO1_FLOW)/selftest
	: > $(ECO1_FLOW)/selftest/no_flops.txt
	if $(CHECK_FLOORPLAN) $(ECO1_RESULTS)/6_final.odb flow/pins.txt $(FLOW_CONFIG) $(ECO1_BASE)/floorplan \
	    $(ECO1_FLOW)/selftest/no_flops.txt > $(ECO1_FLOW)/selftest/check.log 2>&1; then \
	    echo "place-check-eco1-selftest: the check passed unnamed unstitched flops"; exit 1; \
	fi
	grep -q 'FAIL  scan pins .*eco1_spare_' $(ECO1_FLOW)/selftest/check.log
	@echo "place-check-eco1-selftest: the unnamed spare flops were rejected"

# Each mode and corner on sign-off's parasitics of the ECO database
clock-check-eco1:
	mkdir -p $(ECO1_FLOW)/clock
	status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) spef=SS;; fast) spef=FF;; *) spef=TT;; esac; \
	    $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$$corner \
	        CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(CURDIR)/constraints/allerion_rdc_$$mode.sdc \
	        CLOCK_DATABASE=$(ECO1_RESULTS)/6_final.odb CLOCK_PARASITICS=$(CURDIR)/$(ECO1_LAST)/$$spef.spef \
	        CLOCK_REPORT=$(ECO1_FLOW)/clock/$${mode}_$$corner.txt > /dev/null || status=1; \
	    cat $(ECO1_FLOW)/clock/$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Views of release 1.1
# ----------------------------------------------------------------------------

views-eco1: eco1
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO1_FLOW) ECO1_BASE=$(ECO1_BASE) ECO1_VIEWS=1 \
	    VIEW_STAMP=$(ECO1_RESULTS)/6_final.eco1_last SIGNOFF_CONFIG=$(ECO1_CONFIG) \
	    VIEW_EXPORT=build/signoff/views-eco1
