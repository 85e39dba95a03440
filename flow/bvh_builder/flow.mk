# ---------------------------------------------------------------------------
# flow.mk : top flow through placement, floorplan check, picture
# ---------------------------------------------------------------------------

BVH_BUILDER_CONFIG     := $(CURDIR)/flow/bvh_builder/config.mk
BVH_BUILDER_WORK       ?= $(CURDIR)/build/flow/bvh_builder
BVH_BUILDER_RESULTS     = $(BVH_BUILDER_WORK)/results/asap7/bvh_builder/base
BVH_BUILDER_FLOORPLAN   = $(BVH_BUILDER_WORK)/floorplan
BVH_BUILDER_THREADS    ?= 4

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add to it. DFFHQx4 and DFFLQx4 have no scan twin.
BVH_BUILDER_DONT_USE   ?= $(or $(ORFS_DONT_USE),*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*)

BVH_BUILDER_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                          DESIGN_CONFIG=$(BVH_BUILDER_CONFIG) \
                          WORK_HOME=$(BVH_BUILDER_WORK) \
                          NUM_CORES=$(BVH_BUILDER_THREADS) \
                          DONT_USE_CELLS='$(BVH_BUILDER_DONT_USE)'

BVH_BUILDER_OPENROAD    = TMPDIR=/tmp openroad -no_splash -threads $(BVH_BUILDER_THREADS) -exit

.PHONY: bvh_builder-synth bvh_builder-floorplan bvh_builder-place bvh_builder-check-floorplan bvh_builder-picture
.PHONY: bvh_builder-cts bvh_builder-grt bvh_builder-route bvh_builder-final

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

bvh_builder-synth:
	$(BVH_BUILDER_ORFS) synth

# floorplan.py rewrites a file only when its text changes. A new outline
# must also redo the floorplan stage, which the flow judges by date alone.
bvh_builder-floorplan: bvh_builder-synth
	$(BVH_BUILDER_OPENROAD) -python flow/bvh_builder/floorplan.py \
	  --db $(BVH_BUILDER_RESULTS)/1_synth.odb --out $(BVH_BUILDER_FLOORPLAN) \
	  $(if $(BVH_BUILDER_CELL_AREA),--cell-area $(BVH_BUILDER_CELL_AREA))
	if [ $(BVH_BUILDER_FLOORPLAN)/outline.mk -nt $(BVH_BUILDER_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(BVH_BUILDER_RESULTS)/2_1_floorplan.odb; \
	fi
	$(BVH_BUILDER_ORFS) floorplan

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

bvh_builder-place: bvh_builder-floorplan
	$(BVH_BUILDER_ORFS) place

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS
# ---------------------------------------------------------------------------

bvh_builder-cts: bvh_builder-place
	$(BVH_BUILDER_ORFS) cts

bvh_builder-grt: bvh_builder-cts
	$(BVH_BUILDER_ORFS) grt

bvh_builder-route: bvh_builder-grt
	$(BVH_BUILDER_ORFS) route

bvh_builder-final: bvh_builder-route
	$(BVH_BUILDER_ORFS) finish

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------

BVH_BUILDER_CHECKED    ?= $(BVH_BUILDER_RESULTS)/3_place.odb

bvh_builder-check-floorplan:
	$(BVH_BUILDER_OPENROAD) -python scripts/check_floorplan.py --level top \
	  --db $(BVH_BUILDER_CHECKED) --config $(BVH_BUILDER_CONFIG)

BVH_BUILDER_PICTURED   ?= $(BVH_BUILDER_RESULTS)/3_place.odb

bvh_builder-picture:
	$(BVH_BUILDER_OPENROAD) -python flow/bvh_builder/picture.py \
	  --db $(BVH_BUILDER_PICTURED) --out $(BVH_BUILDER_WORK)/$(basename $(notdir $(BVH_BUILDER_PICTURED))).png
