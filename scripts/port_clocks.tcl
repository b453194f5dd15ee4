# ==============================================================================
# port_clocks.tcl  Clock insertion and skew at each interface's port registers
# ==============================================================================

# Run through ORFS with CORNERS = slow fast: make ... run RUN_SCRIPT=this file,
# with WDS_CLOCKS_ODB, WDS_CLOCKS_SDC and WDS_CLOCKS_FIGURE set, and
# WDS_CLOCKS_SPEF to read extracted parasitics in place of the estimate from
# global or placement routes. WDS_CLOCKS_SKEW_PS sets the skew budget within
# an interface, and WDS_CLOCKS_REVISION names the revision (base or int4)
# whose row in signoff/pending the verdict reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WDS_CLOCKS_ODB)

set ::clock_tree_built 1
read_sdc $::env(WDS_CLOCKS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(WDS_CLOCKS_SPEF)] && $::env(WDS_CLOCKS_SPEF) ne ""} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(WDS_CLOCKS_SPEF) }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

set skew_budget 30.0
if {[info exists ::env(WDS_CLOCKS_SKEW_PS)]} { set skew_budget $::env(WDS_CLOCKS_SKEW_PS) }
set offset_share 0.05
set insertion_budget 300.0

set interfaces {
  dma      core_clk {dma_valid dma_sot dma_eot dma_last dma_data[*] dma_credit}
  read     core_clk {rd_en rd_addr[*] rd_data[*]}
  sequence core_clk {seq_fill_ready[*] seq_release_valid[*] seq_fill_valid[*] seq_release_ready[*]}
  control  cfg_clk  {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*] ctrl_ack ctrl_rdata[*]}
}

# ------------------------------------------------------------------------------
# Register latencies
# ------------------------------------------------------------------------------

# Latency of each register's active edge, midway between early and late, by
# the same measure that the constraints' port budgets count from
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set figure [open $::env(WDS_CLOCKS_FIGURE) w]
set misses 0

proc wds_line {handle text} {
  puts $text
  puts $handle $text
}

proc wds_stats {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock {core_clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    wds_line $figure "port_clocks $clock no_latency fail"
    incr misses
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e12}] }
    }
    lassign [wds_stats $values] low mean high
    dict set reference $clock $corner $mean
    wds_line $figure [format "port_clocks %s %s registers %d insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f budget_ps %.0f" \
      $clock $corner [llength $values] $mean $high [expr {$high - $low}] $insertion_budget]
  }
}

# ------------------------------------------------------------------------------
# Port registers by interface
# ------------------------------------------------------------------------------

# Registers that an input reaches, or that drive an output, through
# combinational cells. Scan and clock pins are not data paths.
proc wds_registers {bterm} {
  set found {}
  set seen {}
  set front [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$forward != [$iterm isInputSignal]} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI SE CLK}} continue
        if {[string match SDFH* [$master getName]]} { dict set found [string map {\\ ""} [$inst getName]] 1; continue }
        if {[$master isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

set block [ord::get_db_block]
foreach {name clock patterns} $interfaces {
  set registers {}
  foreach port [get_ports $patterns] {
    foreach instance [wds_registers [$block findBTerm [get_full_name $port]]] { dict set registers $instance 1 }
  }
  if {![dict size $registers] || ![dict exists $latencies $clock]} {
    wds_line $figure "port_clocks $name no_registers fail"
    incr misses
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach corner $::env(CORNERS) {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      set instance [get_full_name [$pin instance]]
      if {![dict exists $registers $instance] || ![dict exists $corners $corner]} continue
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    if {![llength $values]} {
      wds_line $figure "port_clocks $name $corner no_latency fail"
      incr misses
      continue
    }
    lassign [wds_stats $values] low mean high
    set center [dict get $reference $clock $corner]
    set offset [expr {max(abs($low - $center), abs($high - $center))}]
    set limit [expr {$offset_share * $period}]
    set skew [expr {$high - $low}]
    set verdict pass
    if {$offset > $limit || $skew > $skew_budget} {
      set verdict fail
      incr misses
    }
    wds_line $figure [format "port_clocks %s %s registers %d insertion_mean_ps %.1f offset_ps %.1f limit_ps %.1f skew_ps %.1f budget_ps %.0f %s" \
      $name $corner [llength $values] $mean $offset $limit $skew $skew_budget $verdict]
  }
}

# A miss listed in signoff/pending under port_clocks/REVISION is open, not
# failed. A listed row with no miss under it must go, so it fails.
set revision base
if {[info exists ::env(WDS_CLOCKS_REVISION)] && $::env(WDS_CLOCKS_REVISION) ne ""} {
  set revision $::env(WDS_CLOCKS_REVISION)
}
set listed 0
set pending [file normalize [file join [file dirname [info script]] .. signoff pending]]
if {[file exists $pending]} {
  set handle [open $pending]
  foreach row [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $row -> key] && $key eq "port_clocks/$revision"} { set listed 1 }
  }
  close $handle
}

if {$misses && $listed} {
  wds_line $figure "port_clocks verdict open $misses (listed in signoff/pending as port_clocks/$revision)"
} elseif {$misses} {
  wds_line $figure "port_clocks verdict fail $misses"
} elseif {$listed} {
  wds_line $figure "port_clocks verdict fail: no miss, so its row port_clocks/$revision in signoff/pending must go"
} else {
  wds_line $figure "port_clocks verdict pass"
}
close $figure
if {($misses && !$listed) || (!$misses && $listed)} { exit 1 }
