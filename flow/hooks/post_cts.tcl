# ==============================================================================
# post_cts.tcl  Macro clocks on the register tree, budgets, repair
# ==============================================================================

# Each macro gets a clock buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer of its clock's register tree, so that
# the macro is clocked at the registers' leaf level. A pin hung straight on a
# leaf net was clocked up to 250 ps after the registers through the long wire.
set block [ord::get_db_block]

# Leaf buffers that drive registers far apart are split first (see there).
source $::env(WDS_FLOW_DIR)/clock_split.tcl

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

set macro_pins {}
foreach entry $::wds_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin_name
}

set count 0
dict for {key pin_names} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { error "post_cts: clock net $net_name is gone" }
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 1e18
  foreach net [wds_leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$distance < $best_distance} { set best [$iterm getInst]; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "post_cts: $net_name has no leaf buffer that clocks registers" }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$count"]
  set buffer_net [odb::dbNet_create $block "clknet_macro_$count"]
  $buffer_net setSigType CLOCK
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $buffer_net }
  puts "post_cts: $inst_name/[join $pin_names /] on clkbuf_macro_$count, fed as [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
  incr count
}

# Branch buffers that drive more leaf buffers than the tree builder allows
# are split (see there).
source $::env(WDS_FLOW_DIR)/clock_branches.tcl
global_connect
detailed_placement

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(WDS_SDC_FILE)
estimate_parasitics -placement

# Clock gates above port registers that lie early are trimmed (see there).
source $::env(WDS_FLOW_DIR)/clock_trim.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
