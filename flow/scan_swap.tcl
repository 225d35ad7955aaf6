source flow/load.tcl
load_design $level_dir/1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOP SWAP
# Each DFFHQNxN becomes the SDFHxN of its threshold voltage under the same
# instance name. Both have only QN, so the function keeps its polarity and
# only the chain inverts at each stage. The tool's own scan_replace crashes on
# this kit, and swapMaster refuses masters with other pins, so each flop is
# made anew and its pins reconnected by name. SI stays open until the chains
# are stitched after global placement.
set swapped {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend unscanned $name [$master getName]
    }
    continue
  }
  if {[excluded $name]} {
    lappend unscanned $name [$master getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

# REPORT
set report [open $level_dir/reports/2_scan.txt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
puts $report [format "%-24s %6d" "scan flops" [tcl::mathop::+ 0 {*}[dict values $swapped]]]
foreach {name master} $unscanned {
  puts $report "not scanned: $name ($master)"
}
close $report

foreach {name master} $unscanned {
  if {![excluded $name]} {
    error "$name ($master) has no scan twin and is not excluded from scan"
  }
}

write_db $level_dir/2_scan.odb
