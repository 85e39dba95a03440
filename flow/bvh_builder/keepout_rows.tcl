# ---------------------------------------------------------------------------
# keepout_rows.tcl : rows cut around hard placement blockages
# ---------------------------------------------------------------------------

# tapcell cuts rows only around macros, so rows under the monitor keep-out
# would get taps and rails there. Each row that crosses a hard placement
# blockage is split into the parts west and east of it.
set block [ord::get_db_block]
set rows [$block getRows]

foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]

  foreach row $rows {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
         [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin] } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    set west_sites [expr { ([$box xMin] - $x) / $site_width }]
    set east_start [expr { int(ceil(double([$box xMax] - $x) / $site_width)) }]
    set east_sites [expr { $sites - $east_start }]

    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site [expr { $x + $east_start * $site_width }] $y \
        $orient HORIZONTAL $east_sites $site_width
    }
  }
  set rows [$block getRows]
}
