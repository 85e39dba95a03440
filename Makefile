# ---------------------------------------------------------------------------
# Makefile : Bittern-BVH build, from platform to GDS and sign-off
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON    ?= python3

# yosys-abc hangs where TERM is dumb and TMPDIR long.
export TMPDIR = /tmp
export TERM   = xterm

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------
PLATFORM_COPY = build/platform/asap7

# DFFHQx4 and DFFLQx4 drive Q and have no scan twin. The platform's config.mk
# overwrites this list, so it is given on the command line of every ORFS run.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"

.PHONY: platform
platform:
	$(PYTHON) scripts/setup_platform.py --target $(PLATFORM_COPY)

# ---------------------------------------------------------------------------
# Sort slice
# ---------------------------------------------------------------------------
SLICE_CONFIG    = $(CURDIR)/flow/sort_slice/config.mk
SLICE_WORK      = build/flow/sort_slice
SLICE_RESULTS   = $(SLICE_WORK)/results/asap7/sort_slice/base
SLICE_FLOORPLAN = $(SLICE_WORK)/floorplan
SLICE_FLOW      = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views
.PHONY: slice-place-views slice-report slice-final-report slice-image slice-signoff
slice-synth: platform
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	openroad -python flow/sort_slice/floorplan.py $(SLICE_RESULTS)/1_synth.odb $(SLICE_FLOORPLAN)
	if [ $(SLICE_FLOORPLAN)/floorplan.mk -nt $(SLICE_RESULTS)/2_1_floorplan.odb ]; then \
	    rm -f $(SLICE_RESULTS)/2_1_floorplan.odb; \
	fi
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_FLOW) place

# The pins stay where the top was built on them. This copies the pin
# placement that the flow wrote before they were frozen; with the file in
# place the flow skips pin placement and writes it no more.
SLICE_PINS = flow/sort_slice/pin_places.tcl

.PHONY: slice-freeze-pins
slice-freeze-pins:
	test -f $(SLICE_RESULTS)/3_2_place_iop.tcl
	{ echo "# ---------------------------------------------------------------------------"; \
	  echo "# pin_places.tcl : frozen sort slice pins, written by make slice-freeze-pins"; \
	  echo "# ---------------------------------------------------------------------------"; \
	  cat $(SLICE_RESULTS)/3_2_place_iop.tcl; } > $(SLICE_PINS)

# A new outline carries the frozen pins with it: each keeps its order and its
# share of the south edge (scripts/rescale_pins.py). The widths are the dies
# of the frozen placement and of the new outline.
.PHONY: slice-rescale-pins
slice-rescale-pins:
	$(PYTHON) scripts/rescale_pins.py --pins $(SLICE_PINS) --old-width $(OLD_WIDTH) --new-width $(NEW_WIDTH) \
	    --header "# ---------------------------------------------------------------------------\n# pin_places.tcl : frozen sort slice pins, written by make slice-rescale-pins\n# from the $(OLD_WIDTH) um outline's pins for the $(NEW_WIDTH) um outline\n# ---------------------------------------------------------------------------" \
	    --out $(SLICE_PINS).new
	mv $(SLICE_PINS).new $(SLICE_PINS)

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# The routed database is repaired twice with its extracted parasitics. The
# first round rebuilds every wire along the guides, and its own extraction
# then leaves a few slews over (4 pins in r15), which the second round mends
# in place, routing only the nets it touched. The result, in the eco
# variant, is the slice that the top and sign-off read.
SLICE_ECO1 = $(SLICE_WORK)/results/asap7/sort_slice/eco1
SLICE_ECO  = $(SLICE_WORK)/results/asap7/sort_slice/eco
ECO_FILES  = 6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v scan_chains.json

.PHONY: slice-eco
slice-eco: slice-final
	$(MAKE) --no-print-directory $(SLICE_ECO)/6_final.gds

$(SLICE_ECO1)/6_final.gds: $(SLICE_RESULTS)/6_final.odb flow/common/eco.tcl
	mkdir -p $(SLICE_ECO1)
	cd $(SLICE_RESULTS) && cp $(ECO_FILES) $(CURDIR)/$(SLICE_ECO1)/
	TMPDIR=/tmp openroad -no_splash -exit -python flow/common/long_clock_nets.py \
	    --db $(SLICE_ECO1)/6_final.odb --out $(SLICE_ECO1)/long_clock_nets.txt
	ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=14 ECO_HOLD_SETUP_MARGIN=10 ECO_REROUTE_ALL=1 \
	    ECO_CLOCK_NETS=$(CURDIR)/$(SLICE_ECO1)/long_clock_nets.txt $(SLICE_FLOW) FLOW_VARIANT=eco1 run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	$(SLICE_FLOW) FLOW_VARIANT=eco1 do-6_report do-gds

$(SLICE_ECO)/6_final.gds: $(SLICE_ECO1)/6_final.gds
	mkdir -p $(SLICE_ECO)
	cd $(SLICE_ECO1) && cp $(ECO_FILES) $(CURDIR)/$(SLICE_ECO)/
	ECO_SLEW_MARGIN=25 ECO_HOLD_MARGIN=14 ECO_SETUP_MARGIN=10 ECO_SETUP_REPAIR=1 ECO_FULL_GLOBAL_ROUTE=1 ECO_HOLD_ALLOW_SETUP=1 \
	    $(SLICE_FLOW) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Views for the top, one session a corner: with both corners loaded the fast
# view takes the slow corner's clock-to-output. They are written again only
# when the routed database is newer.
SLICE_VIEW_FILES = $(SLICE_RESULTS)/views.stamp

# Every view's input pins take at most 288 ps of slew at each corner: the
# cells' 320 ps less a tenth for the block's own wire from pin to first
# cell. Without it the top drove the slices' first cells at up to 645.3 ps
# (flat timing, r22), which the slices' views left unchecked.
export VIEW_INPUT_MAX_TRANSITION = 288

slice-views: slice-eco
	$(MAKE) --no-print-directory $(SLICE_VIEW_FILES)

# The views are written aside and copied only where their content changed:
# the top's flow synthesizes again whenever a Liberty file is newer.
SLICE_NEW_VIEWS = $(SLICE_RESULTS)/new_views

$(SLICE_RESULTS)/views.stamp: $(SLICE_ECO)/6_final.gds flow/common/liberty_input_slew.tcl \
                              flow/sort_slice/write_views.tcl constraints/sort_slice_func.sdc
	rm -rf $(SLICE_NEW_VIEWS)
	for corner in fast typical slow; do \
	    VIEW_SDC=$(CURDIR)/constraints/sort_slice_func.sdc VIEW_DIR=$(CURDIR)/$(SLICE_NEW_VIEWS) \
	        $(SLICE_FLOW) FLOW_VARIANT=eco run CORNERS=$$corner \
	        RUN_SCRIPT=$(CURDIR)/flow/sort_slice/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for view in sort_slice.lef sort_slice_fast.lib sort_slice_typical.lib sort_slice_slow.lib; do \
	    cmp -s $(SLICE_NEW_VIEWS)/$$view $(SLICE_RESULTS)/$$view || cp $(SLICE_NEW_VIEWS)/$$view $(SLICE_RESULTS)/$$view; \
	done
	touch $@

# Views of the placed slice, for the top's synthesis and placement until the
# routed slice exists.
slice-place-views: slice-place
	for corner in slow fast typical; do \
	    VIEW_SDC=$(CURDIR)/constraints/sort_slice_func.sdc VIEW_STAGE=3_place VIEW_DIR=$(CURDIR)/$(SLICE_RESULTS)/place_views \
	        $(SLICE_FLOW) run CORNERS=$$corner \
	        RUN_SCRIPT=$(CURDIR)/flow/sort_slice/write_views.tcl RUN_LOG_NAME_STEM=place_views_$$corner || exit 1; \
	done

slice-report:
	REPORT_SDC=$(CURDIR)/constraints/sort_slice_func.sdc $(SLICE_FLOW) run \
	    RUN_SCRIPT=$(CURDIR)/flow/sort_slice/report_place.tcl RUN_LOG_NAME_STEM=report_place

# The typical corner is read too: sign-off judges clock slew there.
slice-final-report: slice-final
	REPORT_SDC=$(CURDIR)/constraints/sort_slice_func.sdc $(SLICE_FLOW) run CORNERS="slow typical fast" \
	    RUN_SCRIPT=$(CURDIR)/flow/sort_slice/report_final.tcl RUN_LOG_NAME_STEM=report_final

slice-image:
	SHAPES_ODB=$(SLICE_RESULTS)/3_place.odb SHAPES_OUT=$(SLICE_WORK)/place.shapes \
	    openroad -no_splash -exit flow/common/layout_shapes.tcl
	klayout -zz -r flow/common/layout_image.py -rd shapes=$(SLICE_WORK)/place.shapes -rd png=$(SLICE_WORK)/place.png

# The routed slice's picture in runs/ is written here.
.PHONY: slice-routed-image
slice-routed-image:
	SHAPES_ODB=$(SLICE_ECO)/6_final.odb SHAPES_OUT=$(SLICE_WORK)/routed.shapes \
	    openroad -no_splash -exit flow/common/layout_shapes.tcl
	klayout -zz -r flow/common/layout_image.py -rd shapes=$(SLICE_WORK)/routed.shapes -rd png=runs/sort_slice_routed.png

# The whole sign-off run. It records its figures in runs/signoff.csv.
SLICE_SIGNOFF = build/signoff/sort_slice

slice-signoff: slice-views
	signoff run signoff/sort_slice.toml -j $(NUM_CORES) --record --out $(SLICE_SIGNOFF)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
TOP_TARGETS = top-synth top-floorplan top-place top-final top-signoff

# The top reads the routed slice's views once slice-views has written them,
# and the placed slice's before. Their content is kept in stamps that are
# rewritten only when it changes. A new LEF rebuilds the top from its
# floorplan, which reads it. New Liberty or GDS alone redo the top's ECO
# stage, which times the top with the slice's Liberty and merges its GDS.
ifneq ($(wildcard flow/bvh_builder/flow.mk),)
include flow/bvh_builder/flow.mk
.PHONY: $(TOP_TARGETS) top-slice-stamp
top-synth: platform slice-place-views bvh_builder-synth
top-floorplan: platform slice-place-views bvh_builder-floorplan
top-place: platform slice-place-views bvh_builder-place
top-final: platform slice-views top-slice-stamp
	$(MAKE) --no-print-directory bvh_builder-final

TOP_SLICE_LEF   = $(BVH_BUILDER_WORK)/slice_lef.sha256
TOP_SLICE_STAMP = $(BVH_BUILDER_WORK)/slice_views.sha256
TOP_SLICE_VIEWS = $(SLICE_RESULTS)/sort_slice_slow.lib $(SLICE_RESULTS)/sort_slice_fast.lib \
                  $(SLICE_RESULTS)/sort_slice_typical.lib $(SLICE_ECO)/6_final.gds

top-slice-stamp:
	mkdir -p $(BVH_BUILDER_WORK)
	cd $(CURDIR) && sha256sum $(SLICE_RESULTS)/sort_slice.lef > $(TOP_SLICE_LEF).new
	if cmp -s $(TOP_SLICE_LEF).new $(TOP_SLICE_LEF); then rm $(TOP_SLICE_LEF).new; \
	else mv $(TOP_SLICE_LEF).new $(TOP_SLICE_LEF); rm -f $(BVH_BUILDER_RESULTS)/2_1_floorplan.odb; fi
	cd $(CURDIR) && sha256sum $(TOP_SLICE_VIEWS) > $(TOP_SLICE_STAMP).new
	if cmp -s $(TOP_SLICE_STAMP).new $(TOP_SLICE_STAMP); then rm $(TOP_SLICE_STAMP).new; \
	else mv $(TOP_SLICE_STAMP).new $(TOP_SLICE_STAMP); fi

# The routed top is repaired twice with its extracted parasitics. The first
# round repairs slew with the platform's buffers, setup by sizing, then hold
# within the setup that the link inputs keep (r15 lost 143.6 ps there).
# Every signal net is routed again along the kept guides, since routing only
# the touched nets stopped at DRT-1231 (r18, r20). Its session read +10.12
# ps of hold after repair, and its routed database 10.9 ps short on the link
# inputs at sign-off (round D, r20): the repair's new nets were timed from
# placement estimates. The second round starts from the first round's own
# extraction, so it sees those misses, and mends them. Sign-off reads the
# eco2 variant. A last stage swaps cells for their low-threshold twins where
# setup or slew still misses, without moving a cell or a wire, and sign-off
# reads its eco variant. ECO_THREADS gives the rounds their own thread count.
BVH_BUILDER_ECO1 = $(BVH_BUILDER_WORK)/results/asap7/bvh_builder/eco1
BVH_BUILDER_ECO2 = $(BVH_BUILDER_WORK)/results/asap7/bvh_builder/eco2
BVH_BUILDER_ECO  = $(BVH_BUILDER_WORK)/results/asap7/bvh_builder/eco
ECO_THREADS    ?= $(BVH_BUILDER_THREADS)

.PHONY: top-eco
top-eco: top-final
	$(MAKE) --no-print-directory $(BVH_BUILDER_ECO)/6_final.gds

$(BVH_BUILDER_ECO1)/6_final.gds: $(BVH_BUILDER_RESULTS)/6_final.odb flow/common/eco.tcl flow/common/eco_fill.tcl $(TOP_SLICE_STAMP)
	mkdir -p $(BVH_BUILDER_ECO1)
	cd $(BVH_BUILDER_RESULTS) && cp $(ECO_FILES) $(BVH_BUILDER_ECO1)/
	ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=15 ECO_SETUP_REPAIR=1 ECO_PADDING=1 ECO_REROUTE_ALL=1 \
	    ECO_DONT_USE=1 ECO_ESTIMATE=1 ECO_PORT_BUFFERS=1 \
	    $(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco1 run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	$(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco1 run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_fill.tcl RUN_LOG_NAME_STEM=eco_fill
	$(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco1 do-6_report do-gds

# The second round's slew margin of 5% keeps it to the pins near the limit.
# Its session reads the link-input hold 10 ps worse than sign-off (-20.6
# against -10.9 ps), and a hold margin of 15 ps touched 193 endpoints; 8 ps
# keeps it to about twenty. Setup is sized up to a margin of 10 ps, since
# the worst path (+6.7 ps, an SRAM read into the test port) moves when its
# wires are routed again. Routing only the touched nets stopped at DRT-1231
# on untouched register pins four times in a row (r22), each stop after up
# to 15 minutes, so this round too routes every signal net again.
$(BVH_BUILDER_ECO2)/6_final.gds: $(BVH_BUILDER_ECO1)/6_final.gds
	mkdir -p $(BVH_BUILDER_ECO2)
	cd $(BVH_BUILDER_ECO1) && cp $(ECO_FILES) $(BVH_BUILDER_ECO2)/
	ECO_SLEW_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=10 ECO_SETUP_REPAIR=1 ECO_PADDING=1 ECO_REROUTE_ALL=1 \
	    ECO_DONT_USE=1 ECO_ESTIMATE=1 \
	    $(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco2 run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	$(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco2 run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_fill.tcl RUN_LOG_NAME_STEM=eco_fill
	$(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco2 do-6_report do-gds

# The second round's database read setup -2.2 ps on one SRAM read into the
# test port and slew 324.8 ps on one pin at sign-off (r22): its repair had
# sized that path to +12.7 ps and the wires routed again took it back. The
# swap keeps 8 ps of setup, and undoes a swap that leaves a cell's outputs
# less than 8 ps of hold. Port registers that routing left more than 3 ps
# short of the port-skew limit (5% of the period from the mean arrival at
# SS) have their clock buffer swapped for its regular-threshold twin: r27's
# whole run read 60.4 ps against 58.8 ps on 10 of 396 port registers.
$(BVH_BUILDER_ECO)/6_final.gds: $(BVH_BUILDER_ECO2)/6_final.gds flow/common/eco_swap.tcl
	mkdir -p $(BVH_BUILDER_ECO)
	cd $(BVH_BUILDER_ECO2) && cp $(ECO_FILES) $(BVH_BUILDER_ECO)/
	ECO_SWAP_SETUP_MARGIN=8 ECO_SWAP_HOLD_MARGIN=8 \
	ECO_SWAP_PORT_SKEW_SHARE=0.05 ECO_SWAP_PORT_SKEW_MARGIN=3 ECO_SWAP_PORT_HOLD_MARGIN=3 \
	    $(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=eco_swap
	$(BVH_BUILDER_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco do-6_report do-gds

# The routed top's picture in runs/ is written here.
.PHONY: top-routed-image
top-routed-image:
	$(BVH_BUILDER_OPENROAD) -python flow/bvh_builder/picture.py \
	    --db $(BVH_BUILDER_ECO)/6_final.odb --out runs/bvh_builder_routed.png

# The top's run reads the slice's run for its level and each slice's power,
# so it starts only once that run has finished on the slice's final layout.
TOP_SIGNOFF   = build/signoff/bvh_builder
SLICE_REPORT  = $(SLICE_SIGNOFF)/report.json

top-signoff: top-eco
	test -f $(SLICE_REPORT) -a $(SLICE_REPORT) -nt $(SLICE_ECO)/6_final.gds || \
	    { echo "top-signoff: the slice's whole run ($(SLICE_REPORT)) is missing or older than its layout" >&2; exit 1; }
	signoff run signoff/bvh_builder.toml -j $(NUM_CORES) --record --out $(TOP_SIGNOFF)
else
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	@echo "$@: flow/bvh_builder/flow.mk is not in this checkout" >&2
	@false
endif

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
SLVT_NETLISTS += $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/3_place.odb $(BVH_BUILDER_RESULTS)/1_2_yosys.v

.PHONY: slvt
slvt:
	$(PYTHON) scripts/count_slvt.py $(SLVT_NETLISTS)

include flow/common/own_checks.mk
include flow/common/gate_workload.mk
include flow/common/handoff.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels from RTL to GDS, the sign-off command at each level, then the
# project's own checks on the routed results. Every step runs even after a
# failure, so that one run lists every miss.
FINAL_NETLISTS = $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.odb \
                 $(SLICE_ECO1)/6_final.v $(SLICE_ECO1)/6_final.odb \
                 $(SLICE_ECO)/6_final.v $(SLICE_ECO)/6_final.odb \
                 $(BVH_BUILDER_RESULTS)/1_2_yosys.v $(BVH_BUILDER_RESULTS)/6_final.v $(BVH_BUILDER_RESULTS)/6_final.odb \
                 $(BVH_BUILDER_ECO1)/6_final.v $(BVH_BUILDER_ECO1)/6_final.odb \
                 $(BVH_BUILDER_ECO2)/6_final.v $(BVH_BUILDER_ECO2)/6_final.odb \
                 $(BVH_BUILDER_ECO)/6_final.v $(BVH_BUILDER_ECO)/6_final.odb

OWN_SIGNOFF_CHECKS = slvt-final check-slice-routed check-top-routed \
                     scan-shift-slice scan-shift-top reset-x-slice reset-x-top reset-race \
                     check-scan-paths-slice check-scan-paths-top slice-ingest-check \
                     check-top-cones flat-timing clock-report-slice clock-report-top gate-workload

.PHONY: signoff slvt-final check-slice-routed check-top-routed
slvt-final:
	$(PYTHON) scripts/count_slvt.py $(FINAL_NETLISTS)

check-slice-routed:
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/check_floorplan.py --level slice \
	    --stage routed --db $(SLICE_ECO)/6_final.odb --config $(SLICE_CONFIG)

check-top-routed:
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/check_floorplan.py --level top \
	    --stage routed --db $(BVH_BUILDER_ECO)/6_final.odb --config $(BVH_BUILDER_CONFIG)

signoff:
	status=0; \
	$(MAKE) --no-print-directory slice-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed" >&2; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_DIR = build/ci

.PHONY: model-test cases-check bench-slice bench-top early-slice check-slice early-top ci
model-test:
	$(PYTHON) model/test_model.py

cases-check:
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/make_cases.py $(CI_DIR)/cases > /dev/null
	cd $(CI_DIR)/cases && for file in *; do \
	    cmp -s $$file $(CURDIR)/tests/cases/$$file || { echo "stale case file: $$file" >&2; exit 1; }; \
	done

bench-slice:
	signoff run signoff/sort_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/signoff/sort_slice

bench-top:
	signoff run signoff/bvh_builder.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/signoff/bvh_builder

check-slice: slice-place
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/check_floorplan.py --level slice \
	    --stage placed --db $(SLICE_RESULTS)/3_place.odb --config flow/sort_slice/config.mk

early-slice: slice-place
	signoff run signoff/sort_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/signoff/sort_slice.early

early-top: slice-place-views bvh_builder-synth
	signoff run signoff/bvh_builder.toml --early $(BVH_BUILDER_RESULTS)/1_2_yosys.v -j 4 \
	    -D slice_views=$(SLICE_RESULTS)/place_views --out $(CI_DIR)/signoff/bvh_builder.early

# The top's mutant run is the longest step, so it runs beside the rest.
ci: model-test cases-check platform
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory bench-top > $(CI_DIR)/bench-top.log 2>&1 & top=$$!; \
	status=0; \
	$(MAKE) --no-print-directory bench-slice reset-x-slice reset-x-top reset-race early-slice check-slice scan-shift-slice early-top slvt || status=1; \
	wait $$top || status=1; \
	cat $(CI_DIR)/bench-top.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf build/flow $(PLATFORM_COPY)
