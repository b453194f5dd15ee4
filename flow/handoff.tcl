# ==============================================================================
# handoff.tcl  Abstract, netlist and timing views of the routed block
# ==============================================================================

# Run through ORFS with one corner in CORNERS: with several loaded, the fast
# view gets the slow clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set out    $::env(WDS_HANDOFF_DIR)
read_db $::env(WDS_HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The views come from the functional constraints without the port driver,
# because write_timing_model would count its delay into every arc.
set ::clock_tree_built 1
read_sdc $::env(WDS_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WDS_HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

write_timing_model -library_name wds_$corner $out/wds_$corner.lib
puts "handoff: wds_$corner.lib"

if {$corner ne "slow"} { exit }

# ------------------------------------------------------------------------------
# Abstract, netlist and pins
# ------------------------------------------------------------------------------

write_abstract_lef $out/wds.lef
write_verilog $out/wds.v
write_sdc -no_timestamp $out/wds.sdc

set pins [open $out/wds_pins.csv w]
puts $pins "port,direction,layer,x_um,y_um"
set block [ord::get_db_block]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      puts $pins [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $pins
puts "handoff: wds.lef wds.v wds.sdc wds_pins.csv"
