# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ==============================================================================

# Sixteen chains: 0 to 14 share the core_clk flops in equal parts along a
# serpentine through the L, 15 holds every cfg_clk flop. SDFH has only QN, so
# each stage inverts. No chain ends on the first stage of a synchronizer,
# whose output must reach only the second stage. Each scan output is gated by
# scan_en, so that it stays low in functional mode as the RTL ties it, and
# reaches its port through a buffer.

set block [ord::get_db_block]
set db    [ord::get_db]
set core_chains 15
set band [expr {20 * 270}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc wds_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Register or port behind a data pin, through buffers and inverters
proc wds_data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set inputs [lsearch -all [lmap pin [$inst getITerms] {$pin isInputSignal}] 1]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [llength $inputs] != 1} { return "" }
  }
  return ""
}

proc wds_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

set domain [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [wds_clock_port [$inst findITerm CLK]]
  if {![dict exists $domain $port]} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
  dict lappend domain $port $inst
}

# First stages of synchronizers: the data comes from the other domain's flop or
# from a reset pin.
set first_stage [dict create]
foreach {clock other} {core_clk cfg_clk cfg_clk core_clk} {
  set foreign [dict create]
  foreach inst [dict get $domain $other] { dict set foreign $inst 1 }
  foreach inst [dict get $domain $clock] {
    set source [wds_data_source [$inst findITerm D]]
    if {[dict exists $foreign $source] || $source in {core_rst_n cfg_rst_n}} { dict set first_stage $inst 1 }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set core_order [wds_serpentine [dict get $domain core_clk] $band]
set total [llength $core_order]
if {$total < $core_chains} { error "scan_stitch: only $total core_clk flops" }
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set last  [expr {(($chain + 1) * $total) / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [wds_serpentine [dict get $domain cfg_clk] $band]

# A chain that would end on a first stage ends one flop earlier instead.
set chains [lmap members $chains {
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [dict exists $first_stage [lindex $members $end]]} { incr end -1 }
  if {$end == 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
  concat [lreplace $members $end $end] [list [lindex $members $end]]
}]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set enable_net    [[$block findBTerm scan_en] getNet]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan_stitch: no scan port for chain $chain" }

  # The input port drives the first SI through a buffer of its own, placed at
  # the port as the flow places its input buffers, so that the wire to the
  # chain is driven by a cell that repair can size.
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set port_box [$in_term getBBox]
  $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The gate sits at the last flop; the output port's buffer takes its output
  # in place of the tie.
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $previous

  # The port is driven by a buffer, as every port is. The flow buffers the
  # ports before this script runs, but skips a port that a tie cell drives, so
  # the buffer is added here, at the port, when the flow left none.
  set out_net [$out_term getNet]
  set driver ""
  foreach other [$out_net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $out_net
    $out_term disconnect
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_box [$out_term getBBox]
    $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
      [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    $out_term connect $port_net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths [llength $members]
}

set core_lengths [lrange $lengths 0 end-1]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.05 * $shortest} { error "scan_stitch: core chains from $shortest to $longest flops" }
puts "scan_stitch: chain lengths $lengths, [dict size $first_stage] synchronizer first stages"
