# ==============================================================================
# post_global_place.tcl  Cells out of the notch, then scan chains
# ==============================================================================

# Global placement spreads in the bounding box, and at two lanes it pushed a
# few column registers past the west arm's banks into the notch, farther from
# any row than legalization searches (run 13). Each cell found inside the
# notch's hard blockage moves to the nearer of the notch's two inner edges.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $y < $y0 || $x >= [$box xMax] || $y >= [$box yMax]} continue
    if {$x - $x0 < $y - $y0} {
      $inst setLocation [expr {$x0 - [[$inst getMaster] getWidth] - $row_height}] $y
    } else {
      $inst setLocation $x [expr {$y0 - 2 * $row_height}]
    }
    incr moved
  }
}
puts "post_global_place: $moved cells moved out of the notch"

source $::env(WDS_FLOW_DIR)/scan_stitch.tcl
