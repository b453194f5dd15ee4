# ==============================================================================
# clock_split.tcl  Clock buffers split and moved to the loads they drive
# ==============================================================================

# The tree builder lays an H-tree over the bounding box of each clock net's
# sinks. Where a clock-gate group lies on both sides of the notch, a branch
# point falls inside the notch, legalization pushes its buffer out to the
# notch's edge, and that buffer drives registers up to 135 um away: 183 ps of
# clock slew at TT against the plan's 60 ps, at 272 register clock pins
# (runs 08 and 09). This step, sourced after the tree is built, takes each
# leaf buffer, one that drives registers: where its loads spread further than
# 20 um from their centre, it is split into as many copies as groups of loads
# within that radius, each copy fed from the same net and placed at its
# group's centre; where its loads lie together but away from it, it moves to
# their centre. Buffers above the leaves keep their buffer loads: split
# there, a clock gate's single-drive output fed several copies over long
# wires and the tree's latency rose to 960 ps in the placement estimate. A
# register that the tree hangs on such a net, among the leaf buffers (up to
# 121 ps of slew at SS in the second pass's global route), gets a leaf buffer
# of its own, fed from that net. Legalization and timing repair follow in
# the hook that sources this file.

namespace eval ::wds_clock_split {
  # Radius in um around the centre of a leaf buffer's group of loads
  variable leaf_radius 20.0
}

proc ::wds_clock_split::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::wds_clock_split::is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match CLKBUF* $name]}]
}

proc ::wds_clock_split::position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc ::wds_clock_split::centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc ::wds_clock_split::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::wds_clock_split::spread {points} {
  set c [centre $points]
  set far 0.0
  foreach point $points {
    set d [distance $point $c]
    if {$d > $far} { set far $d }
  }
  return $far
}

# Groups of point indices, each within the radius of its centre: k-means from
# k = 1 upwards, seeded with the points furthest from the seeds already taken.
proc ::wds_clock_split::groups {points radius} {
  set n [llength $points]
  for {set k 1} {$k <= $n} {incr k} {
    set seeds [list [centre $points]]
    while {[llength $seeds] < $k} {
      set best -1
      set best_d -1.0
      for {set i 0} {$i < $n} {incr i} {
        set d 1e30
        foreach seed $seeds { set d [expr {min($d, [distance [lindex $points $i] $seed])}] }
        if {$d > $best_d} { set best_d $d; set best $i }
      }
      lappend seeds [lindex $points $best]
    }
    for {set round 0} {$round < 12} {incr round} {
      set members [lrepeat $k {}]
      for {set i 0} {$i < $n} {incr i} {
        set best 0
        set best_d 1e30
        for {set j 0} {$j < $k} {incr j} {
          set d [distance [lindex $points $i] [lindex $seeds $j]]
          if {$d < $best_d} { set best_d $d; set best $j }
        }
        lset members $best [concat [lindex $members $best] $i]
      }
      set members [lmap group $members {if {[llength $group]} {set group} else continue}]
      set seeds [lmap group $members {centre [lmap i $group {lindex $points $i}]}]
      set k [llength $members]
    }
    set fits 1
    foreach group $members {
      if {[spread [lmap i $group {lindex $points $i}]] > $radius} { set fits 0; break }
    }
    if {$fits} { return $members }
  }
  return [lmap i [lsearch -all $points *] {list $i}]
}

proc ::wds_clock_split::run {} {
  variable leaf_radius
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # Depth of each clock buffer below the clock ports
  set depth [dict create]
  set front {}
  foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
  }
  set level 0
  set seen [dict create]
  while {[llength $front]} {
    incr level
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        dict set seen [$inst getName] 1
        if {[is_buffer $inst]} { dict set depth $inst $level }
        lappend next [$output getNet]
      }
    }
    set front $next
  }

  set order [lsort -integer -decreasing -stride 2 -index 1 $depth]
  set master_count [dict create]
  set split 0
  set moved 0
  set added 0
  set hung 0
  foreach {inst level} $order {
    if {[string match clkbuf_macro_* [$inst getName]]} continue
    set output [output_of $inst]
    set net [$output getNet]
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lappend loads $iterm
      set load [$iterm getInst]
      set load_output [output_of $load]
      if {$load_output ne "" && [$load_output getNet] ne "NULL" && [[$load_output getNet] getSigType] eq "CLOCK"} {
        set leaf 0
      }
    }
    if {![llength $loads]} continue
    set radius [expr {$leaf_radius * $unit}]

    # A buffer above the leaves keeps its buffer loads; registers that it
    # drives as well get leaf buffers of their own, fed from its net.
    if {!$leaf} {
      set registers [lmap iterm $loads {
        set load_output [output_of [$iterm getInst]]
        if {$load_output ne "" && [$load_output getNet] ne "NULL" && [[$load_output getNet] getSigType] eq "CLOCK"} continue
        set iterm
      }]
      if {![llength $registers]} continue
      set points [lmap iterm $registers {position $iterm}]
      foreach group [groups $points $radius] {
        lassign [centre [lmap i $group {lindex $points $i}]] cx cy
        set name "clksplit_$added"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block "clknet_split_$added"]
        $copy_net setSigType CLOCK
        $copy setLocation [expr {round($cx) - [[$inst getMaster] getWidth] / 2}] \
          [expr {round($cy) - [[$inst getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $copy_net
        foreach i $group {
          set iterm [lindex $registers $i]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr added
      }
      incr hung
      continue
    }
    set points [lmap iterm $loads {position $iterm}]
    set members [groups $points $radius]

    # The buffer itself serves the group nearest to it.
    lassign [$inst getLocation] ox oy
    set members [lsort -real -index 0 [lmap group $members {
      list [distance [list $ox $oy] [centre [lmap i $group {lindex $points $i}]]] $group
    }]]
    set members [lmap item $members {lindex $item 1}]

    set master [$inst getMaster]
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    set feed [[$inst findITerm A] getNet]
    set first 1
    foreach group $members {
      lassign [centre [lmap i $group {lindex $points $i}]] cx cy
      set x [expr {round($cx) - $half_w}]
      set y [expr {round($cy) - $half_h}]
      if {$first} {
        set first 0
        if {[distance [list $ox $oy] [list $x $y]] > $radius} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr moved
        }
        continue
      }
      set name "clksplit_$added"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "clknet_split_$added"]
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
    if {[llength $members] > 1} { incr split }
  }
  puts "clock_split: [dict size $depth] clock buffers, $split leaf buffers split, $hung with registers below the leaves, $added added, $moved moved to their loads"
}

::wds_clock_split::run
