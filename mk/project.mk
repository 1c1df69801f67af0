# ============================================================================
# project.mk
# Model, testbench, sign-off and CI targets
# ============================================================================

SIGNOFF_CONFIG := signoff/allerion_rdc.toml
SIGNOFF_JOBS   ?= $(NUM_CORES)

.PHONY: vectors model-check bench bench-selftest signoff-bench signoff-early grid-check grid-check-selftest ci

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

bench:
	JOBS=$(NUM_CORES) BUILD=build/bench tb/run_bench.sh

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The expected latencies are set one cycle off. The decision latency check
# must then fail in limits and in the read of both_resets that the resets
# cut, and the adaptation latency check in workload for single offset
# updates and for the whole stream.
BENCH_SELFTEST := build/bench-selftest
BENCH_BINARY   := $(BENCH_SELFTEST)/obj/allerion_rdc_tb

bench-selftest:
	mkdir -p $(BENCH_SELFTEST)
	JOBS=$(NUM_CORES) BUILD=$(BENCH_SELFTEST) tb/run_bench.sh test_mode > $(BENCH_SELFTEST)/build_run.log
	$(BENCH_BINARY) +test=limits +decision_latency=26 +period_ns=0.889 > $(BENCH_SELFTEST)/limits.log 2>&1 || true
	$(BENCH_BINARY) +test=both_resets +decision_latency=24 +period_ns=0.889 > $(BENCH_SELFTEST)/both_resets.log 2>&1 || true
	$(BENCH_BINARY) +test=workload +adaptation_latency=14 +period_ns=0.889 > $(BENCH_SELFTEST)/workload.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BENCH_SELFTEST)/limits.log
	grep -q 'ERROR.*limits decision 0 .*latency 25 cycles, expected 26' $(BENCH_SELFTEST)/limits.log
	grep -q '^BENCH FAIL' $(BENCH_SELFTEST)/both_resets.log
	grep -q 'ERROR.*frozen with adaptation on decision 0 .*latency 25 cycles, expected 24' $(BENCH_SELFTEST)/both_resets.log
	grep -q '^BENCH FAIL' $(BENCH_SELFTEST)/workload.log
	grep -q 'ERROR.*workload offset update of sector .*latency 15 cycles, expected 14' $(BENCH_SELFTEST)/workload.log
	grep -q 'ERROR.*workload: adaptation latency 15 cycles (L_A 13), expected 14' $(BENCH_SELFTEST)/workload.log
	@echo "bench-selftest: latencies one cycle off were rejected"

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------

signoff-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RESULTS)/3_place.odb --out build/signoff/early

# The supply check of detailed placement (flow/check_grid.tcl) on its own.
# CI places without the hook and runs this beside the early sign-off, since
# the check takes four minutes and changes nothing in the database.
GRID_CHECK := build/grid-check

grid-check: $(RESULTS)/3_place.odb
	mkdir -p $(GRID_CHECK)
	echo 'read_db $(RESULTS)/3_place.odb' > $(GRID_CHECK)/check.tcl
	echo 'source $(CURDIR)/flow/check_grid.tcl' >> $(GRID_CHECK)/check.tcl
	$(OPENROAD) -exit -no_splash $(GRID_CHECK)/check.tcl

# The VSS stripes and rails are removed in a copy of the database. The
# check must fail on it.
grid-check-selftest: $(RESULTS)/3_place.odb
	mkdir -p $(GRID_CHECK)
	echo 'read_db $(RESULTS)/3_place.odb' > $(GRID_CHECK)/open.tcl
	echo 'foreach wire [[[ord::get_db_block] findNet VSS] getSWires] { odb::dbSWire_destroy $$wire }' \
	    >> $(GRID_CHECK)/open.tcl
	echo 'source $(CURDIR)/flow/check_grid.tcl' >> $(GRID_CHECK)/open.tcl
	if $(OPENROAD) -exit -no_splash $(GRID_CHECK)/open.tcl > $(GRID_CHECK)/open.log 2>&1; then \
	    echo "grid-check-selftest: a VSS grid without wires passed"; exit 1; \
	fi
	grep -q 'PSM-0069.*VSS' $(GRID_CHECK)/open.log
	@echo "grid-check-selftest: the VSS grid without wires was rejected"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh $(RESULTS)

# ----------------------------------------------------------------------------
# Scan shift and four-state reset checks
# ----------------------------------------------------------------------------

SCAN_DIR := $(CURDIR)/build/scan

.PHONY: scan-shift scan-shift-selftest four-state four-state-netlist four-state-selftest

# The chains are stitched in global placement, so any later database has
# them. make signoff runs the shift on the final one.
scan-shift: $(SCAN_DB)
	python3 scripts/scan_shift.py $(SCAN_DB) $(RESULTS)/scan_chains.txt \
	    --build $(SCAN_DIR)/shift

# The SI pins of flops 3 and 7 of chain 0 are swapped in a copy, which cuts
# four flops out of the chain. The simulation must reject that copy.
scan-shift-selftest: $(RESULTS)/3_place.odb
	mkdir -p $(SCAN_DIR)
	if python3 scripts/scan_shift.py $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt \
	    --swap-links 0:3:7 --build $(SCAN_DIR)/swapped > $(SCAN_DIR)/swapped.log 2>&1; then \
	    echo "scan-shift-selftest: the simulation passed two swapped links"; exit 1; \
	fi
	grep -q 'chain  0 .*FAIL' $(SCAN_DIR)/swapped.log
	@echo "scan-shift-selftest: the swapped links were rejected"

four-state:
	scripts/four_state.sh --build $(SCAN_DIR)/four_state

four-state-netlist: $(SCAN_DB)
	scripts/four_state.sh --netlist $(SCAN_DB) --build $(SCAN_DIR)/four_state_netlist

# The reset of dec_valid is removed in a copy of the RTL, so the check must
# report dec_valid unknown.
four-state-selftest:
	rm -rf $(SCAN_DIR)/no_reset
	mkdir -p $(SCAN_DIR)/no_reset/rtl
	cp rtl/*.sv $(SCAN_DIR)/no_reset/rtl/
	sed -i "/^      dec_valid <= 1'b0;$$/d" $(SCAN_DIR)/no_reset/rtl/rdc_detector_reliability.sv
	! cmp -s rtl/rdc_detector_reliability.sv $(SCAN_DIR)/no_reset/rtl/rdc_detector_reliability.sv
	if scripts/four_state.sh --rtl $(SCAN_DIR)/no_reset/rtl --build $(SCAN_DIR)/no_reset \
	    > $(SCAN_DIR)/no_reset.log 2>&1; then \
	    echo "four-state-selftest: the check passed dec_valid without reset"; exit 1; \
	fi
	grep -q 'ERROR.*dec_valid is unknown' $(SCAN_DIR)/no_reset.log
	@echo "four-state-selftest: dec_valid without reset was rejected"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

RESET_CHECK := build/reset-check

.PHONY: reset-check reset-check-selftest

reset-check:
	python3 scripts/reset_check.py --rtl rtl --build $(RESET_CHECK)/current

# Each reset is put back across its clock domains in a copy of the RTL: the
# core reset into the register side's access logic, and the register reset
# into the core's stop request. Both copies must be rejected with the flops
# they reach, and the check must also fail without a source file or Yosys.
RESET_CORE := $(RESET_CHECK)/core_into_registers
RESET_REG  := $(RESET_CHECK)/registers_into_core
RESET_GAP  := $(RESET_CHECK)/missing_file

reset-check-selftest:
	rm -rf $(RESET_CORE) $(RESET_REG) $(RESET_GAP)
	mkdir -p $(RESET_CORE)/rtl $(RESET_REG)/rtl $(RESET_GAP)/rtl
	cp rtl/*.sv $(RESET_CORE)/rtl/
	cp rtl/*.sv $(RESET_REG)/rtl/
	cp rtl/*.sv $(RESET_GAP)/rtl/
	sed -i 's/^  assign core_down = ~core_ready;$$/  assign core_down = ~core_rst_n | ~core_ready;/' \
	    $(RESET_CORE)/rtl/rdc_regs.sv
	! cmp -s rtl/rdc_regs.sv $(RESET_CORE)/rtl/rdc_regs.sv
	sed -i 's/^  assign stop_request = ~cfg_enable | ~reg_reset_seen_n;$$/  assign stop_request = ~cfg_enable | ~reg_rst_sync_n;/' \
	    $(RESET_REG)/rtl/rdc_sample_in.sv
	! cmp -s rtl/rdc_sample_in.sv $(RESET_REG)/rtl/rdc_sample_in.sv
	rm $(RESET_GAP)/rtl/rdc_regs.sv
	status=0; python3 scripts/reset_check.py --rtl $(RESET_CORE)/rtl --build $(RESET_CORE) \
	    > $(RESET_CORE)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-check-selftest: core reset copy gave exit $$status"; exit 1; fi
	grep -q 'FAIL  reg_clk  u_regs.state ' $(RESET_CORE)/check.log
	grep -q 'FAIL  reg_clk  u_regs.s_axi_rresp ' $(RESET_CORE)/check.log
	status=0; python3 scripts/reset_check.py --rtl $(RESET_REG)/rtl --build $(RESET_REG) \
	    > $(RESET_REG)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-check-selftest: register reset copy gave exit $$status"; exit 1; fi
	grep -q 'FAIL  clk      u_sample_in.stopping ' $(RESET_REG)/check.log
	if python3 scripts/reset_check.py --rtl $(RESET_GAP)/rtl --build $(RESET_GAP) > $(RESET_GAP)/check.log 2>&1; then \
	    echo "reset-check-selftest: the check passed without rdc_regs.sv"; exit 1; \
	fi
	grep -q 'ERROR yosys exited' $(RESET_GAP)/check.log
	python=$$(python3 -c 'import sys; print(sys.executable)'); \
	if PATH=/nonexistent $$python scripts/reset_check.py --build $(RESET_GAP) > $(RESET_GAP)/no_yosys.log 2>&1; then \
	    echo "reset-check-selftest: the check passed without Yosys"; exit 1; \
	fi
	grep -q 'ERROR yosys not found' $(RESET_GAP)/no_yosys.log
	@echo "reset-check-selftest: both resets put back across their domains were rejected"

# ----------------------------------------------------------------------------
# ECO on the routed database, then the whole sign-off
# ----------------------------------------------------------------------------

.PHONY: eco signoff

# Names are mended first, so that sign-off can read the netlist and extract
# it. The threshold-voltage swaps use sign-off's own parasitics, since a swap
# moves no wire. The buffer step runs through the flow, for the platform's
# fill cells and routing settings, and its new nets are only estimated, so a
# last round extracts again and repeats both swaps. The earlier stamps take
# the date of the new GDS, which holds their work, to keep each step to one
# run.
ECO_PARASITICS := build/signoff/eco-parasitics/parasitics
ECO_LAST       := build/signoff/eco-parasitics-last/parasitics
ECO_STAMPS     := $(addprefix $(RESULTS)/6_final.eco_,names timing hold buffers)

eco: $(RESULTS)/6_final.eco_last

$(RESULTS)/6_final.eco_names: $(RESULTS)/6_final.gds flow/eco_names.tcl
	ECO_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) -exit -no_splash flow/eco_names.tcl > $@

$(RESULTS)/6_final.eco_timing: $(RESULTS)/6_final.eco_names flow/eco_timing.tcl
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR:$(CURDIR)/%=%) -j $(SIGNOFF_JOBS) \
	    --only parasitics --out build/signoff/eco-parasitics
	ECO_DATABASE=$(RESULTS)/6_final.odb ECO_REPORT=$(RESULTS)/6_final.eco_slew \
	    ECO_SPEF=$(ECO_PARASITICS)/SS.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_timing.tcl > $@.log
	mv $@.log $@

$(RESULTS)/6_final.eco_hold: $(RESULTS)/6_final.eco_timing flow/eco_hold.tcl flow/eco_endpoints.tcl
	ECO_DATABASE=$(RESULTS)/6_final.odb \
	    ECO_SPEF_SLOW=$(ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_hold.tcl > $@.log
	mv $@.log $@

# The flow runs the script from its own folder, so every path is absolute.
$(RESULTS)/6_final.eco_buffers: $(RESULTS)/6_final.eco_hold flow/eco_buffers.tcl \
		flow/eco_port_clocks.tcl flow/port_registers.tcl flow/eco_shift_hold.tcl flow/eco_endpoints.tcl
	ECO_DATABASE=$(RESULTS)/6_final.odb ECO_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	    ECO_SHIFT_HOLD=$(RESULTS)/6_final.eco_shift_hold \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_shift_hold.tcl > $@.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_buffers.tcl RUN_LOG_NAME_STEM=6_eco_buffers \
	    ECO_DATABASE=$(RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(FUNC_SDC) \
	    ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/FF.spef \
	    ECO_SHIFT_HOLD=$(RESULTS)/6_final.eco_shift_hold >> $@.log
	mv $@.log $@

$(RESULTS)/6_final.eco_last: $(RESULTS)/6_final.eco_buffers flow/eco_names.tcl flow/eco_timing.tcl \
		flow/eco_hold.tcl flow/eco_endpoints.tcl
	ECO_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) -exit -no_splash flow/eco_names.tcl > $@.log
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR:$(CURDIR)/%=%) -j $(SIGNOFF_JOBS) \
	    --only parasitics --out build/signoff/eco-parasitics-last
	ECO_DATABASE=$(RESULTS)/6_final.odb ECO_REPORT=$(RESULTS)/6_final.eco_last_slew \
	    ECO_SPEF=$(ECO_LAST)/SS.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_timing.tcl >> $@.log
	ECO_DATABASE=$(RESULTS)/6_final.odb \
	    ECO_SPEF_SLOW=$(ECO_LAST)/SS.spef ECO_SPEF_FAST=$(ECO_LAST)/FF.spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/eco_hold.tcl >> $@.log
	$(ORFS) do-gds
	touch -r $(RESULTS)/6_final.gds $(ECO_STAMPS)
	mv $@.log $@
	touch $@

# Every check runs, and the target fails at the end if any did.
# SIGNOFF_FLAGS takes --record, which writes runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := build/signoff/allerion_rdc
FINAL_CHECKS  := scan-shift four-state four-state-netlist clock-check place-check reset-check

# The own checks read the database only, so they run while sign-off does.
signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR:$(CURDIR)/%=%) -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(FINAL_CHECKS); do \
	    echo "signoff: ---- $$check"; \
	    if $(MAKE) --no-print-directory $$check SCAN_DB=$(RESULTS)/6_final.odb; then \
	        echo "signoff: $$check passed"; \
	    else \
	        echo "signoff: $$check FAILED"; status=1; \
	    fi; \
	done; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_OUT).log; \
	exit $$status
