source flow/load.tcl
source flow/report.tcl
load_design $::env(ECO_START)
set_wire_parasitics
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NET SNAPSHOT
# Each signal net's pins, so that the nets whose pins change are the only
# ones routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register names as the database holds them, with escaped brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# PATCH NETLIST
# The patch's logic as mapped by eco/map_logic.tcl, one cell a line.
set cells {}
set file [open $::env(ECO_LOGIC_BLIF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\.subckt (\S+) (.*)$} $line -> master pins]} {
    lappend cells [list $master [lmap pair $pins {split $pair =}]]
  } elseif {[regexp {^\.cname (\S+)$} $line -> name]} {
    lset cells end [linsert [lindex $cells end] 0 $name]
  } elseif {[regexp {^\.(names|latch|gate)} $line]} {
    error "unexpected line in the patch netlist: $line"
  }
}
close $file
puts "ECO: [llength $cells] cells in the patch netlist"

# BOUNDARY
# Each input of the patch's logic is a register output of release 1.0, taken
# at QN as the SDFH scan flops give it, found by the register's name.
set boundary [dict create]
for {set bit 0} {$bit < 42} {incr bit} {
  dict set boundary "count_n\[$bit\]" [pin_net [db_name "u_cost_unit.count_q\[$bit\]_reg"] QN]
}
dict set boundary valid_first_n [pin_net [db_name "u_cost_unit.valid_q\[0\]_reg"] QN]
dict set boundary last_first_n [pin_net [db_name "u_cost_unit.last_q\[0\]_reg"] QN]
dict set boundary valid_last_n [pin_net [db_name "u_cost_unit.valid_q\[7\]_reg"] QN]
dict set boundary last_last_n [pin_net [db_name "u_cost_unit.last_q\[7\]_reg"] QN]
dict set boundary busy_n [pin_net cost_busy_reg QN]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set boundary "bank_request_n\[$bit\]" [pin_net [db_name "bank_cost\[$bit\]_reg"] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set boundary "address_n\[$bit\]" [pin_net [db_name "u_register_file.address_q\[$bit\]_reg"] QN]
}
dict set boundary request_n [pin_net u_register_file.request_q_reg QN]
dict set boundary ack_n [pin_net u_register_file.ack_q_reg QN]
dict set boundary ack_delay_n [pin_net u_register_file.ack_delay_q_reg QN]
dict set boundary write_n [pin_net u_register_file.write_q_reg QN]

# The read data registers' next state in release 1.0 enters the patch, and
# the patch's output takes its place at D.
set read_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  set flop [find_inst [db_name "u_register_file.read_data_q\[$bit\]_reg"]]
  set d_pin [$flop findITerm D]
  dict set boundary "read_value_in\[$bit\]" [$d_pin getNet]
  $d_pin disconnect
  set net [odb::dbNet_create $block eco_symbols_read_value_$bit]
  $d_pin connect $net
  dict set boundary "read_value_out\[$bit\]" $net
  lappend read_flops $flop
}

# Core reset, from the net of its buffer tree nearest to the read data
# registers. The tree is followed from the synchroniser's QN through buffers
# and inverters, and only nets at reset_n's polarity qualify.
set read_center {0 0}
foreach flop $read_flops {
  set read_center [lmap a $read_center b [center $flop] {expr {$a + $b / [llength $read_flops]}}]
}
set reset_nets {}
set todo [list [list [pin_net core_reset_n_reg QN] 0]]
while {[llength $todo]} {
  set todo [lassign $todo entry]
  lassign $entry net polarity
  if {$polarity} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend todo [list $next [expr {[string match INV* $master] ? !$polarity : $polarity}]]
      }
    }
  }
}
set reset_net ""
set best 0
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gap [distance [center [$iterm getInst]] $read_center]
      if {$reset_net eq "" || $gap < $best} {
        set reset_net $net
        set best $gap
      }
    }
  }
}
dict set boundary reset_n $reset_net
puts "ECO: core reset from [$reset_net getName], [format %.1f [expr {double($best) / $dbu}]] um from the read data registers"

# CELLS
# Patch flops become SDFH scan flops under the register names of the patched
# RTL's synthesis; the other cells and nets are named eco_symbols_*.
set flop_names {
  nonzero_count_q u_cost_unit.nonzero_count_q
  symbols_q symbols
}
set scan_master [$db findMaster $::env(ECO_SCAN_FLOP)]
set new_insts {}
set new_flops {}
set nets [dict create]
set index 0
foreach cell $cells {
  lassign $cell name master pins
  if {[string match DFFHQN* $master]} {
    set name [db_name [string map $flop_names $name]]
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_symbols_$index]
    incr index
  }
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend new_insts $inst
  foreach pair $pins {
    lassign $pair pin signal
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $boundary $signal]} {
      set net [dict get $boundary $signal]
    } elseif {[dict exists $nets $signal]} {
      set net [dict get $nets $signal]
    } else {
      set net [odb::dbNet_create $block eco_symbols_net_[dict size $nets]]
      dict set nets $signal $net
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "ECO: [llength $new_insts] cells, [llength $new_flops] of them flops, [dict size $nets] new nets"
global_connect

# PLACEMENT
# Each new cell starts at the mean of the pins that it joins, new cells'
# places being refined over a few rounds, and is then legalised into free
# sites with every release 1.0 cell locked.
proc joined_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend points [center [$other getInst]]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points [joined_points $inst]
    if {![llength $points]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise

# CLOCK
# Each new flop joins the leaf of the cost unit's gated clock whose driver is
# nearest, taking at most ECO_LEAF_ADDED flops on any one leaf.
set gate_net [pin_net u_cost_unit.u_clock_gate.u_cell GCLK]
set leaves {}
set todo [list $gate_net]
while {[llength $todo]} {
  set todo [lassign $todo net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      } else {
        incr sinks
      }
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
}
set leaf_added [dict create]
foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    if {[dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= $::env(ECO_LEAF_ADDED)} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [center [$iterm getInst]] [center $flop]]
        if {$best eq "" || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_added [$best getName]
  puts [format "ECO: %s on %s, driver %.1f um away" [$flop getName] [$best getName] [expr {double($best_gap) / $dbu}]]
}

# SCAN
# The new flops join the two core chains, nine each: the western half of them
# the chain whose flops lie further west. Each group goes in as a run between
# the two neighbours in its chain that add the least wire, ordered by the
# nearest next flop. SE comes from the nearest scan flop of release 1.0.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set chains {}
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    lappend chains [list $line {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}

set core_chains {}
foreach chain $chains {
  if {[lindex [lindex $chain 0] 3] eq "core_clk"} {
    set x 0
    foreach name [lindex $chain 1] {
      incr x [lindex [center [find_inst $name]] 0]
    }
    lappend core_chains [list [expr {$x / [llength [lindex $chain 1]]}] [lindex [lindex $chain 0] 1]]
  }
}
if {[llength $core_chains] != 2} {
  error "expected two core chains, found [llength $core_chains]"
}
set core_chains [lmap entry [lsort -integer -index 0 $core_chains] {lindex $entry 1}]
set by_x [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $new_flops]
set half [expr {[llength $by_x] / 2}]
set groups [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

foreach flop $new_flops {
  set source ""
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
      set gap [distance [center $inst] [center $flop]]
      if {$source eq "" || $gap < $source_gap} {
        set source $inst
        set source_gap $gap
      }
    }
  }
  [$flop findITerm SE] connect [[$source findITerm SE] getNet]
}

foreach flop $new_flops {
  if {[[$flop findITerm QN] getNet] eq "NULL"} {
    error "[$flop getName] drives nothing"
  }
}
set chain_lines_new {}
set successors {}
foreach chain $chains {
  set header [lindex $chain 0]
  set names [lindex $chain 1]
  set group_index [lsearch -exact $core_chains [lindex $header 1]]
  if {$group_index < 0} {
    lappend chain_lines_new $header {*}$names
    continue
  }
  set group [lindex $groups $group_index]

  # Link i runs from flop i-1 (or the chain's start) to flop i. The group
  # goes in at the link that adds the least wire.
  set best_link ""
  for {set link 1} {$link < [llength $names]} {incr link} {
    set from [center [find_inst [lindex $names [expr {$link - 1}]]]]
    set to [center [find_inst [lindex $names $link]]]
    set near_from [lindex [lsort -command [list apply {{p a b} {expr {[distance [center $a] $p] - [distance [center $b] $p]}}} $from] $group] 0]
    set near_to [lindex [lsort -command [list apply {{p a b} {expr {[distance [center $a] $p] - [distance [center $b] $p]}}} $to] $group] 0]
    set cost [expr {[distance $from [center $near_from]] + [distance $to [center $near_to]] - [distance $from $to]}]
    if {$best_link eq "" || $cost < $best_cost} {
      set best_link $link
      set best_cost $cost
    }
  }

  # Order within the group: nearest neighbour from the link's start.
  set point [center [find_inst [lindex $names [expr {$best_link - 1}]]]]
  set left $group
  set ordered {}
  while {[llength $left]} {
    set next [lindex [lsort -command [list apply {{p a b} {expr {[distance [center $a] $p] - [distance [center $b] $p]}}} $point] $left] 0]
    lappend ordered $next
    set left [lsearch -all -inline -not -exact $left $next]
    set point [center $next]
  }

  # The link's SI moves to the group's last QN, and the group's first SI
  # takes the net that the link's SI was on.
  set successor [find_inst [lindex $names $best_link]]
  set successor_si [$successor findITerm SI]
  set link_net [$successor_si getNet]
  $successor_si disconnect
  [[lindex $ordered 0] findITerm SI] connect $link_net
  foreach flop [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  }
  $successor_si connect [[[lindex $ordered end] findITerm QN] getNet]
  lappend successors $successor

  set inserted [lmap inst $ordered {$inst getName}]
  lappend chain_lines_new $header {*}[lrange $names 0 [expr {$best_link - 1}]] {*}$inserted {*}[lrange $names $best_link end]
  puts [format "ECO: %s takes %d flops between %s and %s (%.1f um more wire), %d flops" [lindex $header 1] [llength $ordered] \
    [lindex $names [expr {$best_link - 1}]] [lindex $names $best_link] [expr {double($best_cost) / $dbu}] [expr {[llength $names] + [llength $ordered]}]]
}
set chain_file [open $::env(LEVEL_DIR)/5_2_scan_chains.txt w]
puts $chain_file [join $chain_lines_new \n]
close $chain_file

# TIMING OF THE NEW PATHS
# With placement parasitics, every endpoint that the patch drives or feeds.
# An endpoint short of the hold margin gets one buffer beside it, and the
# new cells are legalised again.
estimate_parasitics -placement
set endpoints {}
foreach inst [concat $new_flops $read_flops $successors] {
  foreach pin {D SI} {
    set found [get_pins -quiet [$inst getName]/$pin]
    if {![llength $found]} {
      error "no timing pin [$inst getName]/$pin"
    }
    lappend endpoints $found
  }
}
set added 0
foreach pin $endpoints {
  set path [find_timing_paths -path_delay min -to $pin]
  if {![llength $path]} {
    error "no hold path to [get_full_name $pin]"
  }
  set slack [expr {[[lindex $path 0] slack] * 1e12}]
  if {$slack < $::env(REPAIR_HOLD_MARGIN_PS)} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_symbols_hold_$added -net_name eco_symbols_hold_net_$added
    puts [format "ECO: %s at %.1f ps of hold slack gets eco_symbols_hold_%d" [get_full_name $pin] $slack $added]
    incr added
  }
}
puts "ECO: $added hold buffers"
if {$added} {
  legalise
  estimate_parasitics -placement
}
proc worst_slack {pin delay} {
  set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
  if {$path eq ""} {
    return "unconstrained"
  }
  return [format "%.1f ps" [expr {[$path slack] * 1e12}]]
}

foreach pin $endpoints {
  set setup [worst_slack $pin max]
  set hold [worst_slack $pin min]
  puts [format "ECO: %-44s setup %s, hold %s" [get_full_name $pin] $setup $hold]
}

# Every input of a new cell must have a driver before routing.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        incr driven [$other isOutputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr driven [expr {[$bterm getIoType] eq "INPUT"}]
      }
    }
    if {$driven != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has $driven drivers"
    }
  }
}

# REROUTE
# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}
puts "ECO: [llength $changed] nets to route: [join [lsort $changed] { }]"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/eco_congestion.rpt

proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $file
  return $nets
}

set_thread_count $::env(ROUTE_THREADS)
set drc_report $::env(LEVEL_DIR)/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
for {set round 1} {$round <= 2} {incr round} {
  set stuck [violation_nets $drc_report]
  if {![llength $stuck]} {
    break
  }
  puts "ECO: round $round routes again the nets of the violations left: $stuck"
  foreach name $stuck {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $::env(LEVEL_DIR)/reports/eco_antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(LEVEL_DIR)/reports/eco_check_placement.rpt

# FINAL DATABASE
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(LEVEL_DIR)/6_final.odb
write_def $::env(LEVEL_DIR)/6_final.def
write_verilog -remove_cells $physical $::env(LEVEL_DIR)/6_final.v
