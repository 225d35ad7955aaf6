# STAGE REPORTS
# Slack at every corner of the session, the clock tree's latency and skew at
# the registers, electrical misses and the cells by threshold voltage. The
# summary line in the log feeds the run table.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc register_latencies {} {
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $::env(MACRO_NAMES)} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $latencies]
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc report_stage {stage} {
  set file $::level_dir/reports/$stage.txt
  close [open $file w]
  set summary "STAGE $stage:"
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack_scene $corner max]
    set tns [sta::total_negative_slack_scene_cmd $corner max]
    set hold [sta::worst_slack_scene $corner min]
    append summary " $corner setup [ps $setup] tns [ps $tns] hold [ps $hold];"
    foreach delay {max min} {
      tee -quiet -append -file $file [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end -digits 1]
    }
    foreach delay {max min} {
      tee -quiet -append -file $file [list report_checks -path_delay $delay -scenes $corner -fields {slew cap fanout} -digits 1]
    }
  }
  if {[[lindex [sta::all_clocks] 0] is_propagated]} {
    set latencies [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    append summary [format " latency %.1f to %.1f mean %.1f ps;" [lindex $latencies 0] [lindex $latencies end] $mean]
    tee -quiet -append -file $file [list report_clock_skew -setup -digits 1]
    tee -quiet -append -file $file [list report_clock_skew -hold -digits 1]
  }
  tee -quiet -append -file $file [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  tee -quiet -append -file $file [list report_design_area]
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $file a]
  dict for {vt count} $counts {
    puts $channel [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $channel
  append summary [format " cells %d SLVT %.1f%%" $total [expr {100.0 * [dict get $counts SL] / $total}]]
  puts $summary
}
