# ==============================================================================
# scan_swap.tcl  DFFHQN flops replaced by SDFH scan flops
# ==============================================================================

# scan_replace fails on ASAP7, so each DFFHQNxN becomes the SDFHxN of the same
# Vt by hand. Both store D and drive QN = !D, so D, CLK and QN keep their nets.
# SE goes to scan_en. SI is tied to scan_en as well until the chains are
# stitched after global placement; with scan_en low it selects nothing.

# The swap runs on the synthesized database in a session of its own, before
# the floorplan: a replaced instance would drop out of every timing exception
# that names it in a session that has read the constraints.
set database $::env(WDS_SCAN_DB)
read_db $database
set block [ord::get_db_block]
set db    [ord::get_db]

set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
if {![llength [lsearch -all $masters DFFHQN*]] && [llength [lsearch -all $masters SDFH*]]} {
  puts "scan_swap: $database holds scan flops already"
  exit 0
}

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} { error "scan_swap: the design has no scan_en port" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

set swapped 0
set area_before 0.0
set area_after  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFH${size}_ASAP7_75t_$vt for [$inst getName]" }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "scan_swap: $name/$pin is unconnected" }
    dict set nets $pin $net
  }
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] * 1e-6}]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $enable_net
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight] * 1e-6}]
  incr swapped
}

if {$swapped == 0} { error "scan_swap: no DFFHQN flop found" }
set leftover [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
if {$leftover} { error "scan_swap: $leftover flops or latches without a scan twin remain" }
write_db $database
puts [format "scan_swap: %d flops, %.1f um2 before, %.1f um2 after" $swapped $area_before $area_after]
