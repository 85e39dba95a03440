# ---------------------------------------------------------------------------
# own_checks.mk : project checks beside sign-off
# ---------------------------------------------------------------------------
PYTHON            ?= python3
OWN_CHECKS        ?= build/own_checks
OWN_SLICE_ECO     ?= build/flow/sort_slice/results/asap7/sort_slice/eco
OWN_SLICE_RESULTS ?= $(if $(wildcard $(OWN_SLICE_ECO)/6_final.odb),$(OWN_SLICE_ECO),build/flow/sort_slice/results/asap7/sort_slice/base)
OWN_TOP_ECO       ?= build/flow/bvh_builder/results/asap7/bvh_builder/eco
OWN_TOP_RESULTS   ?= $(if $(wildcard $(OWN_TOP_ECO)/6_final.odb),$(OWN_TOP_ECO),build/flow/bvh_builder/results/asap7/bvh_builder/base)

# The final database once routing has written it, the placed one before.
own_database = $(1)/$(if $(wildcard $(1)/6_final.odb),6_final,3_place).odb

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# Each captured load is a simulation of its own. At the top every one holds
# about 1.1 GB, so OWN_SCAN_JOBS bounds both processes and memory.
OWN_SCAN_LOADS ?= 4
OWN_SCAN_JOBS  ?= 4

.PHONY: scan-shift-slice scan-shift-top
scan-shift-slice:
	$(PYTHON) scripts/scan_shift_sim.py \
	    --odb    $(call own_database,$(OWN_SLICE_RESULTS)) \
	    --chains $(OWN_SLICE_RESULTS)/scan_chains.json \
	    --loads  $(OWN_SCAN_LOADS) \
	    --jobs   $(OWN_SCAN_JOBS) \
	    --work   $(OWN_CHECKS)/scan_shift_slice

# The slices are simulated as their own scan netlists.
scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py \
	    --odb          $(call own_database,$(OWN_TOP_RESULTS)) \
	    --chains       $(OWN_TOP_RESULTS)/scan_chains.json \
	    --block-odb    $(call own_database,$(OWN_SLICE_RESULTS)) \
	    --block-chains $(OWN_SLICE_RESULTS)/scan_chains.json \
	    --loads        $(OWN_SCAN_LOADS) \
	    --jobs         $(OWN_SCAN_JOBS) \
	    --work         $(OWN_CHECKS)/scan_shift_top

# ---------------------------------------------------------------------------
# Scan-path false paths
# ---------------------------------------------------------------------------
# The functional SDCs cut setup through the slices' scan_out pins and to the
# scan_out ports. The slice check also covers the part of the top's
# exception that runs from each slice's scan_in to its first scan flop.
OWN_SCAN_LIBERTY ?= $(foreach vt,LVT RVT,$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                        $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

.PHONY: check-scan-paths-slice check-scan-paths-top
check-scan-paths-slice:
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/check_scan_paths.py --level slice \
	    --db $(call own_database,$(OWN_SLICE_RESULTS)) --liberty $(OWN_SCAN_LIBERTY)

check-scan-paths-top:
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/check_scan_paths.py --level top \
	    --db $(call own_database,$(OWN_TOP_RESULTS)) --liberty $(OWN_SCAN_LIBERTY)

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
.PHONY: reset-x-slice reset-x-top
reset-x-slice:
	$(PYTHON) scripts/reset_x_check.py slice --work $(OWN_CHECKS)/reset_x_slice

reset-x-top:
	$(PYTHON) scripts/reset_x_check.py top --work $(OWN_CHECKS)/reset_x_top

# A fabric reset placed inside its input budget after a register write's
# request edge, swept over the core clock phase
.PHONY: reset-race
reset-race:
	$(PYTHON) scripts/reset_race_check.py --work $(OWN_CHECKS)/reset_race

# ---------------------------------------------------------------------------
# Flat timing and clock insertion
# ---------------------------------------------------------------------------
OWN_SIGNOFF_RUNS ?= build/signoff
OWN_PLATFORM     ?= build/platform/asap7
OWN_STA          ?= sta -no_splash -threads 4 -exit

# A sign-off run leaves its own netlist and an extraction at each corner.
# Where it has, and is newer than the flow's database, both are used, else
# the flow's netlist and its single extraction serve every corner.
own_signed = $(shell cd $(OWN_SIGNOFF_RUNS)/$(1) 2> /dev/null && test -f parasitics/SS.spef -a -f parasitics/FF.spef \
                 -a layout/final.v -nt $(CURDIR)/$(2)/6_final.odb && echo yes)
own_netlist = $(if $(call own_signed,$(1),$(2)),$(OWN_SIGNOFF_RUNS)/$(1)/layout/final.v,$(2)/6_final.v)
own_spef    = $(if $(call own_signed,$(1),$(2)),$(OWN_SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef,$(2)/6_final.spef)

OWN_TOP_NETLIST   ?= $(call own_netlist,bvh_builder,$(OWN_TOP_RESULTS))
OWN_TOP_SPEF_SS   ?= $(call own_spef,bvh_builder,$(OWN_TOP_RESULTS),SS)
OWN_TOP_SPEF_FF   ?= $(call own_spef,bvh_builder,$(OWN_TOP_RESULTS),FF)
OWN_SLICE_NETLIST ?= $(call own_netlist,sort_slice,$(OWN_SLICE_RESULTS))
OWN_SLICE_SPEF_SS ?= $(call own_spef,sort_slice,$(OWN_SLICE_RESULTS),SS)
OWN_SLICE_SPEF_FF ?= $(call own_spef,sort_slice,$(OWN_SLICE_RESULTS),FF)

OWN_TIMING_TOP = PLATFORM_DIR=$(OWN_PLATFORM) TIMING_DESIGN=bvh_builder TIMING_NETLIST=$(OWN_TOP_NETLIST) \
                 TIMING_BLOCK=sort_slice TIMING_BLOCK_NETLIST=$(OWN_SLICE_NETLIST)

# Setup and hold at both corners in both modes, one session each. Every run
# goes ahead after a failure, so that the reports show all four.
.PHONY: flat-timing
flat-timing:
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        if [ $$corner = slow ]; then top=$(OWN_TOP_SPEF_SS); slice=$(OWN_SLICE_SPEF_SS); \
	        else top=$(OWN_TOP_SPEF_FF); slice=$(OWN_SLICE_SPEF_FF); fi; \
	        $(OWN_TIMING_TOP) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	            TIMING_SPEF=$$top TIMING_BLOCK_SPEF=$$slice \
	            TIMING_REPORT=$(OWN_CHECKS)/flat_timing/$${mode}_$$corner.rpt \
	            $(OWN_STA) scripts/flat_timing.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# One session a corner, as for the flat timing.
.PHONY: clock-report-slice clock-report-top
clock-report-slice:
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then spef=$(OWN_SLICE_SPEF_SS); else spef=$(OWN_SLICE_SPEF_FF); fi; \
	    PLATFORM_DIR=$(OWN_PLATFORM) TIMING_DESIGN=sort_slice TIMING_NETLIST=$(OWN_SLICE_NETLIST) \
	        TIMING_CORNER=$$corner TIMING_SPEF=$$spef \
	        TIMING_REPORT=$(OWN_CHECKS)/clock_report/sort_slice_$$corner.rpt \
	        $(OWN_STA) scripts/clock_report.tcl || exit 1; \
	done

clock-report-top:
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then top=$(OWN_TOP_SPEF_SS); slice=$(OWN_SLICE_SPEF_SS); \
	    else top=$(OWN_TOP_SPEF_FF); slice=$(OWN_SLICE_SPEF_FF); fi; \
	    $(OWN_TIMING_TOP) TIMING_CORNER=$$corner TIMING_SPEF=$$top TIMING_BLOCK_SPEF=$$slice \
	        TIMING_REPORT=$(OWN_CHECKS)/clock_report/bvh_builder_$$corner.rpt \
	        $(OWN_STA) scripts/clock_report.tcl || exit 1; \
	done

# ---------------------------------------------------------------------------
# Register cones across the tree stage
# ---------------------------------------------------------------------------
# The tree stage regroups the chains and leads the port registers, and must
# change no register's input cone.
.PHONY: check-top-cones
check-top-cones:
	TMPDIR=/tmp openroad -no_splash -threads 2 -exit -python scripts/compare_cones.py \
	    --before build/flow/bvh_builder/results/asap7/bvh_builder/base/3_place.odb \
	    --after  build/flow/bvh_builder/results/asap7/bvh_builder/base/4_cts.odb

# ---------------------------------------------------------------------------
# Slice ingest
# ---------------------------------------------------------------------------
# The sign-off bench sees the top at its ports only. This check binds a
# monitor to the ports of every slice and runs the same tests on the RTL.
OWN_INGEST_JOBS ?= 4

.PHONY: slice-ingest-check
slice-ingest-check:
	$(PYTHON) scripts/slice_ingest_check.py --work $(OWN_CHECKS)/slice_ingest --jobs $(OWN_INGEST_JOBS)
