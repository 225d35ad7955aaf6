source flow/load.tcl
load_design $::env(CHECK_DB)
set_wire_parasitics

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc verdict {check problems} {
  if {[llength $problems]} {
    puts "CHECK $check: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
    incr ::failures
  } else {
    puts "CHECK $check: PASS"
  }
}

# CONSTRAINTS
set sdc [file tail $::env(CHECK_SDC)]
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
  verdict "$sdc names" [split $message \n]
} else {
  verdict "$sdc names" {}
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
# and the rest of the timer's own check.
tee -variable setup {check_setup -verbose}
verdict "$sdc check_setup" [lsearch -all -inline -not [split [string trim $setup] \n] {}]

# MACROS
# Fixed, inside the die, on the manufacturing grid, every signal pin centred
# on a track of its layer, and clear of one another.
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set shape [$iterm getBBox]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on_track [expr {([$shape yMin] + [$shape yMax]) / 2 in [$tracks getGridY]}]
    } else {
      set on_track [expr {([$shape xMin] + [$shape xMax]) / 2 in [$tracks getGridX]}]
    }
    incr off_track [expr {!$on_track}]
  }
  if {$off_track} {
    lappend problems "$name has $off_track signal pins off their layer's tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax1 ay1 ax2 ay2
    lassign $second name_b bx1 by1 bx2 by2
    if {$name_a < $name_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      lappend problems "$name_a overlaps $name_b"
    }
  }
}
verdict macros $problems

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  verdict placement [list $message]
} else {
  verdict placement {}
}

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend problems "[$net getName]: $message"
    }
  }
}
verdict supplies $problems

if {$failures} {
  error "$failures flow checks failed"
}
