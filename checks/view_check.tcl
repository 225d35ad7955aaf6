# Run in openroad from the project's root, in the make environment of
# flow/handoff.mk. The timing sessions run this same file in sta with
# VIEW_SESSION set.
set out $::env(VIEW_OUT)
file mkdir $out

# SPECIFICATION
set outline {217.782 154.44}
set pin_rules {
  west M4 {lit_in_valid lit_in_data lit_in_ready}
  east M4 {lit_out_valid lit_out_data lit_out_ready hist_valid hist_data hist_ready}
  north M5 {core_clk core_rst_n sensor_clk sensor_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
            sensor_alarm scan_en scan_in scan_out}
}
set supply_layer M9
set corner_conditions {SS {0.63 100} TT {0.70 25} FF {0.77 0}}
set periods [list core_clk [expr {[info exists ::env(VIEW_CORE_PERIOD_PS)] ? $::env(VIEW_CORE_PERIOD_PS) : 1000}] \
  sensor_clk 20000]
set sensor_ports {scan_in[10] scan_out[10] sensor_rst_n sensor_alarm}
set tolerance 5.0 ;# ps, either way

proc port_clock {name} {
  expr {$name in $::sensor_ports ? "sensor_clk" : "core_clk"}
}

# Both sides of the model comparison see these constraints: the functional
# mode's clocks and scan enable, ideal input edges, the specification's
# output load, and no derate or uncertainty. The resets have no hold check,
# as in the block's own constraints, since their release is retimed.
proc boundary_constraints {} {
  foreach {clock period} $::periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group core_clk -group sensor_clk
  set_case_analysis 0 [get_ports scan_en]
  set_load 5 [all_outputs]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $::periods $name] || $name eq "scan_en"} continue
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [port_clock $name] $port
    } else {
      set_output_delay 0 -clock [port_clock $name] $port
    }
  }

  # OpenSTA reads the text of this command as a list to record where the
  # exception was set, so the ports come in a variable.
  set resets [get_ports {core_rst_n sensor_rst_n}]
  set_false_path -hold -from $resets

  # Inputs that the block's functional constraints leave untimed for setup
  # (VIEW_SETUP_FALSE_INPUTS) have no setup arc in its models; flat timing
  # leaves them untimed too, and the check below requires that the models
  # hold no such arc.
  if {[info exists ::env(VIEW_SETUP_FALSE_INPUTS)] && $::env(VIEW_SETUP_FALSE_INPUTS) ne ""} {
    set untimed [get_ports $::env(VIEW_SETUP_FALSE_INPUTS)]
    set_false_path -setup -from $untimed
  }
}

# {name direction width} of each port of the top netlist's module.
proc netlist_ports {netlist} {
  set text [read [set file [open $netlist]]][close $file]
  set module [string range $text [string first "module hist_engine" $text] [string first endmodule $text]]
  set ports {}
  foreach {- direction high low name} [regexp -all -inline -line {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $module] {
    lappend ports [list $name $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
  }
  return $ports
}

# The model stands alone in a one-instance netlist with the block's ports.
proc write_wrapper {path} {
  set ports [netlist_ports $::env(VIEW_TOP_NETLIST)]
  set file [open $path w]
  puts $file "module hist_engine_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    set range [expr {$width ? [format {[%d:0] } [expr {$width - 1}]] : ""}]
    puts $file "  $direction $range$name;"
  }
  puts $file "  hist_engine u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $file endmodule
  close $file
}

# The early and the late model of a corner.
proc corner_models {corner} {
  foreach {name early late} $::env(VIEW_MODELS) {
    if {$name eq $corner} {
      return [list $early $late]
    }
  }
  error "no models for $corner"
}

# TIMING SESSION
proc run_session {session corner} {
  global out
  suppress_msg 1212
  if {$session eq "liberty"} {
    read_liberty $::env(VIEW_LIB)
    return
  }
  if {$session eq "flat"} {
    foreach lib $::env(VIEW_FLAT_LIBS_$corner) {
      read_liberty $lib
    }
    read_verilog $::env(VIEW_PARTITION_NETLIST)
    read_verilog $::env(VIEW_TOP_NETLIST)
    link_design hist_engine
    read_spef $::env(VIEW_TOP_SPEF)
    set partitions [get_cells -filter "ref_name == hist_partition" *]
    if {[llength $partitions] != 4} {
      error "expected 4 partitions, found [llength $partitions]"
    }
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(VIEW_PARTITION_SPEF)
    }
  } else {
    # The pair as the chip reads it, the early model for the min analysis
    # and the late one for the max analysis.
    lassign [corner_models $corner] early late
    write_wrapper $out/hist_engine_view.$corner.v
    read_liberty -min $early
    read_liberty -max $late
    read_verilog $out/hist_engine_view.$corner.v
    link_design hist_engine_view
    if {$session eq "pair"} {
      foreach library [get_libs *] {
        set name [get_name $library]
        puts "LIBRARY $name [llength [get_lib_cells -quiet $name/hist_engine]]"
      }
      return
    }
  }
  boundary_constraints

  # A port whose net reaches no pin (reg_wdata[31:16]) reads a slack of 0.
  set file [open $out/$session.$corner.ports w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      set slacks {INF INF}
    }
    puts $file [list $name [get_property $port direction] {*}$slacks]
  }
  close $file

  # Earliest-analysis slew at each output, rise and fall.
  set file [open $out/$session.$corner.slews w]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    puts $file [list [get_full_name $port] [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  }
  close $file
}

if {[info exists ::env(VIEW_SESSION)]} {
  run_session $::env(VIEW_SESSION) $::env(VIEW_CORNER)
  exit 0
}

# CHECKS
set failures 0
proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr ::failures
  }
}
proc sample {items} {
  return "[join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}
set threads $::env(THREADS)

# ABSTRACT
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
set status [catch {tee -quiet -variable messages [list read_lef $::env(VIEW_BLOCK_LEF)]} error]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [expr {$status ? $error : $messages}]]
verdict [expr {!$status && ![llength $complaints]}] "abstract read in an empty session: [expr {$status || [llength $complaints] ? [sample $complaints] : "no warning"}]"

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster hist_engine]
if {$master eq "NULL"} {
  verdict 0 "abstract: no macro hist_engine"
} else {
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  verdict [expr {abs($width - [lindex $outline 0]) < 0.001 && abs($height - [lindex $outline 1]) < 0.001 && [$master getType] eq "BLOCK"}] \
    "abstract size [format %.3f $width] x [format %.3f $height] um, class [$master getType]"

  # Each signal pin by the edge that its shapes touch.
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set expected {}
  foreach port [netlist_ports $::env(VIEW_TOP_NETLIST)] {
    lassign $port name direction bits
    if {$bits} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend expected "$name\[$bit\]"
      }
    } else {
      lappend expected $name
    }
  }
  set signal_pins [lsearch -all -inline -not -regexp [dict keys $shapes] {^(VDD|VSS)$}]
  set ruled [concat {*}[lmap {edge layer names} $pin_rules {set names}]]
  set missing [lmap name $expected {expr {$name in $signal_pins ? [continue] : $name}}]
  set extra [lmap name $signal_pins {expr {$name in $expected ? [continue] : $name}}]
  set unruled [lmap name $signal_pins {expr {[regsub {\[\d+\]$} $name {}] in $ruled ? [continue] : $name}}]
  set wrong [concat $missing $extra $unruled]
  verdict [expr {![llength $wrong]}] "abstract pins against the netlist's [llength $expected] port bits:\
    [llength $missing] missing, [llength $extra] extra, [llength $unruled] on no edge of the specification[expr {[llength $wrong] ? " ([sample $wrong])" : ""}]"

  foreach {edge layer names} $pin_rules {
    set wrong {}
    set count 0
    foreach pin $signal_pins {
      if {[regsub {\[\d+\]$} $pin {}] ni $names} continue
      incr count
      set touches 0
      foreach shape [dict get $shapes $pin] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer ne $layer} {
          lappend wrong "$pin on $shape_layer"
        }
        set touches [expr {$touches || ($edge eq "west" && $x0 <= 0) || ($edge eq "east" && $x1 >= [lindex $outline 0]) || ($edge eq "north" && $y1 >= [lindex $outline 1])}]
      }
      if {!$touches} {
        lappend wrong "$pin off the $edge edge"
      }
    }
    verdict [expr {$count && ![llength $wrong]}] "$edge pins: $count on $layer at the $edge edge[expr {[llength $wrong] ? ", [llength $wrong] wrong: [sample $wrong]" : ""}]"
  }

  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set wrong {}
    set straps 0
    if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
      foreach shape [dict get $shapes $net] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer ne $supply_layer || $y0 > 0 || $y1 < [lindex $outline 1]} {
          lappend wrong "$shape_layer at x [format %.3f $x0]"
        } else {
          incr straps
        }
      }
    }
    verdict [expr {$straps && ![llength $wrong]}] "$net: $straps $supply_layer straps over the full height[expr {[llength $wrong] ? ", [llength $wrong] other shapes: [sample $wrong]" : ""}]"
  }

  # A shape past the outline reaches into whatever the chip places beside the block.
  set outside {}
  set everything [dict values $shapes]
  foreach box [$master getObstructions] {
    lappend everything [list [list OBS:[[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]]
  }
  foreach pin_shapes $everything {
    foreach shape $pin_shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      set past [expr {max(-$x0, -$y0, $x1 - [lindex $outline 0], $y1 - [lindex $outline 1])}]
      if {$past > 0.0005} {
        dict set outside $shape_layer [expr {max($past, [dict exists $outside $shape_layer] ? [dict get $outside $shape_layer] : 0)}]
      }
    }
  }
  verdict [expr {![dict size $outside]}] "every pin and obstruction inside the outline[expr {[dict size $outside] ? ": [join [lmap {layer past} $outside {format "%s up to %.0f nm past" $layer [expr {$past * 1000}]}] {, }]" : ""}]"
}

# LIBERTY
set libraries {}
foreach {corner early late} $::env(VIEW_MODELS) {
  lappend libraries $corner $early $corner $late
}
foreach {corner lib} [concat $libraries $::env(VIEW_LIBERTY)] {
  set problems {}
  if {[catch {exec env VIEW_SESSION=liberty VIEW_CORNER=$corner VIEW_LIB=$lib $::env(VIEW_STA) -no_init -no_splash -exit [info script] 2>@1} log] \
      || [regexp -line {^(Error|Warning).*$} $log line]} {
    lappend problems "OpenSTA: [expr {[info exists line] ? $line : [lindex [split $log \n] end]}]"
  }
  unset -nocomplain line
  if {[catch {exec $::env(VIEW_YOSYS) -q -p "read_liberty -lib $lib" 2>@1} log] || [string trim $log] ne ""} {
    lappend problems "Yosys: [lindex [split [string trim $log] \n] 0]"
  }
  set text [read [set file [open $lib]]][close $file]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text - volts] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text - degrees]} {
    lassign {? ?} volts degrees
  }
  lassign [dict get $corner_conditions $corner] want_volts want_degrees
  if {![string is double $volts] || abs($volts - $want_volts) > 0.001 || abs($degrees - $want_degrees) > 0.01} {
    lappend problems "written for $volts V $degrees C, not $corner ($want_volts V $want_degrees C)"
  }
  verdict [expr {![llength $problems]}] "liberty [file tail $lib] as $corner: [expr {[llength $problems] ? [join $problems {; }] : "OpenSTA and Yosys read it, $volts V $degrees C"}]"
}

# OpenSTA pairs the cells of the min and max libraries by name and warns where
# their arcs differ. A cell of another name in either file is ignored without
# a warning, so the session lists each library's cells.
foreach {corner early late} $::env(VIEW_MODELS) {
  set problems {}
  if {[catch {exec env VIEW_SESSION=pair VIEW_CORNER=$corner $::env(VIEW_STA) -no_init -no_splash -exit [info script] 2>@1} log] \
      || [regexp -line {^(Error|Warning).*$} $log line]} {
    lappend problems "OpenSTA: [expr {[info exists line] ? $line : [lindex [split $log \n] end]}]"
  }
  unset -nocomplain line
  set libraries [regexp -all -inline -line {^LIBRARY (\S+) (\d+)$} $log]
  set names [lmap {- name cells} $libraries {set name}]
  if {[llength $names] != 2 || [lindex $names 0] eq [lindex $names 1]} {
    lappend problems "libraries read: [expr {[llength $names] ? [join $names {, }] : "none"}], not two of different names"
  } else {
    foreach {- name cells} $libraries {
      if {$cells != 1} {
        lappend problems "$name holds no cell hist_engine"
      }
    }
  }
  verdict [expr {![llength $problems]}] "liberty pair [file tail $early] (min) and [file tail $late] (max) as $corner:\
    [expr {[llength $problems] ? [join $problems {; }] : "one cell hist_engine from [join $names { and }]"}]"
}

# TIMING MODEL
# Flat timing of both netlists with their parasitics against the pair, read
# as the chip reads it. The max analysis takes setup and the latest
# clock-to-output from the late model, and the min analysis hold, the
# earliest clock-to-output and the output transitions from the early one. An
# error is the model's pessimism: model minus flat, but flat minus model for
# the earliest clock-to-output and the early transition. The late model's
# output transitions are not compared (see the integration notes, Timing
# models).
set groups {
  "west stream" {lit_in_valid lit_in_data lit_in_ready}
  "east stream" {lit_out_valid lit_out_data lit_out_ready}
  "histogram" {hist_valid hist_data hist_ready}
  "register port" {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
  "scan" {scan_in scan_out}
  "sensor alarm" {sensor_alarm}
  "resets" {core_rst_n sensor_rst_n}
}
set arc_names {setup "setup (late model)" hold "hold (early model)" latest "clock-to-output, latest (late model)"
  earliest "clock-to-output, earliest (early model)" transition "output transition, earliest (early model)"}
# A slack of INF means that no path is timed.
proc timed {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

set slacks {}
set slews {}
foreach corner {SS FF} {
  foreach session {flat model} {
    set log $out/$session.$corner.log
    file delete $out/$session.$corner.ports $out/$session.$corner.slews
    catch {exec env VIEW_SESSION=$session VIEW_CORNER=$corner $::env(VIEW_STA) -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}
    if {![file exists $out/$session.$corner.ports] || ![file exists $out/$session.$corner.slews]} {
      verdict 0 "$corner $session timing did not run (see $log)"
      continue
    }
    set file [open $out/$session.$corner.ports]
    while {[gets $file line] >= 0} {
      dict set slacks $corner $session [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    set file [open $out/$session.$corner.slews]
    while {[gets $file line] >= 0} {
      dict set slews $corner $session [lindex $line 0] [lrange $line 1 end]
    }
    close $file
  }
  if {![dict exists $slacks $corner flat] || ![dict exists $slacks $corner model]} continue

  foreach {group names} $groups {
    set results {}
    dict for {name flat} [dict get $slacks $corner flat] {
      if {[regsub {\[\d+\]$} $name {}] ni $names} continue
      set model [expr {[dict exists $slacks $corner model $name] ? [dict get $slacks $corner model $name] : {none INF INF}}]
      set period [dict get $periods [port_clock $name]]
      lassign $flat direction flat_max flat_min
      lassign $model - model_max model_min

      # Each figure is offset + sign x slack, and the error's sign makes it
      # the model's pessimism.
      if {$direction eq "input"} {
        set arcs [list setup $period -1 1 $flat_max $model_max hold 0 -1 1 $flat_min $model_min]
      } else {
        set arcs [list latest $period -1 1 $flat_max $model_max earliest 0 1 -1 $flat_min $model_min]
      }
      foreach {arc offset sign pessimism flat_slack model_slack} $arcs {
        set values [lmap slack [list $flat_slack $model_slack] {expr {[timed $slack] ? $offset + $sign * $slack : "none"}}]
        lassign $values flat_value model_value
        if {$flat_value eq "none" && $model_value eq "none"} continue
        set error [expr {"none" in $values ? "none" : $pessimism * ($model_value - $flat_value)}]
        dict lappend results $arc [list $error $name $model_value $flat_value]
      }

      # The early transition at an output that flat timing times, the worse
      # of rise and fall. A model without an arc there gives no slew.
      if {$direction eq "output" && [timed $flat_min]} {
        set worst {}
        foreach transition {rise fall} flat_slew [dict get $slews $corner flat $name] \
            model_slew [expr {[dict exists $slews $corner model $name] ? [dict get $slews $corner model $name] : {none none}}] {
          if {![string is double -strict $model_slew] || $model_slew <= 0} {
            set worst [list none $name none $flat_slew]
            break
          }
          set error [expr {$flat_slew - $model_slew}]
          if {$worst eq "" || abs($error) > abs([lindex $worst 0])} {
            set worst [list $error "$name $transition" $model_slew $flat_slew]
          }
        }
        dict lappend results transition $worst
      }
    }
    foreach {arc arc_name} $arc_names {
      if {![dict exists $results $arc]} continue
      set items [dict get $results $arc]
      set missing [lsearch -all -inline -index 0 $items none]
      set worst {}
      foreach item [lsearch -all -inline -index 0 -not $items none] {
        if {$worst eq "" || abs([lindex $item 0]) > abs([lindex $worst 0])} {
          set worst $item
        }
      }
      set text "$corner $group $arc_name, [llength $items] pin[expr {[llength $items] > 1 ? "s" : ""}]: "
      if {[llength $missing]} {
        append text "no arc in [expr {[lindex $missing 0 2] eq "none" ? "the model" : "flat timing"}] at [sample [lmap item $missing {lindex $item 1}]]"
      } else {
        append text [format "worst %+.1f ps at %s (model %.1f, flat %.1f)" {*}$worst]
      }
      verdict [expr {![llength $missing] && abs([lindex $worst 0]) <= $tolerance}] $text
    }
  }
}

# Inputs left untimed for setup in the functional mode: the late model of
# each corner must hold no setup arc at them, as flat timing has none.
if {[info exists ::env(VIEW_SETUP_FALSE_INPUTS)] && $::env(VIEW_SETUP_FALSE_INPUTS) ne ""} {
  foreach corner {SS FF} {
    lassign [corner_models $corner] early late
    set pins 0
    set arcs {}
    set pin ""
    set file [open $late]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin ""
        foreach pattern $::env(VIEW_SETUP_FALSE_INPUTS) {
          if {[string match $pattern $name]} {
            set pin $name
            incr pins
          }
        }
      } elseif {$pin ne "" && [regexp {timing_type\s*:\s*(setup|recovery)_} $line]} {
        lappend arcs $pin
      }
    }
    close $file
    verdict [expr {$pins > 0 && ![llength $arcs]}] [format "%s inputs untimed for setup in func (%s): %s" $corner \
      $::env(VIEW_SETUP_FALSE_INPUTS) [expr {!$pins ? "no such pin in [file tail $late]" : [llength $arcs] ? \
      "a setup arc in the late model at [sample $arcs]" : "no setup arc in the late model at $pins pins"}]]
  }
}

puts "not compared: the late model's output transitions, which hold the output buffer's own slew"
puts "tolerance $tolerance ps; $failures failed"
exit [expr {$failures ? 1 : 0}]
