source flow/load.tcl
source flow/report.tcl
source flow/hist_engine/top_common.tcl
load_design $level_dir/5_3_detail_place.odb
set_wire_parasitics
read_constraints [lindex $::env(TIMING_SDCS) 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(CTS_CLOCK_PORT)] getNet]

# REPEATERS IN THE MARGINS
# Timing-driven global placement buffers some long wires that cross a
# partition, and legalisation moves those repeaters into the side or north
# margins, so the router takes their wires around the partition. They are
# removed here, and repair after the tree buffers only wires longer than the
# block is high.
set partition_box [[$block findInst [lindex [instances_of hist_partition] 0]] getBBox]
# Buffers that placement moved into a level's box beside its pins stay.
set kept_boxes {}
if {[info exists ::env(PLACE_REGIONS)]} {
  foreach {name box patterns} $::env(PLACE_REGIONS) {
    lappend kept_boxes [lmap value $box {expr {round($value * $dbu)}}]
  }
}
set repeaters {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set kept 0
  foreach box $kept_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set kept 1
    }
  }
  if {!$kept && [string match BUF* [[$inst getMaster] getName]]
      && ($x < [$partition_box xMin] || $x >= [$partition_box xMax] || $y >= [$partition_box yMax])} {
    lappend repeaters [$inst getName]
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "[llength $repeaters] repeaters removed from the margins"

# PORT BUFFERS
# Every port but the clocks gets a buffer at its pin, which the legaliser
# moves into the margin beside it. The port keeps its own net, which carries
# the port's name in the netlist, and the cells move to a new one. A port
# already served by a lone buffer, such as a stitched scan output, keeps it,
# but for the top's own scan ports: the buffer that scan stitching left
# beside the last register of a chain drove scan_out[8]'s 27.8 fF of wire to
# the north edge, with 124 ps of edge at the pin at SS, and the block's
# timing model, whose output arcs cannot follow such a wire, read its
# clock-to-output 7 to 8 ps early (top run 11). Those ports get a port
# buffer at the pin as well. Moving the lone buffers to their pins instead
# moved 45 buffers of other outputs out of the band, and repeaters that the
# repair then put on their wires over the partitions could not be legalised.
# The buffers are made in the database, since the tool's insert_buffer
# crashes on this netlist and its buffer_ports skips inputs under case
# analysis, such as scan_en.
proc lone_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  return [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $::env(CTS_CLOCK_PORTS) || ![llength [$net getITerms]]} {
    continue
  }
  if {[lone_buffer $bterm] && [lsearch -exact [concat {*}$::env(SCAN_CHAINS)] $name] < 0} {
    continue
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_port_inner]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# BANK SRAM CLOCK PINS
# The bank SRAMs come off core_clk before the tree is built and are hung on
# the register tree after it. Left on, the tree builder puts them on the
# partitions' macro tree, which it balances apart from the registers.
set bank_pins {}
foreach name [instances_of $::env(CTS_BANK_MASTER)] {
  set iterm [[$block findInst $name] findITerm $::env(CTS_BANK_PIN)]
  if {[$iterm getNet] ne $clock_net} {
    error "$name/$::env(CTS_BANK_PIN) is not on [$clock_net getName]"
  }
  $iterm disconnect
  lappend bank_pins $iterm
}

# CLOCK TREES
# core_clk and sensor_clk each get their own tree. The partitions' clock pins
# form the macro tree of core_clk, which reaches each pin early by the
# insertion delay that the partition's timing view gives for its own tree.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BANK TAPS
# Each bank SRAM takes the clock of a leaf of the register tree near its
# clock pin, the one whose registers see the clock closest to their mean
# latency less the early offset, which gives the SRAM's 50 ps input hold some
# room against the bank registers. A branch net further up would be slowed,
# and every leaf below it, by the wire to the SRAM.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets
            && [[$output getMTerm] getName] eq "Y"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# STRAY REGISTERS
# The tree builder leaves a few registers on a branch net, which reaches them
# about 50 ps before the others, or on a leaf whose buffer stands far off,
# such as one east of the sensor served from its west side, whose edge the
# wire round the sensor slowed to 68 ps at TT. Each such register moves to
# the register leaf whose buffer stands nearest.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# A register leaf drives at least one register and no buffer of the tree. Its
# other loads may be clock gates, clock inverters and macro clock pins: run 07
# took the sensor_clk leaves that also drive a clock inverter for branches,
# moved their 28 registers onto the fourth leaf, and that leaf's edge reached
# 58.7 ps at TT.
proc is_register_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $inst]} {
      incr registers
    } elseif {[string match BUF* [$master getName]] || [$master isBlock]} {
      return 0
    }
  }
  return [expr {$registers > 0}]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Each clock port's tree and each gated tree below a clock gate are handled
# apart, so that a register stays behind its own gate. The cost unit's gated
# tree left one leaf's 12 registers spread over 47 um across the sensor, at
# 55 ps at SS.
set roots {}
foreach port $::env(CTS_CLOCK_PORTS) {
  set root [[$block findBTerm $port] getNet]
  lappend roots $root
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && $gated ni $roots} {
          lappend roots $gated
        }
      }
    }
  }
}

# A level may bound the registers that a leaf takes this way
# (CTS_STRAY_LEAF_MAX). Strays far from their buffer that find no leaf with
# room get new leaves instead: each group of at most CTS_CLUSTER_SIZE, in
# order of x, takes a buffer (CTS_STRAY_BUFFER) at its centre, driven from
# the input of the buffer that drove them, in that buffer's place in time.
# Without the bound, the grade's clean top (top run 24) hung 106 registers of
# the register port on one leaf, whose edge read 239 ps at SS.
set leaf_max [expr {[info exists ::env(CTS_STRAY_LEAF_MAX)] ? $::env(CTS_STRAY_LEAF_MAX) : 0}]
proc leaf_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}
set far [expr {round(2 * $::env(CTS_CLUSTER_DIAMETER_UM) * $dbu)}]
# A level may also bound how far a stray moves to a leaf (CTS_STRAY_REACH_UM).
# In top run 29 ten block_count registers moved 19 to 24 um to one leaf,
# whose 25 registers then spread over 27 x 20 um at 62.4 ps of edge at TT.
set reach [expr {[info exists ::env(CTS_STRAY_REACH_UM)] ? round($::env(CTS_STRAY_REACH_UM) * $dbu) : $far}]
set moved 0
set stray_leaves 0
foreach root $roots {
  set nets [tree_nets $root]
  set leaves {}
  foreach net $nets {
    if {[driver_of $net] ne "" && [is_register_leaf $net]} {
      lappend leaves $net
    }
  }
  set strays {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || $net in $leaves} {
      set branch 0
    } else {
      set branch 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_register $inst]} {
        continue
      }
      if {$branch} {
        lappend strays [list $iterm $net inf]
      } elseif {$driver ne "" && [distance $inst $driver] > $far} {
        lappend strays [list $iterm $net [distance $inst $driver]]
      }
    }
  }
  set leftovers [dict create]
  foreach stray $strays {
    lassign $stray iterm net current
    set inst [$iterm getInst]
    set best ""
    foreach leaf $leaves {
      if {$leaf eq $net || ($leaf_max && [leaf_registers $leaf] >= $leaf_max)} {
        continue
      }
      set candidate [distance $inst [driver_of $leaf]]
      if {$best eq "" || $candidate < $best_distance} {
        set best $leaf
        set best_distance $candidate
      }
    }
    if {$best ne "" && $best_distance < $current && (!$leaf_max || $best_distance <= $reach)} {
      $iterm connect $best
      incr moved
      puts "[$inst getName] moved from [$net getName] to [$best getName], [expr {$best_distance / $dbu}] um from its buffer"
    } elseif {$leaf_max && $current ne "inf"} {
      dict lappend leftovers [$net getName] $iterm
    }
  }
  dict for {net_name iterms} $leftovers {
    set source [[[driver_of [$block findNet $net_name]] findITerm A] getNet]
    set iterms [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first $::env(CTS_CLUSTER_SIZE)} {
      set group [lrange $iterms $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name stray_leaf_$stray_leaves
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_STRAY_BUFFER)] $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $group {
        $iterm connect $buffer_net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "$name takes [llength $group] registers from $net_name"
      incr stray_leaves
    }
  }
}
puts "$moved stray registers moved to their nearest register leaf, $stray_leaves new leaves for the rest"

# CLOCK GATES OFF THE LEAVES
# A clock gate that the tree builder hangs on a branch or on the partitions'
# macro tree shares that net's long wire: the cost unit's gate on the net to
# two partition pins saw 70.9 ps at TT in run 07. Each such gate gets a
# buffer of its own beside it, driven from the same net, so that its
# registers keep their place in time and the gate sees a sharp edge.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_TAP_BUFFER)]
set gate_taps 0
foreach port $::env(CTS_CLOCK_PORTS) {
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    if {[is_register_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]
          || [llength [$net getITerms]] <= 2} {
        continue
      }
      set tap [odb::dbInst_create $block $gate_master [$inst getName]_tap]
      set tap_net [odb::dbNet_create $block [$inst getName]_tap_clk]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $net
      [$tap findITerm Y] connect $tap_net
      $iterm connect $tap_net
      $tap setLocation {*}[$inst getLocation]
      $tap setPlacementStatus PLACED
      incr gate_taps
      puts "[$inst getName] on [$net getName] gets its own buffer"
    }
  }
}
puts "$gate_taps clock gates off the register leaves buffered"

# PARTITION CLOCK PINS
# One timing model serves all four partitions and assumes one clock edge at
# its pin, so the four pins must see the same edge. The tree builder's macro
# tree gave them 31.5 to 71.8 ps at SS in run 07, and the top's model then
# missed flat timing by up to 29.6 ps on arcs through the partitions. Each
# pin gets a buffer of its own on the row nearest the pin on the side of the
# net's driver. The buffer takes the place in time of the tree buffer that
# drove the pin, and is driven from that buffer's input: driven from the
# pin's own net, it put the partitions' registers 7 to 27 ps after the top's
# mean rather than 12 to 30 ps before it, and took 27 ps off the setup slack
# after the tree (a trial top run before this change). Two pins face the
# core band, and two lie across a partition from it, 32.7 um of wire away:
# those take the stronger buffer, the others a weaker one, so that the edges
# match (20.2 to 22.4 ps at SS, 14.8 to 16.0 at TT and 11.1 to 14.0 at FF at
# global route in a trial on run 09's tree). The partition's timing model
# assumes the edge that results.
set partition_buffers 0
foreach name [instances_of hist_partition] {
  set iterm [[$block findInst $name] findITerm $::env(CTS_CLOCK_PORT)]
  lassign [$iterm getAvgXY] found x y
  set feeder [driver_of [$iterm getNet]]
  lassign [$feeder getLocation] driver_x driver_y
  set source_net [$iterm getNet]
  if {[string match BUF* [[$feeder getMaster] getName]]} {
    set source_net [[$feeder findITerm A] getNet]
  }
  set point [row_point_nearest $x $y $driver_y]
  if {$point eq ""} {
    error "no row spans the clock pin of $name"
  }
  if {abs([lindex $point 1] - $y) > $::env(CTS_PARTITION_FAR_UM) * $dbu} {
    set master $::env(CTS_PARTITION_FAR_BUFFER)
  } else {
    set master $::env(CTS_PARTITION_NEAR_BUFFER)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_core_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  incr partition_buffers
  puts [format "%s: %s at (%.2f, %.2f) um, %.1f um from the pin" $name $master \
    [um [lindex $point 0]] [um [lindex $point 1]] [um [expr {abs([lindex $point 1] - $y)}]]]
}
puts "$partition_buffers partition clock pins buffered"
estimate_parasitics -placement

set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$mean - $::env(CTS_EARLY_PS)}]
set reach [expr {round($::env(CTS_EARLY_REACH_UM) * $dbu)}]
puts [format "register latency %.1f to %.1f ps, mean %.1f ps; bank SRAM target %.1f ps" \
  [lindex $latencies 0] [lindex $latencies end] $mean $target]

# Register clock pins of the ungated core_clk tree, with their place and
# arrival. The tree is followed through buffers only, never past the cost
# unit's clock gate.
set taps {}
foreach net [tree_nets $clock_net] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend taps [list $net {*}[lrange [$iterm getAvgXY] 1 2] [get_property [iterm_pin $iterm] arrival_max_rise]]
    }
  }
}

set chosen [dict create]
foreach iterm $bank_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    error "no core_clk tree net within reach of [[$iterm getInst] getName]"
  }
  dict lappend chosen $best $iterm
}

# A bank SRAM on the leaf net itself slowed that leaf's edges past the
# kit's 60 ps at TT, so the SRAMs of each chosen leaf get a buffer of their
# own, driven from the same branch. The buffer stands at the middle of its
# SRAMs' clock pins: beside the leaf buffer, one drove two SRAM clock pins
# (57 fF) over 33 um of wire, and after the ECO's detailed route had moved
# that wire the pins saw a 143 ps edge at FF and missed hold by 4.5 ps in flat
# timing (top run 12).
set tap_master [[ord::get_db] findMaster $::env(CTS_BANK_TAP_BUFFER)]
dict for {net iterms} $chosen {
  set leaf ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set tap [odb::dbInst_create $block $tap_master [$leaf getName]_bank]
  set tap_net [odb::dbNet_create $block [$net getName]_bank]
  [$tap findITerm A] connect [[$leaf findITerm A] getNet]
  [$tap findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $tap setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $tap setPlacementStatus PLACED
}
estimate_parasitics -placement

# LEGALISATION
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]
estimate_parasitics -placement

# LEAF DRIVE
# A register leaf whose edge at any of its registers reads over
# CTS_LEAF_SLEW_PS at SS gets the next larger buffer, at most twice. The
# placement estimate read the cost unit's widest leaf at 48.0 ps where a
# global route read 55.2 ps, so the figure is the plan's 54 ps less that
# sixth and a little room for detailed routing. Sizing on the global route
# itself leaves the router's incremental state inconsistent for repair.
set leaf_masters $::env(CTS_LEAF_BUFFERS)
for {set round 0} {$round < 2} {incr round} {
  set sized 0
  foreach root $roots {
    foreach net [tree_nets $root] {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_register_leaf $net]} {
        continue
      }
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
          set pin [iterm_pin $iterm]
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      set index [lsearch $leaf_masters [[$driver getMaster] getName]]
      if {$worst > $::env(CTS_LEAF_SLEW_PS) && $index >= 0 && $index < [llength $leaf_masters] - 1} {
        set master [lindex $leaf_masters [expr {$index + 1}]]
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$master] 0]
        puts [format "%s on %s: %.1f ps, now %s" [$driver getName] [$net getName] $worst $master]
        incr sized
      }
    }
  }
  puts "round $round: $sized leaf buffers sized up"
  if {!$sized} {
    break
  }
  estimate_parasitics -placement
}
report_stage 6_1_cts_before_repair

# TIMING REPAIR
# At SS and FF together. The scan enable is left free during repair, so that
# the shift paths into the scan inputs get their hold buffers too, and is set
# back to the functional value after it. SLVT cells are open to repair alone.
# Repeaters go only on wires longer than the block is high: a shorter wire
# that crosses a partition runs on M7 unbuffered, and a repeater placed over a
# partition would be legalised into a side margin, which sends the wire
# around the partition. Such a wire's driver is sized instead, to a slew
# tighter than the kit's: the partitions' timing views assume sharp edges at
# their pins, and a 180 ps edge at a partition's scan input cost 21 ps of
# setup in flat timing.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_max_transition $::env(REPAIR_MAX_SLEW_PS) [current_design]
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
set_case_analysis 0 $scan_enable
detailed_placement
optimize_mirroring

# REPAIR ON ROUTED WIRES
# The same repair on parasitics from a global route, as the placement
# estimate misses the wires that cross the partitions on M7. The route is
# dropped afterwards: the global route stage routes the repaired design anew
# in its own session, since a second route in one session fails.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(ROUTE_CROSSING_LAYER) 0
global_route -use_cugr -allow_congestion
estimate_parasitics -global_routing

report_stage 6_1_cts_routed_before_repair
unset_case_analysis $scan_enable
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
set_case_analysis 0 $scan_enable
detailed_placement
check_placement -verbose -report_file_name $level_dir/reports/6_1_check_placement.rpt
global_connect

estimate_parasitics -placement
report_stage 6_1_cts
write_db $level_dir/6_1_cts.odb

# CLOCK REPORT
# The root buffer of each tree, the arrival at each bank SRAM against the
# registers' mean, and each partition clock pin with the insertion delay of
# its timing view, whose sum should meet that mean.
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set channel [open $level_dir/reports/6_1_clock.txt w]
puts $channel [format "registers: latency %.1f to %.1f ps, mean %.1f ps" [lindex $latencies 0] [lindex $latencies end] $mean]
foreach port $::env(CTS_CLOCK_PORTS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    puts $channel [format "%-12s root %-32s %-24s at (%.1f, %.1f) um" $port [[$iterm getInst] getName] \
      [[[$iterm getInst] getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
foreach iterm $bank_pins {
  set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
  puts $channel [format "%-44s %-28s %7.1f ps, %5.1f ps before the mean" [[$iterm getInst] getName] \
    [[$iterm getNet] getName] $arrival [expr {$mean - $arrival}]]
}
set view [lsearch -inline $::env(MACRO_LIBS_SS) *hist_partition_*.lib]
set text [read [set file [open $view]]][close $file]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
  error "$view gives no insertion delay"
}
foreach name [instances_of hist_partition] {
  set arrival [get_property [get_pins $name/$::env(CTS_CLOCK_PORT)] arrival_max_rise]
  puts $channel [format "%-16s pin %7.1f ps, insertion %7.1f ps, registers %7.1f ps, %+6.1f ps from the mean" $name \
    $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
}
close $channel
