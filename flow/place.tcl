source flow/load.tcl
load_design $level_dir/4_pdn.odb
set_wire_parasitics
read_constraints [lindex $::env(TIMING_SDCS) 0]

# Signals on M2 to M6, as in routing, so that the congestion estimate sees the
# layers that the router will use. M1 holds only the cells' pins. A level that
# routes higher names its own layers.
set routing_layers [expr {[info exists ::env(PLACE_ROUTING_LAYERS)] ? $::env(PLACE_ROUTING_LAYERS) : "M2-M6"}]
set_routing_layers -signal $routing_layers -clock $routing_layers

# PORT BUFFERS
# Every signal port meets a buffer of its own, which the placer then draws to
# the pin. The port budgets allow for it. The scan ports are still unused
# here and get theirs when the chains are stitched. A level that buffers its
# ports later leaves PLACE_PORT_BUFFER unset.
if {[info exists ::env(PLACE_PORT_BUFFER)]} {
  buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)
}

# GLOBAL PLACEMENT
# Timing-driven, so that the lane loops and the stream registers pull
# together, and routability-driven, so that the logic fanned out from each
# SRAM's west edge does not pile up at its pins.
tee -file $level_dir/reports/5_1_global_place.txt [list global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven]

# The timing-driven passes insert buffers.
global_connect

# PULLED INSTANCES
# A level may move some registers into a box of its own after global
# placement, such as the rows beside the pins that they serve, and the
# legaliser then fits them there. Each entry is a name, a box in um and the
# patterns of the instances that it takes. The placer, given the box as a
# region, diverged.
if {[info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name box patterns} $::env(PLACE_REGIONS) {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set moved {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend moved $inst
          break
        }
      }
    }
    # A pattern port:NAME takes the cells that drive that output port, back
    # through its buffers to the first gate.
    foreach pattern $patterns {
      if {![string match port:* $pattern]} {
        continue
      }
      foreach bterm [$block getBTerms] {
        if {![string match [string range $pattern 5 end] [$bterm getName]]} {
          continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq ""} {
            break
          }
          lappend moved $driver
          if {![string match BUF* [[$driver getMaster] getName]]} {
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
    # Buffers that global placement put on the moved cells' outputs go with
    # them, or the wire runs to the band and back.
    set buffers {}
    foreach inst $moved {
      set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
      for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
          if {$net eq "NULL"} {
            continue
          }
          foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
              lappend buffers $load
              lappend next [[$load findITerm Y] getNet]
            }
          }
        }
        set nets $next
      }
    }
    set moved [concat $moved $buffers]

    # Each cell goes to the x of the nearest port in its fan-in or fan-out,
    # within three cells, or stays at its own x inside the box.
    set count 0
    foreach inst [lsort -unique $moved] {
      lassign [$inst getLocation] x y
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      set seen {}
      for {set depth 0} {$depth < 3} {incr depth} {
        set port_x ""
        set next {}
        foreach net $nets {
          if {$net eq "NULL" || $net in $seen || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          lappend seen $net
          foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found pin_x pin_y
            if {$found} {
              set port_x $pin_x
            }
          }
          foreach iterm [$net getITerms] {
            foreach other [[$iterm getInst] getITerms] {
              lappend next [$other getNet]
            }
          }
        }
        if {$port_x ne ""} {
          set x $port_x
          break
        }
        set nets $next
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      $inst setLocation $x $y0
      incr count
    }
    if {!$count} {
      error "$name takes no instance"
    }
    puts "$name: $count instances moved into its box"
  }
}
write_db $level_dir/5_1_global_place.odb
