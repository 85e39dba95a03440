# ---------------------------------------------------------------------------
# own_checks.mk : scan shift and reset checks beside sign-off
# ---------------------------------------------------------------------------
PYTHON            ?= python3
OWN_CHECKS        ?= build/own_checks
OWN_SLICE_RESULTS ?= build/flow/sort_slice/results/asap7/sort_slice/base
OWN_TOP_RESULTS   ?= build/flow/bvh_builder/results/asap7/bvh_builder/base

# The final database once routing has written it, the placed one before.
own_database = $(1)/$(if $(wildcard $(1)/6_final.odb),6_final,3_place).odb

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
.PHONY: scan-shift-slice scan-shift-top
scan-shift-slice:
	$(PYTHON) scripts/scan_shift_sim.py \
	    --odb    $(call own_database,$(OWN_SLICE_RESULTS)) \
	    --chains $(OWN_SLICE_RESULTS)/scan_chains.json \
	    --work   $(OWN_CHECKS)/scan_shift_slice

# The slices are simulated as their own scan netlists.
scan-shift-top:
	$(PYTHON) scripts/scan_shift_sim.py \
	    --odb          $(call own_database,$(OWN_TOP_RESULTS)) \
	    --chains       $(OWN_TOP_RESULTS)/scan_chains.json \
	    --block-odb    $(call own_database,$(OWN_SLICE_RESULTS)) \
	    --block-chains $(OWN_SLICE_RESULTS)/scan_chains.json \
	    --work         $(OWN_CHECKS)/scan_shift_top

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
.PHONY: reset-x-slice reset-x-top
reset-x-slice:
	$(PYTHON) scripts/reset_x_check.py slice --work $(OWN_CHECKS)/reset_x_slice

reset-x-top:
	$(PYTHON) scripts/reset_x_check.py top --work $(OWN_CHECKS)/reset_x_top
