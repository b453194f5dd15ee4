# ==============================================================================
# pre_cts.tcl  Macro clock pins off the tree, clock wires on M5
# ==============================================================================

# The tree is routed on M5 and above, whose resistance is a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, and hold repair pays for it. Their clock pins leave the net here
# and join the register tree's nearest leaf once it is built.
set ::wds_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock" }
    lappend ::wds_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    incr found
  }
  if {!$found} { error "pre_cts: macro [$inst getName] has no clock pin" }
}
puts "pre_cts: [llength $::wds_macro_clocks] macro clock pins taken off the tree"

# Each clock gate moves to the centre of the registers that it clocks, so that
# its gated branch starts where its loads are and the tree builder can balance
# it against the free branches. Placement left some gates beside their enable
# logic, tens of um from their registers.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "pre_cts: clock gate [$inst getName] drives nothing" }
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} { error "pre_cts: clock gate [$inst getName] has no loads" }
  $inst setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
  incr moved
}
detailed_placement
puts "pre_cts: $moved clock gates moved to their registers"
