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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# A buffer or inverter left driving nothing goes too, back along its input.
set removed {}
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc sweep {net} {
  while {![has_load $net]} {
    set source [[net_driver $net] getInst]
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      error "[$source getName] ([[$source getMaster] getName]) is left driving nothing"
    }
    set unloaded $net
    set net [[$source findITerm A] getNet]
    lappend ::removed [$source getName]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $unloaded
  }
}

set before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# NEXT STATE
# Release 1.1 gives each register a NOR2 of the synchroniser's QN and the
# asserted core reset. The mended register loads the synchroniser output in
# every cycle, so the NOR2 gives way to an inverter of the same QN net. The
# QN side is followed through any buffers that repair put on it.
set registers {
  u_sensor_interface.toggle_seen_q_reg u_sensor_interface.toggle_sync_reg
  u_sensor_interface.up_delay_q_reg sensor_up_reg
}
set inverter [$db findMaster $::env(READING_INVERTER)]
set new_insts {}
set index 0
foreach {name sync_name} $registers {
  set flop [find_inst $name]
  set d_net [[$flop findITerm D] getNet]
  set driver [[net_driver $d_net] getInst]
  if {![string match NOR2* [[$driver getMaster] getName]]} {
    error "$name/D is driven by [$driver getName] ([[$driver getMaster] getName]), not a NOR2"
  }
  set sync_qn [[[find_inst $sync_name] findITerm QN] getNet]
  set sync_net ""
  foreach pin {A B} {
    set net [[$driver findITerm $pin] getNet]
    set traced $net
    while {$traced ne $sync_qn} {
      set source [[net_driver $traced] getInst]
      if {![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      set traced [[$source findITerm A] getNet]
    }
    if {$traced eq $sync_qn} {
      set sync_net $net
    }
  }
  if {$sync_net eq ""} {
    error "[$driver getName] has no input from $sync_name/QN"
  }
  lassign [$driver getLocation] x y
  set orient [$driver getOrient]
  puts [format "ECO: %s/D from %s (%s) at %.3f %.3f, synchroniser net %s" $name [$driver getName] \
    [[$driver getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$sync_net getName]]
  set reset_net [[$driver findITerm [expr {[[$driver findITerm A] getNet] eq $sync_net ? "B" : "A"}]] getNet]
  odb::dbInst_destroy $driver
  sweep $reset_net

  set inst [odb::dbInst_create $block $inverter eco_reading_$index]
  [$inst findITerm A] connect $sync_net
  [$inst findITerm Y] connect $d_net
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  incr index
}
puts "ECO: [llength $removed] cells swept with the NOR2s: $removed"
global_connect

# The inverter is narrower than the NOR2 it replaces, so legalisation with
# every other cell locked leaves it in place.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TIMING OF THE NEW PATHS
estimate_parasitics -placement
foreach {name sync_name} $registers {
  set pin [get_pins $name/D]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if {$path eq ""} {
      error "no $delay path to $name/D"
    }
    puts [format "ECO: %-40s %s slack %.1f ps" $name/D [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}]]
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
