# ==============================================================================
# post_cts.tcl  Macro clocks on the register tree, budgets, repair
# ==============================================================================

# Each macro clock pin joins the leaf net of its clock's tree, one that clocks
# registers directly and not through a clock gate, with a pin nearest to it.
set block [ord::get_db_block]

proc wds_leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set drives_flop 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { set drives_flop 1; continue }
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      if {$drives_flop} { lappend leaves $net }
    }
    set front $next
  }
  return $leaves
}

foreach entry $::wds_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "post_cts: clock net $net_name is gone" }
  set leaves [wds_leaf_nets $root]
  if {![llength $leaves]} { error "post_cts: $net_name has no leaf net that clocks registers" }
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }
  [$inst findITerm $pin_name] connect $best
  puts "post_cts: $inst_name/$pin_name on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest pin"
}

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(WDS_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
