source flow/load.tcl
load_design $level_dir/5_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock pin hangs on, through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# CHAIN ORDER
# The chains of one clock share its flops, split west to east into equal
# counts, and the chain whose scan_in lies furthest west takes the western
# share. Each share is walked up and down columns from its west end, with an
# even number of columns so that it ends at the south edge beside the
# scan_out pins.
set column_width [expr {round($::env(SCAN_COLUMN_UM) * [$block getDbUnitsPerMicron])}]
set chains {}
foreach clock [lsort -unique [lmap chain $::env(SCAN_CHAINS) {lindex $chain 2}]] {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members {}
  foreach chain $::env(SCAN_CHAINS) {
    if {[lindex $chain 2] eq $clock} {
      lappend members [list [pin_x [lindex $chain 0]] $chain]
    }
  }
  set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
  set by_x [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {list $inst {*}[$inst getLocation]}]]
  set count [llength $by_x]
  set shares [llength $members]
  for {set index 0} {$index < $shares} {incr index} {
    set share [lrange $by_x [expr {$index * $count / $shares}] [expr {($index + 1) * $count / $shares - 1}]]
    set west [lindex $share 0 1]
    set east [lindex $share end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $column_width)))}]
    set step [expr {max(1.0, ($east - $west + 1) / double($columns))}]
    set keyed {}
    foreach entry $share {
      lassign $entry inst x y
      set column [expr {min($columns - 1, int(($x - $west) / $step))}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend chains [lindex $members $index] [lmap entry $keyed {lindex $entry 2}]
  }
}
foreach clock [dict keys $flops] {
  if {$clock ni [lmap chain $::env(SCAN_CHAINS) {lindex $chain 2}]} {
    error "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# The tie and buffer that drive a scan output until it is stitched.
proc remove_constant_driver {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "[$net getName] is driven by [$inst getName], not by a tie"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$input eq "NULL" || [llength [$input getITerms]] > 1} {
      return
    }
    set net $input
  }
}

# A port bit's name as a plain word for the cells and nets added beside it.
# Brackets in a new name are taken for a bus index when parasitics are read.
proc port_word {name} {
  return [regsub -all {\W} $name _]
}

# STITCHING
# SI takes the previous flop's QN, so the data inverts at every stage. A
# buffer beside the first flop takes scan_in, and one beside the last flop
# drives scan_out, so that each scan port meets a buffer alone.
set report [open $level_dir/reports/5_2_scan_chains.txt w]
set order_file [open $level_dir/5_2_scan_chains.txt w]
foreach {chain order} $chains {
  lassign $chain scan_in scan_out clock
  set net [[$block findBTerm $scan_in] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER)] [port_word $scan_in]_buffer]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [port_word $scan_in]_buffered]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $order 0] getLocation]
  $buffer setPlacementStatus PLACED
  set length 0
  set previous [[$block findBTerm $scan_in] getBBox]
  set previous [list [$previous xMin] [$previous yMin]]
  puts $order_file "chain $scan_in $scan_out $clock"
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set here [$inst getLocation]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    puts $order_file [$inst getName]
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  remove_constant_driver $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER)] [port_word $scan_out]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-12s %-12s %-10s %6d flops %8.1f um from %s to %s" $scan_in $scan_out $clock \
    [llength $order] [expr {$length / double([$block getDbUnitsPerMicron])}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $order_file
close $report

global_connect
write_db $level_dir/5_2_scan_stitch.odb
