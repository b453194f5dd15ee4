# ==============================================================================
# clock_trim.tcl  Early port-register gate groups delayed to the mean
# ==============================================================================

# The array read port's data registers sit behind one clock gate per column.
# The tree builder gave columns 0 and 3 one buffer level fewer below their
# gates than columns 1 and 2 and balanced the difference with delay buffers
# at the gate inputs, which left their registers about 14 ps before the
# register mean and 17 ps before column 2 at SS in run 16's global route, so
# that the port spread 30.5 ps after routing, against the plan's 30 ps. Each
# clock gate above port registers whose group lies early gets its first
# buffer downsized, one drive step at a time, while that brings the group's
# mean clock arrival at SS nearer the mean of all core_clk registers. Groups
# that lie late are left as built. Every smaller size is timed and the best
# kept, because a smaller buffer loads the gate less and can arrive earlier
# (BUFx10 against BUFx12 in run 20). Sourced after the tree is timed with the
# placement estimate.

namespace eval ::wds_clock_trim {
  variable ports   {dma_valid dma_sot dma_eot dma_last dma_data[*] dma_credit rd_en rd_addr[*] rd_data[*]
    seq_fill_ready[*] seq_release_valid[*] seq_fill_valid[*] seq_release_ready[*]}
  variable sizes   {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  variable corner  slow
}

# Register instances that a port reaches, or that drive it, through
# combinational cells
proc ::wds_clock_trim::registers {bterm} {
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
        if {[string match SDFH* [$master getName]]} { dict set found $inst 1; continue }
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

# Clock gate above a register and the buffer that its output drives first
proc ::wds_clock_trim::gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  set below ""
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return {} }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [list $driver $below] }
    set below $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc ::wds_clock_trim::latency {register} {
  variable corner
  set pin [[sta::find_instance [$register getName]] find_pin CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times core_clk $corner]
}

proc ::wds_clock_trim::mean {registers} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach register $registers { set total [expr {$total + [latency $register]}] }
  return [expr {$total / [llength $registers]}]
}

# Resizing drops the estimate of the buffer's net, which then times as if it
# had no wire, so every trial size is timed with the estimate made again.
proc ::wds_clock_trim::resize {inst size} {
  replace_cell [sta::find_instance [$inst getName]] $size
  estimate_parasitics -placement
}

proc ::wds_clock_trim::run {} {
  variable ports
  variable sizes
  variable corner
  set block [ord::get_db_block]

  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $corners $corner]} { lappend all [dict get $corners $corner] }
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  # Gates above port registers, with every register of their groups
  set gates {}
  foreach port [get_ports $ports] {
    foreach register [registers [$block findBTerm [get_full_name $port]]] {
      lassign [gate_of $register] gate first
      if {$gate ne "" && $first ne ""} { dict set gates $gate $first }
    }
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [gate_of $inst] gate first
    if {$gate ne "" && [dict exists $gates $gate]} { dict lappend groups $gate $inst }
  }

  dict for {gate first} $gates {
    set registers [dict get $groups $gate]
    set before [mean $registers]
    set best [[$first getMaster] getName]
    set best_error [expr {abs($before - $target)}]
    set index [lsearch $sizes $best]
    if {$before < $target && $index >= 0} {
      foreach size [lrange $sizes [expr {$index + 1}] end] {
        resize $first $size
        set error [expr {abs([mean $registers] - $target)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      resize $first $best
    }
    set after [mean $registers]
    puts [format "clock_trim: %s, %d registers, mean %.1f ps to %.1f ps against %.1f ps, %s as %s" [$gate getName] \
      [llength $registers] [expr {$before * 1e12}] [expr {$after * 1e12}] [expr {$target * 1e12}] [$first getName] $best]
  }
}

::wds_clock_trim::run
