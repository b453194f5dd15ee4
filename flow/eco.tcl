# ==============================================================================
# eco.tcl  Timing and slew repair on the routed database
# ==============================================================================

# Run through ORFS: make ... run RUN_SCRIPT=flow/eco.tcl, with WDS_ECO_IN and
# WDS_ECO_OUT naming the routed database and the repaired one, whose changed
# nets flow/eco_route.tcl then routes in a session of its own. In one session
# the router and the extracted parasitics of two corners outgrew 47 GB.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WDS_ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(WDS_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Each corner reads the SPEF on its own; read once, the fast corner would be
# timed with the slow one's parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(WDS_ECO_OUT).spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco: before, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell that the repair left as it was is locked, so that legalization
# moves only new and resized cells; their nets are routed again. Run 12 locked
# the resized cells too, and legalization left six of them overlapping their
# neighbours.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: after, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints in the estimate"

set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] eq "NONE"} continue
  if {[dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
write_db $::env(WDS_ECO_OUT)
