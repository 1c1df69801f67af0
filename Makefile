# ============================================================================
# Makefile
# Build and check targets for Allerion-RDC
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD  ?= openroad

FLOW_DIR     := $(CURDIR)/build/flow
RESULTS      := $(FLOW_DIR)/results/asap7/allerion_rdc/base
FLOORPLAN    := $(FLOW_DIR)/floorplan
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
RTL_FILES    := $(wildcard rtl/*.sv)
FUNC_SDC     := constraints/allerion_rdc_func.sdc

# The checks of a built layout (scan shift, netlist four-state, floorplan)
# read the placed database, or the final one under make signoff.
SCAN_DB ?= $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS in its own config, so the list is
# given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan global-place place place-check place-check-selftest clean-flow \
	cts grt route final views abstract-check abstract-check-selftest clock-check \
	clock-check-selftest FORCE

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------

# Each stage depends on an MD5 sum of its committed inputs, with paths from
# the project's root. The sum is written again only when it differs, so a
# stage is redone on a change of content, not of date, and a build folder
# can be carried to another checkout.
INPUTS := $(FLOW_DIR)/inputs

# Rule for $(INPUTS)/NAME.md5 from a list of files. Each make writes its own
# temporary sum, since a check can run beside a build.
define input_sum
$(INPUTS)/$(1).md5: FORCE
	@mkdir -p $(INPUTS)
	@new=$$@.new.$$$$$$$$; md5sum $(patsubst $(CURDIR)/%,%,$(2)) > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

FORCE:

$(eval $(call input_sum,synth,$(RTL_FILES) $(FLOW_CONFIG)))
$(eval $(call input_sum,synth_sdc,$(FUNC_SDC)))
$(eval $(call input_sum,floorplan_plan,flow/floorplan.py flow/pins.txt))
$(eval $(call input_sum,floorplan,flow/place_pins.tcl flow/pins.txt flow/scan_swap.tcl $(FLOW_CONFIG)))
$(eval $(call input_sum,macros,flow/place_macros.tcl))
$(eval $(call input_sum,pdn,flow/pdn.tcl))
$(eval $(call input_sum,global_place,flow/global_place.tcl flow/port_registers.tcl \
	flow/place_port_registers.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/cluster.tcl $(FLOW_CONFIG)))
$(eval $(call input_sum,place,flow/check_grid.tcl))
$(eval $(call input_sum,cts,flow/cts.mk flow/cts.tcl flow/post_cts.tcl flow/clock_sides.tcl flow/stage_report.tcl \
	flow/port_registers.tcl flow/cluster.tcl $(FUNC_SDC)))
$(eval $(call input_sum,grt,flow/global_route.tcl flow/post_global_route.tcl))
$(eval $(call input_sum,final,flow/final.tcl flow/post_final.tcl))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(INPUTS)/synth.md5
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys

# The netlist does not depend on the SDC, since the clock period for ABC is
# set in config.mk, so a constraint change restarts here.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(INPUTS)/synth_sdc.md5
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(FLOORPLAN)/floorplan.mk: $(RESULTS)/1_synth.odb $(INPUTS)/floorplan_plan.md5
	mkdir -p $(FLOORPLAN)
	$(OPENROAD) -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb flow/pins.txt $(FLOORPLAN)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN)/floorplan.mk \
		$(INPUTS)/floorplan.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-2_1_floorplan do-2_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(INPUTS)/macros.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) SKIP_REPORT_METRICS=1 do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(INPUTS)/pdn.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-2_4_floorplan_pdn do-2_floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/3_place.odb

# Metrics are reported once, after detailed placement, to save time in CI.
# The scan chains are stitched at the end of global placement, and the chain
# list is written beside the database.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(INPUTS)/global_place.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(INPUTS)/place.md5
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(INPUTS)/cts.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing stops on any overflow, so detailed routing starts only from
# a clean global route.
grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(INPUTS)/grt.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(INPUTS)/final.md5
	$(ORFS) SKIP_REPORT_METRICS=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# The clock check runs at the flow's corners, and the views carry sign-off's
# names of the same corners.
VIEW_CORNERS    := slow fast typical
SIGNOFF_CORNERS := SS TT FF

VIEWS       := $(FLOW_DIR)/views
VIEW_WORK   := $(FLOW_DIR)/views-work
VIEW_LOGS   := $(FLOW_DIR)/logs/asap7/allerion_rdc/base
VIEW_EXPORT := build/signoff/views
VIEW_MODES  := func shift
VIEW_RUN    ?=
VIEW_STAMP  ?= $(RESULTS)/6_final.eco_last
VIEW_FILES  := $(addprefix $(VIEWS)/allerion_rdc, .gds .v .lef \
	$(SIGNOFF_CORNERS:%=_%.lib) $(SIGNOFF_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

# Every view is written from the database after the ECO. VIEW_RUN names the
# run in the notes, and VIEW_STAMP the stage that ends the database (release
# 1.1 writes its views from its own folder).
views: $(VIEWS)/README.rst

# Sign-off's own export of that database gives the netlist that its
# equivalence and gate-level checks judge, and its parasitics at each corner.
$(VIEWS)/allerion_rdc.v $(SIGNOFF_CORNERS:%=$(VIEWS)/allerion_rdc_%.spef) &: $(VIEW_STAMP)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR:$(CURDIR)/%=%) -j $(SIGNOFF_JOBS) \
	    --only parasitics --out $(VIEW_EXPORT)
	mkdir -p $(VIEWS)
	for corner in $(SIGNOFF_CORNERS); do \
	    cp $(VIEW_EXPORT)/parasitics/$$corner.spef $(VIEWS)/allerion_rdc_$$corner.spef || exit 1; \
	done
	cp $(VIEW_EXPORT)/layout/final.v $(VIEWS)/allerion_rdc.v

$(VIEWS)/allerion_rdc.gds: $(VIEW_STAMP)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/allerion_rdc.lef: $(VIEW_STAMP) flow/views_abstract.py
	mkdir -p $(VIEWS)
	$(OPENROAD) -python -exit flow/views_abstract.py $(RESULTS)/6_final.odb $@

# The committed SDC sources the sign-off SDC procedures, which pick the
# reference register of each clock on the layout it is read with. The
# hand-off copy names the register that they pick on the final layout.
$(VIEWS)/allerion_rdc_%.sdc: constraints/allerion_rdc_%.sdc flow/views_sdc.tcl $(VIEWS)/allerion_rdc.v
	mkdir -p $(VIEW_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	    VIEW_MODE=$* VIEW_SDC_SOURCE=$(CURDIR)/$< VIEW_SDC=$@ VIEWS_DIR=$(VIEWS) \
	    VIEW_MEANS=$(VIEW_WORK)/means_func.txt > /dev/null
	grep '^views_sdc:' $(VIEW_LOGS)/views_sdc_$*.log

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output.
$(VIEWS)/allerion_rdc_%.lib: $(VIEWS)/allerion_rdc_func.sdc $(VIEWS)/allerion_rdc_%.spef flow/views.tcl
	mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $< > $(VIEW_WORK)/timing_$*.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
	    VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/timing_$*.sdc VIEW_SPEF=$(VIEWS)/allerion_rdc_$*.spef \
	    VIEW_LIBERTY=$@ > /dev/null
	grep '^views:' $(VIEW_LOGS)/views_$*.log

# Mode shift takes the means that mode func measured.
$(VIEWS)/allerion_rdc_shift.sdc: $(VIEWS)/allerion_rdc_func.sdc

# Each mode's SDC is read with the hand-off netlist and parasitics and the
# kit's views alone, as chip integration reads them.
$(VIEW_WORK)/read_%.log: $(VIEWS)/allerion_rdc_%.sdc $(VIEWS)/allerion_rdc.v flow/views_read.tcl
	mkdir -p $(VIEW_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_read_$* \
	    VIEW_MODE=$* VIEWS_DIR=$(VIEWS) > /dev/null
	grep -A3 '^Found\|^views_read:' $(VIEW_LOGS)/views_read_$*.log > $@
	cat $@

$(VIEWS)/README.rst: $(VIEW_FILES) $(VIEW_MODES:%=$(VIEW_WORK)/read_%.log) flow/views_notes.py
	python3 flow/views_notes.py $(VIEWS) $(VIEW_RUN)

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

# Both targets read the views as built and never start a build.
CHECK_ABSTRACT = python3 scripts/check_abstract.py

abstract-check:
	$(CHECK_ABSTRACT) $(VIEWS)/allerion_rdc.lef flow/pins.txt doc/interface.rst

# The names of two neighbouring sample pins are swapped in a copy of the
# abstract. The check must reject that copy.
abstract-check-selftest:
	mkdir -p $(VIEW_WORK)
	sed -e 's/^\( *\(PIN\|END\) \)smp_data\[0\]$$/\1SWAP/' \
	    -e 's/^\( *\(PIN\|END\) \)smp_data\[1\]$$/\1smp_data[0]/' \
	    -e 's/^\( *\(PIN\|END\) \)SWAP$$/\1smp_data[1]/' \
	    $(VIEWS)/allerion_rdc.lef > $(VIEW_WORK)/swapped.lef
	! cmp -s $(VIEWS)/allerion_rdc.lef $(VIEW_WORK)/swapped.lef
	if $(CHECK_ABSTRACT) $(VIEW_WORK)/swapped.lef flow/pins.txt doc/interface.rst \
	    > $(VIEW_WORK)/swapped.log 2>&1; then \
	    echo "abstract-check-selftest: the check passed an abstract with two pins swapped"; exit 1; \
	fi
	grep -q 'FAIL  south pin order.*smp_data\[0\]' $(VIEW_WORK)/swapped.log
	@echo "abstract-check-selftest: the swapped abstract was rejected"

# ----------------------------------------------------------------------------
# Clock tree check
# ----------------------------------------------------------------------------

CLOCK_MODES := func shift

# One session per mode and corner, on the extracted final layout. Once the
# ECO has run, its last extraction by sign-off (the same wires as the final
# database) stands in for the flow's, which predates the ECO's buffers.
clock-check: $(RESULTS)/6_final.odb
	mkdir -p $(FLOW_DIR)/clock
	status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) named=SS;; fast) named=FF;; typical) named=TT;; esac; \
	    parasitics=$(RESULTS)/6_final.spef; \
	    if [ -e $(RESULTS)/6_final.eco_last ]; then parasitics=$(CURDIR)/$(ECO_LAST)/$$named.spef; fi; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$$corner \
	        CLOCK_DATABASE=$(RESULTS)/6_final.odb CLOCK_PARASITICS=$$parasitics \
	        CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(CURDIR)/constraints/allerion_rdc_$$mode.sdc \
	        CLOCK_REPORT=$(FLOW_DIR)/clock/$${mode}_$$corner.txt > /dev/null || status=1; \
	    cat $(FLOW_DIR)/clock/$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status

# The typical clock-pin slew limit is tightened to 5 ps, which the tree
# cannot meet. The check must fail on it.
clock-check-selftest: $(RESULTS)/6_final.odb
	mkdir -p $(FLOW_DIR)/clock-selftest
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_selftest \
	    CLOCK_MODE=func CLOCK_CORNER=typical CLOCK_SDC=$(CURDIR)/$(FUNC_SDC) CLOCK_PIN_SLEW_LIMIT_PS=5 \
	    CLOCK_REPORT=$(FLOW_DIR)/clock-selftest/func_typical.txt > /dev/null; then \
	    echo "clock-check-selftest: a 5 ps clock-pin slew limit passed"; exit 1; \
	fi
	grep -q '^OVER' $(FLOW_DIR)/clock-selftest/func_typical.txt
	@echo "clock-check-selftest: the 5 ps limit was rejected"

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py

place-check: $(SCAN_DB)
	$(CHECK_FLOORPLAN) $(SCAN_DB) flow/pins.txt $(FLOW_CONFIG) $(FLOORPLAN)

# Two neighbouring sample bits are swapped in a copy of the pin file. The
# check must reject the placed design against that copy.
place-check-selftest: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW_DIR)/selftest
	sed -e 's/^\(south *M5 *samples *\)smp_data\[0\]$$/\1SWAP/' \
	    -e 's/^\(south *M5 *samples *\)smp_data\[1\]$$/\1smp_data[0]/' \
	    -e 's/^\(south *M5 *samples *\)SWAP$$/\1smp_data[1]/' \
	    flow/pins.txt > $(FLOW_DIR)/selftest/pins_swapped.txt
	! cmp -s flow/pins.txt $(FLOW_DIR)/selftest/pins_swapped.txt
	if $(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb $(FLOW_DIR)/selftest/pins_swapped.txt \
	    $(FLOW_CONFIG) $(FLOORPLAN) > $(FLOW_DIR)/selftest/check.log 2>&1; then \
	    echo "place-check-selftest: the check passed a pin file with two bits swapped"; exit 1; \
	fi
	grep -q 'FAIL.*smp_data\[0\]' $(FLOW_DIR)/selftest/check.log
	@echo "place-check-selftest: the swapped pin file was rejected"

clean-flow:
	rm -rf $(FLOW_DIR)

include mk/project.mk
include mk/bus.mk
include mk/paths.mk
