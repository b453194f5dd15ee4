# ==============================================================================
# report_timing.tcl  Setup and hold of a placed database, functional mode
# ==============================================================================

# Run through ORFS: make ... run RUN_SCRIPT=flow/report_timing.tcl, with
# WDS_TIMING_ODB naming the database. The functional constraints are read as
# sign-off reads them, with placement parasitics and ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WDS_TIMING_ODB)
read_sdc $::env(WDS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "wds timing: [file tail $::env(WDS_TIMING_ODB)]"

# Setup, worst over both corners
report_wns -max -digits 1
report_tns -max -digits 1
puts "wds timing: [sta::endpoint_violation_count max] setup endpoints violate"
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

# Hold, before the clock tree
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "wds timing: [sta::endpoint_violation_count min] hold endpoints violate"

# Setup by clock pair
foreach from {core_clk cfg_clk} {
  foreach to {core_clk cfg_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes slow]
    if {[llength $paths]} {
      puts "wds timing: $from -> $to worst slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
    }
  }
}
