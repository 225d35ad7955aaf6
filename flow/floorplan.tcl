source flow/load.tcl
load_design $level_dir/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(KIT_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(KIT_SITE)]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# AREA
set cell_area 0
set macro_area 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] in $::env(MACRO_NAMES)} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# LANE SRAMS
# Each SRAM belongs to the lane whose index its hierarchical name carries.
set lane_srams [dict create]
foreach inst $srams {
  if {![regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "[$inst getName] names no lane"
  }
  dict set lane_srams $lane $inst
}
set lanes [dict size $lane_srams]
if {$lanes != 8 || [lsort -integer [dict keys $lane_srams]] ne {0 1 2 3 4 5 6 7}} {
  error "expected one SRAM for each of lanes 0 to 7, found lanes [lsort -integer [dict keys $lane_srams]]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# OUTLINE
# Eight tiles of equal width west to east, then the east strip. The die adds
# a margin south and north of the rows, so that the outermost rails and their
# vias lie inside it, and the south pins stand in that margin.
set margin [um $::env(FLOORPLAN_CORE_MARGIN_UM)]
set core_height [expr {$::env(FLOORPLAN_ROWS) * $row_height}]
set height [expr {$core_height + 2 * $margin}]
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set east_strip [snap_down [um $::env(FLOORPLAN_EAST_STRIP_UM)] $site_width]
set tile [expr {int(ceil(($core_area / $core_height - $east_strip) / $lanes / $site_width)) * $site_width}]

# A speed grade takes the outline of the release whose slot it fills, so it
# may give the tile's width, which then stands whatever its netlist's area.
if {[info exists ::env(FLOORPLAN_TILE_UM)] && $::env(FLOORPLAN_TILE_UM) ne ""} {
  puts [format "Tile %.3f um from the area, %.3f um given" [expr {$tile / double($::dbu)}] $::env(FLOORPLAN_TILE_UM)]
  set tile [expr {round([um $::env(FLOORPLAN_TILE_UM)] / double($site_width)) * $site_width}]
}
set width [expr {$lanes * $tile + $east_strip}]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

initialize_floorplan \
  -site [$site getName] \
  -die_area [list 0 0 [microns $width] [microns $height]] \
  -core_area [list 0 [microns $margin] [microns $width] [microns [expr {$margin + $core_height}]]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# SRAM PLACEMENT
# Each SRAM stands at R0 at the east end of its tile, its pins facing the
# lane logic in the gap to its west, and touches the north edge so that the
# rows south of it run unbroken along the partition. Its origin lies on the
# site grid in x and on the M4 track pitch in y, which puts every pin on an
# M4 track.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set sram_y [snap_down [expr {$height - $sram_height}] $m4_pitch]
set halo_west [um $::env(FLOORPLAN_HALO_WEST_UM)]
set halo_east [um $::env(FLOORPLAN_HALO_EAST_UM)]
set halo_south [um $::env(FLOORPLAN_HALO_SOUTH_UM)]
set keepouts {}
dict for {lane inst} $lane_srams {
  set x [snap_down [expr {($lane + 1) * $tile - $sram_width - $halo_east}] $site_width]
  $inst setOrient R0
  $inst setOrigin $x $sram_y
  $inst setPlacementStatus FIRM
  lappend keepouts [list [expr {$x - $halo_west}] [expr {$sram_y - $halo_south}] \
    [expr {$x + $sram_width + $halo_east}] $height]
}

# KEEP-OUTS
# Rows are cut around each SRAM and its halo, which differs by side, and row
# ends are kept on the site grid.
proc cut_rows_around {keepouts min_width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set cuts {}
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < $row_x2 && $x2 > $row_x1} {
        lappend cuts [list $x1 $x2]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set start $row_x1
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lappend segments [list $start [lindex $cut 0]]
      set start [expr {max($start, [lindex $cut 1])}]
    }
    lappend segments [list $start $row_x2]
    odb::dbRow_destroy $row
    set index 0
    foreach segment $segments {
      lassign $segment x1 x2
      set x1 [expr {$row_x1 + int(ceil(double($x1 - $row_x1) / $step)) * $step}]
      set sites [expr {($x2 - $x1) / $step}]
      if {$sites * $step >= $min_width} {
        odb::dbRow_create $block ${name}_$index $site $x1 $y $orient HORIZONTAL $sites $step
        incr index
      }
    }
  }
}
cut_rows_around $keepouts [um 1.08]

# TAPS
# Endcaps at both ends of every row segment cover the short rows beside the
# SRAMs. The rows are cut already, so the tool cuts nothing more.
tapcell \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -endcap_master $::env(KIT_TAP_CELL) \
  -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) \
  -halo_width_x 0 \
  -halo_width_y 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PINS
# West and east buses on M4, the south edge on M5, each pin on a track.
# lit_in_data and lit_out_data run bit 0 at the south end to bit 63 at the
# north end, so the top's stream wires stay straight across the channels.
proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lrange [$grid getGridPattern$direction 0] 0 2]
}

proc place_edge_pin {name edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "south"} {
    set layer M5
    lassign [track_grid $layer X] origin count step
  } else {
    set layer M4
    lassign [track_grid $layer Y] origin count step
  }
  set track [expr {$origin + round(double($position - $origin) / $step) * $step}]
  set layer_width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set depth [um 0.096]
  switch $edge {
    south { set box [list [expr {$track - $layer_width / 2}] [$die yMin] [expr {$track + $layer_width / 2}] [expr {[$die yMin] + $depth}]] }
    west { set box [list [$die xMin] [expr {$track - $layer_width / 2}] [expr {[$die xMin] + $depth}] [expr {$track + $layer_width / 2}]] }
    east { set box [list [expr {[$die xMax] - $depth}] [expr {$track - $layer_width / 2}] [$die xMax] [expr {$track + $layer_width / 2}]] }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$box
  $pin setPlacementStatus FIRM
}

proc place_bus {bus width edge first pitch} {
  for {set bit 0} {$bit < $width} {incr bit} {
    place_edge_pin "$bus\[$bit\]" $edge [expr {$first + $bit * $pitch}]
  }
}

set bus_pitch [expr {$height / 64 / $m4_pitch * $m4_pitch}]
set bus_first [expr {($height - 63 * $bus_pitch) / 2}]
place_bus lit_in_data 64 west $bus_first $bus_pitch
place_bus lit_out_data 64 east $bus_first $bus_pitch

# South edge. The stream controls sit at the west end under the lane
# registers that use them, lit_out_ready at the east end by the output FIFO,
# and the clock, reset and scan enable in the middle, where their trees
# start. Chain 0 runs from the west end to the middle and chain 1 from the
# middle to the east end. The merge bus is centred on the top's adder.
set m5_pitch [lindex [track_grid M5 X] 2]
set pin_pitch [expr {$::env(FLOORPLAN_PIN_TRACKS) * $m5_pitch}]
set middle [expr {$width / 2}]
set west_end [um 1.0]
set east_end [expr {$width - [um 1.0]}]
set index 0
foreach name {lit_in_valid lit_in_ready lit_count_en scan_in[0]} {
  place_edge_pin $name south [expr {$west_end + $index * $pin_pitch}]
  incr index
}
set index 0
foreach name {core_clk scan_en core_rst_n} {
  place_edge_pin $name south [expr {$middle - $index * 2 * $pin_pitch}]
  incr index
}
place_edge_pin scan_out[0] south [expr {$middle - [um 2.0]}]
place_edge_pin scan_in[1] south [expr {$middle + [um 2.0]}]
place_edge_pin scan_out[1] south [expr {$east_end - $pin_pitch}]
place_edge_pin lit_out_ready south $east_end

set merge_pins [list merge_start merge_busy merge_valid]
for {set bit 0} {$bit < 76} {incr bit} {
  lappend merge_pins "merge_data\[$bit\]"
}
set merge_first [expr {$middle + [um $::env(FLOORPLAN_MERGE_OFFSET_UM)] - ([llength $merge_pins] - 1) * $pin_pitch / 2}]
set index 0
foreach name $merge_pins {
  place_edge_pin $name south [expr {$merge_first + $index * $pin_pitch}]
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# REPORT
set tap_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(KIT_TAP_CELL)} {
    set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set report [open $level_dir/reports/3_floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" [microns $width] [microns $height]]
puts $report [format "core           %.3f x %.3f um" [microns $width] [microns $core_height]]
puts $report [format "tile           %.3f um" [microns $tile]]
puts $report [format "cells          %.1f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "taps           %.1f um2" [expr {$tap_area / $dbu / $dbu}]]
puts $report [format "SRAMs          %.1f um2" [expr {$macro_area / $dbu / $dbu}]]
puts $report [format "utilisation    %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $width / $core_height}]]
dict for {lane inst} $lane_srams {
  set box [$inst getBBox]
  puts $report [format "lane %d SRAM     %-40s at (%.3f, %.3f) %s" $lane [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $level_dir/3_floorplan.odb
