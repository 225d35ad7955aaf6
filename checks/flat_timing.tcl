# Run in sta or openroad, in the top level's make environment. Without
# FLAT_MODE the script starts one session for each mode and corner, each of
# which runs this same file with FLAT_MODE and FLAT_CORNER set, and then
# prints one PASS or FAIL line per session and exits non-zero on a miss.
set modes {func shift}
set corners {SS TT FF}
set out $::env(FLAT_OUT)
file mkdir $out

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

# DRIVER
if {![info exists ::env(FLAT_MODE)]} {
  set tool [info nameofexecutable]
  set arguments [expr {[string match *openroad* [file tail $tool]] ? {-no_init -exit} : {-no_init -no_splash -exit}}]
  set failures 0
  foreach mode $modes {
    foreach corner $corners {
      set log $out/$mode.$corner.log
      set status [catch {exec env FLAT_MODE=$mode FLAT_CORNER=$corner $tool {*}$arguments [info script] > $log 2>@1}]
      set lines [split [read [set file [open $log]]] \n][close $file]
      set results [lsearch -all -inline -regexp $lines {^(RESULT|FLAT ERROR)}]
      foreach line $results {
        puts "$mode $corner: $line"
      }
      set verdict [lsearch -inline -regexp $lines {^VERDICT }]
      if {$status || $verdict ne "VERDICT PASS"} {
        puts "FAIL  flat timing $mode $corner (see $log)"
        incr failures
      } else {
        puts "PASS  flat timing $mode $corner"
      }
    }
  }
  puts "[expr {[llength $modes] * [llength $corners] - $failures}] passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set prefix $out/$mode.$corner

# LIBRARIES
# The kit's cells at the corner, every macro of both levels and no timing
# view of the partition, whose own netlist stands in its place. The kit's
# timing groups on output pins each warn once and are ignored.
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
} else {
  suppress_message STA 1212
}
foreach lib $::env(FLAT_LIBS_$corner) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
foreach path [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hist_engine

set partitions [lsort [lmap cell [get_cells -filter "ref_name == hist_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected 4 partition instances, found [llength $partitions]"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, with the clocks propagated. The
# partition's SRAM has a typical view only and takes the same 10% derate as
# in the partition's own constraints, which the top's do not name.
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set sdc_name [expr {[info exists ::env(FLAT_SDC_NAME)] ? $::env(FLAT_SDC_NAME) : "hist_engine"}]
set ::clock_tree_built 1
read_sdc $constraints/$sdc_name.$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# by case analysis, which would leave the registers behind it untimed. A gate
# held at SE = 1 (shift) is set to SE = 0, which passes the clock through the
# same arcs. In func the sensor macro's gate is held open by ENA = ~scan_en,
# so the constant is moved from the scan_en port to the SE pins of every scan
# flop and clock gate, and that gate's enable stays free.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "func"} {
  set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 $scan_pins

  # The gate's enable check is then timed from scan_en as if it changed at a
  # sensor_clk edge, where the SDC gives scan_en no delay.
  set_input_delay 0 -clock sensor_clk [get_ports scan_en]
}
foreach gate $gates {
  set test_enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    set_case_analysis 0 $test_enable
  }
}
foreach gate $gates {
  foreach pin {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$pin]] eq "1"} {
      fail "[get_full_name $gate]/$pin is held at 1 and stops the clock"
    }
  }
}

# CLOCK SLEW
# The worst edge at the clock pins of the top's registers and clock gates,
# against the plan's bar of 54 ps (a tenth under the kit's 60 ps at TT), at
# every corner and mode. The partitions' registers and the macros' clock
# pins are reported beside it: the partition's tree is its own and is held
# to the kit's figure by its own sign-off, and the macros' pins are held to
# their Liberty limits. A clock pin whose slew is not found fails.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set macros [get_cells -hierarchical -filter "is_memory == 1 || ref_name == pm_sensor"]
set macro_names [lmap cell $macros {get_full_name $cell}]
set clock_pins [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "is_clock == 1"] \
  [get_pins -of_objects $macros -filter "is_clock == 1"]]
set clock_pins [get_pins [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]]]
if {[llength $clock_pins] < 1000} {
  fail "only [llength $clock_pins] clock pins found"
}
set bar $::env(FLAT_CLOCK_SLEW_PS)
set slews [dict create top {} partition {} macro {}]
foreach class {top partition macro} {
  dict set worst $class [list 0 none 0]
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  if {$cell in $macro_names} {
    set class macro
  } elseif {[regexp {^u_partition_\d+/} $name]} {
    set class partition
  } else {
    set class top
  }
  set slew 0
  # Pin properties come in the libraries' unit, ps.
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
      fail "no $property at $name"
    }
    set slew [expr {max($slew, $value)}]
  }
  dict lappend slews $class [list $name $slew]
  lassign [dict get $worst $class] worst_slew worst_pin count
  incr count
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  dict set worst $class [list $worst_slew $worst_pin $count]
}
set over 0
foreach entry [dict get $slews top] {
  if {[lindex $entry 1] > $bar} {
    incr over
  }
}
set file [open $prefix.clock_slew.rpt w]
foreach class {top partition macro} {
  puts $file "$class clock pins, worst first"
  foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $slews $class]] 0 49] {
    puts $file [format "%7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
close $file
foreach class {top partition macro} {
  lassign [dict get $worst $class] worst_slew worst_pin count
  puts [format "RESULT clock slew %s %.1f ps at %s, of %d pins" $class $worst_slew $worst_pin $count]
}
puts "RESULT clock slew: $over top clock pins over $bar ps"

# CHECKS
# Setup and hold at the corner, every unconstrained endpoint, and the paths
# into and out of the sensor macro.
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -fields {slew cap} -digits 1 >> $prefix.setup.rpt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $prefix.hold.rpt
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set unconstrained [read [set file [open $prefix.unconstrained.rpt]]][close $file]
set unconstrained_count [llength [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}]]

puts "RESULT setup [ps $setup] ps, tns [ps $tns] ps, hold [ps $hold] ps, unconstrained $unconstrained_count"

set sensor [get_cells -hierarchical -filter "ref_name == pm_sensor"]
set sensor_in [get_pins -of_objects $sensor -filter "direction == input"]
set sensor_slacks {}
foreach {label delay selection} [list \
    "into the sensor, setup" max [list -to $sensor_in] \
    "into the sensor, hold" min [list -to $sensor_in] \
    "from the sensor, setup" max [list -from $sensor] \
    "from the sensor, hold" min [list -from $sensor] \
    "sensor_alarm, setup" max [list -to [get_ports sensor_alarm]] \
    "sensor_alarm, hold" min [list -to [get_ports sensor_alarm]]] {
  # A path end is read before the next report, which frees it.
  set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    puts [format "RESULT sensor %s %.1f ps" $label $slack]
    lappend sensor_slacks $slack
  } else {
    puts "RESULT sensor $label: no path"
  }
  report_checks -path_delay $delay {*}$selection -digits 1 >> $prefix.sensor.rpt
}
if {$mode eq "func" && [llength $sensor_slacks] != 6} {
  fail "the sensor interface is not fully timed in func"
}

if {$setup < 0 || $hold < 0 || $unconstrained_count || $over} {
  puts "VERDICT FAIL"
  exit 1
}
puts "VERDICT PASS"
