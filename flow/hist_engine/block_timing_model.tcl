# The block's late and early timing models for one corner, written in sta
# from flat timing of both levels: the top's netlist and SPEF with the
# partition's netlist and SPEF under each of its four instances. Arcs through
# a partition then follow the partition's own cells at the edge and slew that
# the top delivers to each instance's pins, which one model of the partition
# cannot: written from the top with the partition's model, the block's model
# missed flat timing by up to 16.7 ps at SS at the partitions' scan and stream
# inputs (top run 11), since that model's setup and hold are scalars taken at
# one input edge.
#
# Environment: BLOCK_LIBS (the corner's Liberty files, every macro but the
# partition), BLOCK_TOP_NETLIST, BLOCK_TOP_SPEF, BLOCK_PARTITION_NETLIST,
# BLOCK_PARTITION_SPEF, BLOCK_SDC (the functional constraints), BLOCK_VIEW
# (slow, typical or fast), BLOCK_LIB and BLOCK_EARLY_LIB (the late and the
# early model to write). BLOCK_SLEW_LOADS and BLOCK_SLEW_OUT are set only in
# the slew sessions that the script starts itself.
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES
# The kit's timing groups on output pins each warn once and are ignored.
suppress_msg 1212
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
foreach path [list $::env(BLOCK_PARTITION_NETLIST) $::env(BLOCK_TOP_NETLIST) $::env(BLOCK_TOP_SPEF) \
    $::env(BLOCK_PARTITION_SPEF) $::env(BLOCK_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
read_verilog $::env(BLOCK_PARTITION_NETLIST)
read_verilog $::env(BLOCK_TOP_NETLIST)
link_design hist_engine
set partitions [lmap cell [get_cells -filter "ref_name == hist_partition" *] {get_full_name $cell}]
if {[llength $partitions] != 4} {
  fail "expected 4 partition instances, found [llength $partitions]"
}
read_spef $::env(BLOCK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(BLOCK_PARTITION_SPEF)
}

# SLEW SESSION LOADS
# A slew session (see Output transitions) loads the ports that
# BLOCK_SLEW_LOADS lists before anything is timed, the constraints' own
# arrival queries included.
if {[info exists ::env(BLOCK_SLEW_LOADS)]} {
  set file [open $::env(BLOCK_SLEW_LOADS)]
  set slew_loads [read $file]
  close $file
  foreach {name load} $slew_loads {
    set_load $load [get_ports $name]
  }
}

# CONSTRAINTS
# The functional constraints without port drivers, derates and output loads,
# as in flow/timing_model.tcl: the model would fold the driving cell into
# every arc and the derates into every delay, and the chip applies its own.
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command {}
  rename ${command}_skipped $command
}

# SLEW SESSION
if {[info exists ::env(BLOCK_SLEW_LOADS)]} {
  set file [open $::env(BLOCK_SLEW_OUT) w]
  foreach {name load} $slew_loads {
    set pin [sta::get_port_pin [get_ports $name]]
    puts $file [list $name [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  }
  close $file
  exit 0
}

# LATE MODEL
write_timing_model -library_name hist_engine_$::env(BLOCK_VIEW) -cell_name hist_engine $::env(BLOCK_LIB)
if {![file exists $::env(BLOCK_LIB)]} {
  fail "no model written"
}
puts "wrote $::env(BLOCK_LIB)"

# EARLY MODEL
# write_timing_model takes every clock-to-output arc from the late analysis
# alone. The early model is the late one with each clock-to-output table moved
# by the earliest arrival at its pin less the latest, for each transition, and
# with output transitions from the early analysis (below). Setup and hold stay
# as written, since each already comes from its own analysis (setup from the
# latest data, hold from the earliest).
set file [open $::env(BLOCK_LIB)]
set lines [split [read $file] \n]
close $file

# Clock-to-output and output transition tables of the late model, by pin.
set tables {}
set loads {}
set pin ""
set clocked 0
set table ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*(pin|bus|cell)\("?([^")]+)"?\)} $line - group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set clocked 0
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line - load]} {
    dict set loads $pin $load
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clocked 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line]} {
    if {[dict exists $tables $pin]} {
      fail "$pin has more than one clock-to-output arc"
    }
    set clocked 1
  } elseif {$clocked && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line - table]} {
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line - index]} {
    dict set tables $pin $table index [split [string map {" " ""} $index] ,]
  } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line - values]} {
    dict set tables $pin $table values [split $values ,]
    dict set tables $pin $table line $number
    set table ""
  }
}
if {![dict size $tables]} {
  fail "no clock-to-output arc in $::env(BLOCK_LIB)"
}

# Each table holds the latest arrival at the pin's own load, so it must give
# back flat timing's latest arrival there. A mismatch means that the arrivals
# below are not the ones that the model was written from.
proc interpolate {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set segment 0} {$segment < $last && $load > [lindex $index $segment+1]} {incr segment} {}
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set found 0
set widest 0.0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $tables $name]} continue
  incr found
  set port_pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    foreach group [list cell_$transition ${transition}_transition] {
      if {![dict exists $tables $name $group values]} {
        fail "$name: no $group table"
      }
    }
    set latest [get_property $port_pin arrival_max_$transition]
    set earliest [get_property $port_pin arrival_min_$transition]
    if {![string is double -strict $latest] || ![string is double -strict $earliest] || abs($latest) > 1e9 || abs($earliest) > 1e9} {
      fail "$name $transition: no arrival in flat timing ($latest, $earliest)"
    }
    set table [dict get $tables $name cell_$transition]
    set index [expr {[dict exists $table index] ? [dict get $table index] : {}}]
    set model [interpolate $index [dict get $table values] [dict get $loads $name]]
    if {abs($model - $latest) > 0.1} {
      fail [format "%s %s: late model reads %.2f ps at its load, flat timing %.2f ps" $name $transition $model $latest]
    }
    set shift [expr {$earliest - $latest}]
    set widest [expr {min($widest, $shift)}]
    set values [join [lmap value [dict get $table values] {format %.5f [expr {$value + $shift}]}] ,]
    set number [dict get $table line]
    lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"$values\")"]
  }
}
if {$found != [dict size $tables]} {
  fail "[dict size $tables] pins with clock-to-output arcs, $found of them in the netlist"
}

# OUTPUT TRANSITIONS
# Each early transition table holds flat timing's earliest-analysis slew at
# the pin itself, after the wire from the output buffer, where the late table
# holds the buffer's own slew from the late analysis. A table load counts the
# pin's own load, so the port is loaded with the table load less that. A
# chip cannot load a pin below its own load. There the line through the pin's
# own load and the next table load is extended to the table load just below,
# so that a chip reading between them gets flat timing's slew, and any lower
# table load takes the same value.
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $tables $name]} {
    dict set ports $name $port
  }
}
set table_loads {}
dict for {name pin_tables} $tables {
  foreach group {rise_transition fall_transition} {
    if {![dict exists $pin_tables $group index]} {
      fail "$name: $group has no load index"
    }
    lappend table_loads {*}[dict get $pin_tables $group index]
  }
}

# OpenSTA keeps the delays of a port's driver when the port's load changes
# after anything has been timed, even across a second read_spef, and the
# constraints time the design while they are read. Each table load is timed
# in a slew session of its own instead, a few at a time on one thread each.
set slews {}
dict for {name port} $ports {
  set pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    dict set slews $name $transition own [get_property $pin slew_min_$transition]
  }
}
set table_loads [lsort -real -unique $table_loads]
set batch [sta::thread_count]
for {set first 0} {$first < [llength $table_loads]} {incr first $batch} {
  set sessions {}
  foreach load [lrange $table_loads $first [expr {$first + $batch - 1}]] {
    set in $::env(BLOCK_EARLY_LIB).$load.loads
    set out $::env(BLOCK_EARLY_LIB).$load.slews
    file delete $out
    set file [open $in w]
    dict for {name port} $ports {
      if {$load >= [dict get $loads $name]} {
        puts $file [list $name [expr {$load - [dict get $loads $name]}]]
      }
    }
    close $file
    set command [list env BLOCK_SLEW_LOADS=$in BLOCK_SLEW_OUT=$out [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
    lappend sessions $load $in $out [open |[concat $command [list 2>@1]] r]
  }
  foreach {load in out channel} $sessions {
    set log [read $channel]
    if {[catch {close $channel}] || ![file exists $out]} {
      fail "slew session at $load fF: [lindex [split [string trim $log] \n] end]"
    }
    set file [open $out]
    while {[gets $file line] >= 0} {
      lassign $line name rise fall
      dict set slews $name rise $load $rise
      dict set slews $name fall $load $fall
    }
    close $file
    file delete $in $out
  }
}
dict for {name by_transition} $slews {
  dict for {transition measured} $by_transition {
    dict for {load slew} $measured {
      if {![string is double -strict $slew] || $slew <= 0} {
        fail "$name $transition: no early slew in flat timing at $load fF ($slew)"
      }
    }
  }
}

set farthest 0.0
dict for {name port} $ports {
  set own_load [dict get $loads $name]
  foreach transition {rise fall} {
    set table [dict get $tables $name ${transition}_transition]
    set index [dict get $table index]
    set measured [dict get $slews $name $transition]
    set first [lsearch -real -sorted -bisect $index $own_load]
    set next_load [lindex $index [expr {$first + 1}]]
    set own_slew [dict get $measured own]
    set values {}
    if {$first >= 0} {
      set below [lindex $index $first]
      set slope [expr {([dict get $measured $next_load] - $own_slew) / ($next_load - $own_load)}]
      set slew [expr {$own_slew + $slope * ($below - $own_load)}]
      if {$slew <= 0} {
        fail [format "%s %s: early slew extended to %.2f ps at %s fF" $name $transition $slew $below]
      }
      set values [lrepeat [expr {$first + 1}] [format %.5f $slew]]
    }
    foreach load [lrange $index [expr {$first + 1}] end] {
      lappend values [format %.5f [dict get $measured $load]]
    }
    set late_values [dict get $table values]
    foreach early $values late $late_values {
      set farthest [expr {max($farthest, abs($early - $late))}]
    }
    set number [dict get $table line]
    lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"[join $values ,]\")"]
  }
}
puts [format "early output transitions of %d pins from flat timing, up to %.1f ps from the late tables" [dict size $ports] $farthest]

set number [lsearch -regexp $lines {^\s*library\s*\(}]
lset lines $number [regsub {library\s*\(([^)]+)\)} [lindex $lines $number] {library (\1_early)}]
set file [open $::env(BLOCK_EARLY_LIB) w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "wrote %s: %d clock-to-output arcs moved, by up to %.1f ps" $::env(BLOCK_EARLY_LIB) $found [expr {-$widest}]]
