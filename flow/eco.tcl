source flow/load.tcl
source flow/report.tcl
load_design $level_dir/6_4_fill.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted from the filled layout in a session of its own.
foreach corner [sta::scenes] {
  read_spef -corner $corner $level_dir/6_4_fill.spef
}
report_stage 6_5_eco_before

# NET SNAPSHOT
# Each signal net's pins and where they stand, so that the nets that the
# repair touches can be found and routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
global_route -start_incremental
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew, capacitance and fanout, then setup at SS by cell sizes and threshold
# voltages alone. With extracted parasitics read, a net that the repair
# splits loses them and reads as having no wire, so buffering would be judged
# on a false figure. A level may cap the wire length at which repeaters go
# in (REPAIR_MAX_WIRE_UM).
set max_wire {}
if {[info exists ::env(REPAIR_MAX_WIRE_UM)]} {
  set max_wire [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)]
}

# A level may tighten the slew limit for this repair (ECO_MAX_SLEW_PS). A
# net driven by a macro's output, whose driver cannot be sized, then gets a
# buffer for all its loads on the row nearest the macro's pin on the side of
# its loads, where its wire leaves the macro.
if {[info exists ::env(ECO_MAX_SLEW_PS)]} {
  set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
  set slew_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads {}
      set worst 0
      set load_y 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          lappend loads $pin
          set load_y [expr {$load_y + [lindex [$load getAvgXY] 2]}]
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      if {$worst <= $::env(ECO_MAX_SLEW_PS) || ![llength $loads] || [llength [$net getBTerms]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set point [row_point_nearest $x $y [expr {$load_y / [llength $loads]}]]
      if {$point eq ""} {
        error "no row spans the pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads \
        -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
        -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
      puts [format "ECO: %s at %.1f ps gets eco_slew_%d" [$net getName] $worst $slew_buffers]
      incr slew_buffers
    }
  }
  puts "ECO: $slew_buffers slew buffers on macro outputs"
}
repair_design {*}$max_wire {*}[repair_design_margin]
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold, for the same reason, by one buffer beside each endpoint that falls
# short of the margin at either corner, which repair_timing would leave early
# (RSZ-0064).
#
# A level may keep the nets that a macro drives as they are routed
# (ECO_KEEP_MACRO_NETS): an endpoint on such a net that meets hold, if short
# of the margin, keeps it. The incremental router sends a rerouted net that
# crosses a partition round it: in top run 11 seven partition outputs read 46
# to 93 ps of slew at SS before the ECO and 360 to 403 ps after it, where a
# hold buffer had taken a merge register's place at the far end.
proc macro_driven {pin} {
  set net [sta::sta_to_db_net [$pin net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set added 0
set kept 0
# The endpoints and their hold slacks are read before any buffer goes in: a
# query that times the changed netlist frees the paths that
# find_timing_paths returned (a crash in top run 25).
set endpoints {}
set candidates {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(REPAIR_HOLD_MARGIN_PS)] {
  set name [get_full_name [$path_end pin]]
  if {$name in $endpoints} {
    continue
  }
  lappend endpoints $name
  lappend candidates [list $name [$path_end slack]]
}
set setup_slacks [dict create]
if {[info exists ::env(ECO_HOLD_SETUP_GUARD_PS)]} {
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
    dict set setup_slacks $name [expr {$setup_path eq "" ? 1.0 : [$setup_path slack]}]
  }
}
foreach candidate $candidates {
  lassign $candidate name hold_slack
  set pin [get_pins $name]
  # A level may leave alone an endpoint that meets hold and has less setup
  # slack than ECO_HOLD_SETUP_GUARD_PS, about one buffer's delay at SS: in top
  # run 29 a BUFx2 beside address_q[4], which met hold at FF by 11.3 ps with
  # 27.6 ps of setup slack, left setup at -4.4 ps.
  if {[dict exists $setup_slacks $name] && $hold_slack >= 0 \
      && [dict get $setup_slacks $name] < $::env(ECO_HOLD_SETUP_GUARD_PS) * 1e-12} {
    puts [format "ECO: %s keeps its path at %.1f ps of hold slack and %.1f ps of setup slack" $name \
      [expr {$hold_slack * 1e12}] [expr {[dict get $setup_slacks $name] * 1e12}]]
    incr kept
    continue
  }
  if {[info exists ::env(ECO_KEEP_MACRO_NETS)] && $hold_slack >= 0 && [macro_driven $pin]} {
    puts [format "ECO: %s keeps its macro-driven net at %.1f ps of hold slack" $name [expr {$hold_slack * 1e12}]]
    incr kept
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  # A level may leave alone an endpoint that meets hold and stands farther
  # than ECO_HOLD_LONG_WIRE_UM from its net's driver: a buffer beside it
  # takes the long wire's slow edge (top run 20: a BUFx2 took 169 ps at SS
  # after 90 um), and one beside the driver has the incremental router route
  # the long wire again, round the partitions (top run 23: -171 ps with a
  # BUFx2, top run 27: -152 ps and a 438 ps edge with a BUFx4, where the
  # layout had met setup before the ECO). One that misses hold gets its
  # buffer beside it, the level's buffer for long wires (ECO_SLEW_BUFFER),
  # which takes the slow edge in less time.
  set master $::env(ECO_HOLD_BUFFER)
  if {[info exists ::env(ECO_HOLD_LONG_WIRE_UM)]} {
    set driver [driver_of [sta::sta_to_db_net [$pin net]]]
    if {$driver ne "" && ![[$driver getMaster] isBlock]} {
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $::env(ECO_HOLD_LONG_WIRE_UM) * $dbu} {
        if {$hold_slack >= 0} {
          puts [format "ECO: %s keeps its long wire at %.1f ps of hold slack" $name [expr {$hold_slack * 1e12}]]
          incr kept
          continue
        }
        set master $::env(ECO_SLEW_BUFFER)
      }
    }
  }
  insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  incr added
}
puts "ECO: $added hold buffers, $kept endpoints kept as routed"

# LEGALISATION
# Cells that stand already are locked, so that only the new and the resized
# ones move and the rest of the routing stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets whose pins changed lose their wires and are routed again, globally
# and then in detail.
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
puts "ECO: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/reports/6_5_congestion.rpt
# The router stops after 16 iterations rather than its default 64. Where
# violations are left, the nets in them lose their wires and are routed
# again on the same guides, up to twice. In a trial on top run 10 with one
# more buffer, one spacing marker against a partition's edge stood from the
# 4th iteration to the 64th, which took 30 minutes.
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

# The router can stop with DRT-1231 on a pin that lost its access point,
# on a net that the ECO did not touch (top run 25's ECO, at a merge
# register's scan input). That net loses its wire too and the route starts
# again, up to four times.
proc detailed_route_retrying {args} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} {
      return
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      error $message
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $inst_name/$pin_name has no access point; [$net getName] loses its wire and the route starts again"
  }
}

if {[llength $changed]} {
  set_thread_count $::env(ROUTE_THREADS)
  set drc_report $level_dir/reports/6_5_route_drc.rpt
  detailed_route_retrying -output_drc $drc_report -droute_end_iter 16 -verbose 1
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
    detailed_route_retrying -output_drc $drc_report -droute_end_iter 16 -verbose 1
  }
  check_antennas -report_file $level_dir/reports/6_5_antenna.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $level_dir/reports/6_5_check_placement.rpt

# FINAL DATABASE
# The netlist leaves out the cells that have no function: taps and fill.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells $physical $level_dir/6_final.v
