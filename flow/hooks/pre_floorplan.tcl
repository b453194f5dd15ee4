# ==============================================================================
# pre_floorplan.tcl  Floorplan starts from the scan netlist
# ==============================================================================

# The scan swap edits the synthesized database outside the stage targets, so a
# synthesis rerun (an RTL edit, say) between the two would go on without it.
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  error "pre_floorplan: $plain flops are not scan flops; synthesis ran again after the scan swap (make flow-synth)"
}
