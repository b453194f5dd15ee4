# ==============================================================================
# eco.tcl  Timing and slew repair on the routed database
# ==============================================================================

# Run through ORFS: make ... run RUN_SCRIPT=flow/eco.tcl, with WDS_ECO_IN and
# WDS_ECO_OUT naming the routed database and the repaired one, whose changed
# nets flow/eco_route.tcl then routes in a session of its own. In one session
# the router and the extracted parasitics of two corners outgrew 47 GB.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Corners and constraints
# ------------------------------------------------------------------------------

# Sign-off judges hold at TT as well, so the typical corner is loaded beside
# the flow's two and hold is repaired at all three.
define_corners slow typical fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner typical $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }

read_db $::env(WDS_ECO_IN)
set block [ord::get_db_block]

# The scan enable and test_mode must stay free, as in the flow, or the shift
# paths into the SI pins get no hold repair here.
if {![info exists ::env(WDS_SCAN_FREE)] || $::env(WDS_SCAN_FREE) != 1} {
  error "eco: WDS_SCAN_FREE must be 1"
}
set ::clock_tree_built 1
read_sdc $::env(WDS_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The global route's estimate is made first so that it becomes the source for
# every net that the repair changes; read_spef then replaces it on all routed
# nets. Without it, a buffered net kept its old extracted wire in run 12, and
# the hold miss that the buffer made was hidden until sign-off. Where a stored
# route misses a pin, repair stops with RSZ-0074 after its first changes, and
# the stage runs again in a new session with the placement's estimate
# (WDS_ECO_ESTIMATE = placement).
#
# Fillers go first. flow/eco_route.tcl connects the fillers that it places
# to the supplies, so a database that an earlier round routed has 150,254
# filler pins on VDD and VSS, where the flow's own routed database has 75,236
# fillers with none connected.
# Removed after the estimate, they marked those nets changed, and the first
# repair stopped with EST-0104 (inconsistent parasitics state).
remove_fillers
set eco_estimate [expr {[info exists ::env(WDS_ECO_ESTIMATE)] ? $::env(WDS_ECO_ESTIMATE) : "global_routing"}]
puts "eco: changed nets are estimated from the $eco_estimate"
estimate_parasitics -$eco_estimate

# The routed input is extracted by flow/eco_extract.tcl in a session of its
# own, which writes no database, so the RC network and net marks that
# extraction leaves (595,803 segments in run 20's first round) do not go on
# into the repaired database and the stages after it. Each corner reads the
# SPEF on its own; read once, the fast corner would be timed with the slow
# one's parasitics.
set spef $::env(WDS_ECO_SPEF)
foreach corner [sta::scenes] { read_spef -corner $corner $spef }
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc eco_report {step} {
  global eco_figures
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set slew [expr {[sta::time_ui_sta [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]] * 1e9}]
  set line [format "eco: %-9s setup %7.1f ps  hold" $step $setup]
  dict set eco_figures $step setup $setup
  foreach corner [sta::scenes] {
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e12}]
    dict set eco_figures $step "hold $corner" $hold
    append line [format " %s %6.1f" $corner $hold]
  }
  dict set eco_figures $step slew $slew
  dict set eco_figures $step "slew misses" [sta::max_slew_violation_count]
  puts [format "%s ps  slew %.3f ns  misses %d setup, %d hold, %d slew" $line $slew \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

eco_report before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# With the placement's estimate nothing routes the nets that repair makes
# globally, and the router leaves a net without guides open (three in the
# final revision's first run). The incremental global route then starts
# before repair, so that it takes every net that repair changes.
if {$eco_estimate eq "placement"} { global_route -start_incremental }

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_report design

# The margins are half the flow's: here only the changed nets carry an
# estimate, the rest are extracted.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
eco_report setup

# Setup repair sizes gates up, which loads their drivers, and splits and
# rebuffers nets, so slew is repaired again on what it changed.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_report slew

# Every cell that the repair left as it was is locked, so that legalization
# moves only new and resized cells; their nets are routed again. Run 12 locked
# the resized cells too, and legalization left six of them overlapping their
# neighbours. Hold repair legalizes the whole block by itself, so the cells
# are locked before it.
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] eq "NONE"} continue
  if {[dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Hold repair keeps setup: with -allow_setup_violations, run 12 put a delay
# cell on core_rst_n and broke its 937 ps bound to the palette clock gate.
# Its worst hold read 0.4 ps better than sign-off's in run 17, so half the
# flow's margin is ample. Setup on the nets that it changes reads up to
# 11 ps better here than after routing: in run 20 a delay cell on cfg_rst_n
# left 1.1 ps here and -9.5 ps at sign-off, so hold repair keeps 15 ps.
repair_timing -hold -hold_margin 5 -setup_margin 15
eco_report hold

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

if {$eco_estimate ne "placement"} { global_route -start_incremental }
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose

set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    incr resized
  } elseif {[dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "eco: [llength $unguided] nets have no global route: [lrange $unguided 0 9]" }

# The changed nets are estimated again from their new global routes, the
# others keep their extracted parasitics.
dict for {name net} $touched { est::estimate_parasitic_net [sta::find_net $name] }
report_parasitic_annotation
eco_report legalized

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts [format "eco: %-16s %9s %9s" figure before after]
dict for {figure value} [dict get $eco_figures before] {
  set unit [expr {$figure eq "slew" ? "ns" : ($figure eq "slew misses" ? "" : "ps")}]
  set digits [expr {$figure eq "slew" ? 3 : ($figure eq "slew misses" ? 0 : 1)}]
  puts [format "eco: %-16s %9.*f %9.*f" "$figure $unit" $digits $value $digits [dict get $eco_figures legalized $figure]]
}
puts [format "eco: %-16s %9s %9d" "cells added" "" $added]
puts [format "eco: %-16s %9s %9d" "cells resized" "" $resized]
puts [format "eco: %-16s %9s %9d" "cells removed" "" $removed]

write_db $::env(WDS_ECO_OUT)
