source flow/load.tcl
source flow/report.tcl
load_design $level_dir/5_3_detail_place.odb
set_wire_parasitics
read_constraints [lindex $::env(TIMING_SDCS) 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(CTS_CLOCK_PORT)] getNet]

# SRAM CLOCK PINS
# The SRAMs' clock pins come off the clock net before the tree is built and
# are hung on an earlier branch after it. Left on, the tree builder puts them
# on a macro tree of their own, balanced apart from the registers.
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACRO_NAMES)} {
    foreach name $::env(CTS_EARLY_PINS) {
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] ne $clock_net} {
        error "[$inst getName]/$name is not on [$clock_net getName]"
      }
      $iterm disconnect
      lappend early_pins $iterm
    }
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY TAP
# The SRAM clock pins hang on a branch of their own. Each SRAM has a strong
# buffer beside its clock pins, since its two pins load 50 fF, and each half
# of the partition has a branch buffer amid its SRAMs that drives those
# buffers. Each branch joins the tree at the ungated net that brings its
# SRAMs closest to the target, the registers' mean latency less the early
# offset. The nets within reach are tried in turn and the arrivals measured,
# because the tree's levels lie about 50 ps apart. The branch loads the tree
# with one buffer input per half, so the registers' own latency barely moves.
proc tree_nets {root} {
  set buffers [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffers} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The centre of the nearest M5 supply pair that crosses the row at y and ends
# west of x. An SRAM's clock buffer draws the most current of any cell in its
# row, and on the rail alone, 2 to 5 um from a pair, it set the partition's
# worst drop.
proc strap_west_of {x y} {
  set best ""
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire yMin] > $y || [$wire yMax] < $y || [$wire xMax] > $x} {
          continue
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$best eq "" || $centre > [lindex $best 0]} {
          set best [list $centre $net_name]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no M5 supply strap west of x $x at y $y"
  }
  return [lindex $best 0]
}

set latencies [register_latencies]
set target [expr {[mean_of $latencies] - $::env(CTS_EARLY_PS)}]
set reach [expr {round($::env(CTS_EARLY_REACH_UM) * $dbu)}]

# Where the tree's buffers take the clock, ahead of the merge chain's clock
# gate, which stops its nets outside a merge.
set taps {}
foreach net [tree_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]} {
      lappend taps [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}

# One buffer per SRAM, west of its keep-out, and the SRAMs split into halves
# at the clock port.
set sram_pins [dict create]
foreach iterm $early_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set port_box [[lindex [[$block findBTerm $::env(CTS_CLOCK_PORT)] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set halves [dict create west {} east {}]
set sram_buffers {}
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set master [[ord::get_db] findMaster $::env(CTS_EARLY_BUFFER)]
  set buffer_x [expr {$x - [$master getWidth] - $::env(FLOORPLAN_HALO_WEST_UM) * $dbu}]
  if {[info exists ::env(CTS_EARLY_BUFFER_ON_STRAP)] && $::env(CTS_EARLY_BUFFER_ON_STRAP)} {
    set buffer_x [expr {[strap_west_of [expr {$buffer_x + [$master getWidth]}] $y] - [$master getWidth] / 2}]
  }
  set buffer [add_buffer $::env(CTS_EARLY_BUFFER) clkbuf_sram_[llength $sram_buffers] $buffer_x $y]
  foreach iterm $iterms {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  lappend sram_buffers $buffer
  dict lappend halves [expr {$x < $port_x ? "west" : "east"}] $buffer
}

dict for {half buffers} $halves {
  set locations [lmap buffer $buffers {$buffer getLocation}]
  set x [mean_of [lmap location $locations {lindex $location 0}]]
  set y [mean_of [lmap location $locations {lindex $location 1}]]
  set branch [add_buffer $::env(CTS_EARLY_BRANCH_BUFFER) clkbuf_sram_$half $x $y]
  foreach buffer $buffers {
    [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
  }

  set candidates {}
  foreach tap $taps {
    lassign $tap source tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach && $source ni $candidates} {
      lappend candidates $source
    }
  }
  if {![llength $candidates]} {
    error "no clock tree net within reach of the $half SRAM branch"
  }
  set best ""
  set best_error inf
  foreach source $candidates {
    [$branch findITerm A] connect $source
    estimate_parasitics -placement
    set times {}
    foreach buffer $buffers {
      lappend times [arrival [$buffer findITerm Y]]
    }
    set error [expr {abs([mean_of $times] - $target)}]
    if {$error < $best_error} {
      set best $source
      set best_error $error
    }
  }
  [$branch findITerm A] connect $best
}
estimate_parasitics -placement
set mean [mean_of [register_latencies]]

set channel [open $level_dir/reports/6_1_sram_clock.txt w]
puts $channel [format "registers %.1f ps mean latency at SS, SRAMs %.1f ps early wanted" $mean $::env(CTS_EARLY_PS)]
dict for {sram iterms} $sram_pins {
  foreach iterm $iterms {
    set time [arrival $iterm]
    puts $channel [format "%-40s %-5s %6.1f ps, %5.1f ps early" [$sram getName] \
      [[$iterm getMTerm] getName] $time [expr {$mean - $time}]]
  }
}
dict for {half buffers} $halves {
  set branch [$block findInst clkbuf_sram_$half]
  puts $channel "$half branch [$branch getName] from [[[$branch findITerm A] getNet] getName]"
}
close $channel

# LEGALISATION
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]
estimate_parasitics -placement
report_stage 6_1_cts_before_repair

# TIMING REPAIR
# Setup at SS, then hold at FF. SLVT cells are open to repair alone, which
# swaps them in on failing paths.
repair_design {*}[repair_design_margin]
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $level_dir/reports/6_1_check_placement.rpt
global_connect

estimate_parasitics -placement
report_stage 6_1_cts
write_db $level_dir/6_1_cts.odb
