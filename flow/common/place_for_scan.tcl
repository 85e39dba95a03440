# ---------------------------------------------------------------------------
# place_for_scan.tcl : first placement for stitching chains by location
# ---------------------------------------------------------------------------

# The floorplan places every pin, so the flow skips its placement without
# pins. Chains are stitched by location before port buffering, which would
# hide a block's scan_in behind a buffer: the cells are placed once here, and
# global placement starts again from the stitched netlist.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
