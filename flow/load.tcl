set_thread_count $::env(THREADS)
set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports

# LIBERTY
# One corner per session unless CORNERS names several. The SRAM views are
# typical only and stand for every corner. The kit's SIMPLE libraries carry
# timing groups on output pins, which OpenSTA ignores with a warning each.
suppress_message STA 1212

# The kit's FF libraries carry some XOR and XNOR arcs that the SS ones lack.
# With both corners in one session each such arc warns once, and the cell is
# timed at FF by the arcs that the two share.
suppress_message STA 1111

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# A level whose macros have a view per corner names them in MACRO_LIBS_SS,
# MACRO_LIBS_TT and MACRO_LIBS_FF.
foreach corner $corners {
  set macro_libs [expr {[info exists ::env(MACRO_LIBS_$corner)] ? $::env(MACRO_LIBS_$corner) : $::env(MACRO_LIBS)}]
  foreach lib [concat $::env(KIT_LIBS_$corner) $macro_libs] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# DESIGN
# A netlist is read with the kit's and the macros' LEFs, a checkpoint as it is.
proc load_design {path} {
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $path
    link_design $::env(SYNTH_TOP)
  }
  set_dont_use $::env(KIT_DONT_USE)
}

# WIRE PARASITICS
# The kit's per-layer values, with clock wires estimated on M5, where the
# tree will run, rather than the kit's average of 51 ohm/um.
proc set_wire_parasitics {} {
  source $::env(KIT_RC_TCL)
  set_wire_rc -clock -layer $::env(TIMING_CLOCK_LAYER)
}

# CONSTRAINTS
# An SDC name that matches nothing is an error here, never a warning.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }

  # OpenSTA disables an ICG's rising arc from CLK to GCLK once its SE is held
  # at 1, so in shift mode the registers behind the gate would go unclocked
  # and untimed. In the flow's own sessions SE is set to 0 at the gate, which
  # passes the clock through the same arcs, and the warning that this differs
  # from the propagated value is silenced. Sign-off reads the SDC as written.
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set test_enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
      suppress_message STA 1521
      set_case_analysis 0 $test_enable
    }
  }

  # A level may bound the fanout that its repairs leave (PLACE_MAX_FANOUT),
  # where a buffer's many loads read over the slew limit only once extracted.
  if {[info exists ::env(PLACE_MAX_FANOUT)] && $::env(PLACE_MAX_FANOUT) ne ""} {
    set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
  }
}

# ROW POINT
# The origin of a site on the rows that span x, for a cell that must stand
# where a wire leaves a macro that has no rows around it: the row that adds
# least to a wire from the point (x, y) to the row and on to the height
# toward_y, where the wire's other end lies, and of those the nearest to the
# point. Database units. Returns {} where no row spans x.
proc row_point_nearest {x y toward_y} {
  set best {}
  set best_cost inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set row_y [$box yMin]
    set cost [list [expr {abs($row_y - $y) + abs($row_y - $toward_y)}] [expr {abs($row_y - $y)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set site [[$row getSite] getWidth]
      set best [list [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] $row_y]
      set best_cost $cost
    }
  }
  return $best
}

# REPAIR MARGIN
# A level may repair slew to a share of the kit's limit, in percent, where the
# final wires would otherwise tip a long net over it.
proc repair_design_margin {} {
  if {[info exists ::env(REPAIR_SLEW_MARGIN_PCT)] && $::env(REPAIR_SLEW_MARGIN_PCT) ne ""} {
    return [list -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT)]
  }
  return {}
}
