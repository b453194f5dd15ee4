# ==============================================================================
# clock_branches.tcl  Overloaded branch buffers of the register tree split
# ==============================================================================

# The tree builder stops dividing its H-tree at 15 sinks per region, but in
# the dense west strip, where the DMA beat registers sit, some branch buffers
# of the ungated register tree are left driving 20 to 22 leaf buffers. Their
# leaf buffers see up to 105 ps of input slew at SS and clock their registers
# about 30 ps after those of the other branches, so the DMA port registers
# spread 37 ps at SS in run 16's global route, against the plan's 30 ps.
# Sourced after the macro clock buffers have joined their branch nets, this
# step gives each branch buffer whose loads are all leaf buffers, and which
# drives more than 15 of them, copies that take an equal share of its loads.
# The loads are halved at the median of their longer side, as the H-tree
# divides regions, and every copy is fed from the branch's own input net and
# placed on the branch, so that the level above sees one more pin and no
# more wire. Branches below a clock gate are left as built: a split there
# moves the gate's whole group earlier, and among them are the branches of
# the array read port's columns 0 and 3, whose registers already lie
# earliest in that port's spread.

namespace eval ::wds_clock_branches {
  # Loads per branch buffer, the tree builder's sinks per region
  variable load_limit 15
}

proc ::wds_clock_branches::clock_output {inst} {
  set output [::wds_clock_split::output_of $inst]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return "" }
  return $output
}

# Loads of a buffer's net, if each is a buffer that drives no buffer
proc ::wds_clock_branches::leaf_loads {inst} {
  set output [clock_output $inst]
  if {$output eq ""} { return {} }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    if {![::wds_clock_split::is_buffer $load]} { return {} }
    set load_output [clock_output $load]
    if {$load_output eq ""} { return {} }
    foreach next [[$load_output getNet] getITerms] {
      if {$next ne $load_output && [::wds_clock_split::is_buffer [$next getInst]]} { return {} }
    }
    lappend loads $iterm
  }
  return $loads
}

# A clock gate above the buffer
proc ::wds_clock_branches::gated {inst} {
  for {set step 0} {$step < 32} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set inst $driver
  }
  return 0
}

# Index groups of at most limit points, by halving each group at its median
# along the longer side of its bounding box, as the H-tree divides regions
proc ::wds_clock_branches::halves {points indices limit} {
  if {[llength $indices] <= $limit} { return [list $indices] }
  set xs [lmap i $indices {lindex $points $i 0}]
  set ys [lmap i $indices {lindex $points $i 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -index 1 [lmap i $indices {list $i [lindex $points $i $axis]}]]
  set half [expr {[llength $order] / 2}]
  set low  [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $order $half end] {lindex $item 0}]
  return [concat [halves $points $low $limit] [halves $points $high $limit]]
}

proc ::wds_clock_branches::run {} {
  variable load_limit
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  set branches {}
  foreach inst [$block getInsts] {
    if {![::wds_clock_split::is_buffer $inst]} continue
    set loads [leaf_loads $inst]
    if {[llength $loads] < 2} continue
    lappend branches [list $inst $loads]
  }

  set split 0
  set added 0
  foreach entry $branches {
    lassign $entry inst loads
    set points [lmap iterm $loads {::wds_clock_split::position $iterm}]
    set members [halves $points [lsearch -all $points *] $load_limit]
    set far [expr {[::wds_clock_split::spread $points] / $unit}]
    if {[llength $members] < 2} continue
    if {[gated $inst]} {
      puts [format "clock_branches: %s below a clock gate, %d loads within %.1f um, left" [$inst getName] [llength $loads] $far]
      continue
    }
    puts [format "clock_branches: %s drives %d loads within %.1f um, split into %s" [$inst getName] [llength $loads] $far \
      [join [lmap group $members {llength $group}] +]]
    incr split

    # The buffer keeps the largest group; copies take the others.
    set members [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $members]
    set feed [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    foreach group [lrange $members 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] "clkbranch_$added"]
      set copy_net [odb::dbNet_create $block "clknet_branch_$added"]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      foreach i $group {
        set iterm [lindex $loads $i]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr added
    }
  }
  puts "clock_branches: [llength $branches] branch buffers, $split split, $added copies added"
}

::wds_clock_branches::run
