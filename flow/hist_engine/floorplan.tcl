source flow/load.tcl
source flow/hist_engine/top_common.tcl
load_design $level_dir/2_scan.odb

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(KIT_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(KIT_SITE)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# MACROS BY MASTER
set partitions [instances_of hist_partition]
set banks [instances_of fakeram7_64x28]
set sensor [lindex [instances_of pm_sensor] 0]
if {[llength $partitions] != 4 || [llength $banks] != 8 || $sensor eq ""} {
  error "expected 4 partitions, 8 bank SRAMs and one sensor, found [llength $partitions], [llength $banks] and [llength $sensor]"
}

set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set sensor_master [[$block findInst $sensor] getMaster]
set sensor_width [um [$sensor_master getWidth]]
set sensor_height [um [$sensor_master getHeight]]

# OUTLINE
set pin_pitch [layer_pitch M4]
set margin_north [snap_up $::env(FLOORPLAN_MARGIN_NORTH_UM) $row_height]
set margin_side [snap_up $::env(FLOORPLAN_MARGIN_SIDE_UM) $pin_pitch]
set channel [snap_up $::env(FLOORPLAN_CHANNEL_UM) $row_height]
set die_width [snap_up [expr {2 * $margin_side + $partition_width}] $site_width]

set sensor_halo $::env(FLOORPLAN_SENSOR_HALO_UM)
set sensor_keepout_width [expr {$sensor_width + 2 * $sensor_halo}]
set sensor_keepout_height [expr {$sensor_height + 2 * $sensor_halo}]

set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "fakeram7_64x28"} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The band is the largest of three heights: the top's cells and bank SRAMs at the specification's utilisation
# over the block's width, the sensor's keep-out with rows beside it, and the height at which the east side, which
# holds the SRAMs, stays at that utilisation on its own while the cells spread evenly over the band.
set utilisation [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set bank_halo $::env(FLOORPLAN_BANK_HALO_UM)
set bank_keepout [expr {8 * ($bank_width + 2 * $bank_halo) * ($bank_height + 2 * $bank_halo)}]
set sensor_keepout [expr {$sensor_keepout_width * $sensor_keepout_height}]
set band_for_area [expr {(($cell_area + $bank_area) / $utilisation + $sensor_keepout + $bank_keepout - $bank_area) / $die_width}]
set band_for_sensor [expr {$sensor_keepout_height + $::env(FLOORPLAN_SENSOR_SIDE_ROWS) * $row_height}]

set west_width [expr {$die_width / 2 + $::env(FLOORPLAN_SENSOR_OFFSET_UM) - $sensor_keepout_width / 2}]
set east_width [expr {$die_width - $west_width - $sensor_keepout_width}]
set band_height [snap_up [expr {max($band_for_area, $band_for_sensor)}] [expr {2 * $row_height}]]
while {1} {
  set west_rows [expr {$west_width * $band_height}]
  set east_rows [expr {$east_width * $band_height - $bank_keepout}]
  set beside_rows [expr {$sensor_keepout_width * ($band_height - $sensor_keepout_height)}]
  set east_cells [expr {$cell_area * $east_rows / ($west_rows + $east_rows + $beside_rows)}]
  if {$east_cells + $bank_area <= $utilisation * ($east_rows + $bank_area)} {
    break
  }
  set band_height [expr {$band_height + 2 * $row_height}]
}
set band_for_east $band_height

# Partitions are stacked from the south. Each origin lies on the row grid and puts the partition's M4 pins, mirrored
# or not, on the M4 tracks, which the partition and the top lay out alike from their origins.
set pin_box [[lindex [[$partition_master findMTerm {lit_in_data[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
set track_offset [expr {fmod($pin_centre, $pin_pitch)}]
proc aligned_y {y orient} {
  global row_height pin_pitch pin_centre track_offset partition_height
  set y [snap_up $y $row_height]
  for {set step 0} {$step < 16} {incr step} {
    set pin_y [expr {$orient eq "MX" ? $y + $partition_height - $pin_centre : $y + $pin_centre}]
    set tracks [expr {($pin_y - $track_offset) / $pin_pitch}]
    if {abs($tracks - round($tracks)) < 1e-3} {
      return $y
    }
    set y [expr {$y + $row_height}]
  }
  error "no origin near $y um puts the partition pins on the M4 tracks"
}

set partition_orient {R0 R0 MX MX}
set y3 [aligned_y 0.0 MX]
set y2 [aligned_y [expr {$y3 + $partition_height + $channel}] MX]
set band_bottom [expr {$y2 + $partition_height}]
set y1 [aligned_y [expr {$band_bottom + $band_height}] R0]
set band_height [expr {$y1 - $band_bottom}]
set y0 [aligned_y [expr {$y1 + $partition_height + $channel}] R0]
set partition_y [list $y0 $y1 $y2 $y3]
set die_height [snap_up [expr {$y0 + $partition_height + $margin_north}] $row_height]
puts [format "Outline: cells %.1f um2, banks %.1f um2, band %.2f um (area %.2f, sensor %.2f, east side %.2f), die %.3f x %.3f um" \
  $cell_area $bank_area $band_height $band_for_area $band_for_sensor $band_for_east $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $::env(KIT_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# North to south: P0 and P1 at R0, the band, P2 and P3 mirrored, so that P1 and P2 face the band with their south edges.
foreach name $partitions y $partition_y orient $partition_orient {
  place_macro -macro_name $name -location [list $margin_side $y] -orientation $orient
}

set band_bottom [um [[[$block findInst [lindex $partitions 2]] getBBox] yMax]]
set band_top [um [[[$block findInst [lindex $partitions 1]] getBBox] yMin]]
set centre_x [expr {$die_width / 2}]

# SENSOR
# R0 only: the sensor cannot be turned by 90 degrees. Its halo touches P1 and leaves the rows beside it
# to the south, which its pins face.
set sensor_x [snap_near [expr {$centre_x + $::env(FLOORPLAN_SENSOR_OFFSET_UM) - $sensor_width / 2}] $pin_pitch]
set sensor_y [expr {$band_top - $sensor_halo - $sensor_height}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0

# BANK SRAMS
# Four columns east of the merge adder, one per symbol lane j; bank 0 in the north row, bank 1 in the south row.
# Pins face west into the gap in front of each column.
set bank_gap $::env(FLOORPLAN_BANK_GAP_UM)
set bank_pitch [expr {$bank_width + $bank_gap}]
set bank_east [expr {$die_width - $margin_side - $::env(FLOORPLAN_HIST_STRIP_UM)}]
set bank_west [expr {$bank_east - 4 * $bank_pitch + $bank_gap}]
set bank_row_gap [expr {4 * $row_height}]
set bank_middle [snap_near [expr {($band_top + $band_bottom) / 2}] $row_height]
set bank_row_y [list [expr {$bank_middle + $bank_row_gap / 2}] [expr {$bank_middle - $bank_row_gap / 2 - $bank_height}]]
foreach name $banks {
  regexp {(\d+)\D+(\d+)\D*$} $name -> bank lane
  set x [snap_near [expr {$bank_west + $lane * $bank_pitch}] $pin_pitch]
  place_macro -macro_name $name -location [list $x [lindex $bank_row_y $bank]] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# HALOS AND ROWS
# Instance halos cut the rows, so no tap or filler lands in them; a hard blockage keeps the global placer out too.
set dbu [$block getDbUnitsPerMicron]
set sensor_inst [$block findInst $sensor]
set halo [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor_inst $halo $halo $halo $halo
set sensor_box [$sensor_inst getBBox]
create_blockage -region [list [expr {[um [$sensor_box xMin]] - $sensor_halo}] [expr {[um [$sensor_box yMin]] - $sensor_halo}] \
  [expr {[um [$sensor_box xMax]] + $sensor_halo}] [expr {[um [$sensor_box yMax]] + $sensor_halo}]]

set halo [expr {round($bank_halo * $dbu)}]
foreach name $banks {
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

cut_rows -halo_width_x 0 -halo_width_y 0

# Channels between partitions are plain, so their rows go entirely.
foreach {north south} [list [lindex $partitions 0] [lindex $partitions 1] [lindex $partitions 2] [lindex $partitions 3]] {
  set channel_top [[[$block findInst $north] getBBox] yMin]
  set channel_bottom [[[$block findInst $south] getBBox] yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $channel_bottom && [$box yMin] < $channel_top} {
      odb::dbRow_destroy $row
    }
  }
  create_blockage -region [list 0 [um $channel_bottom] $die_width [um $channel_top]]
}

# The strip under P3 only puts its pins on the tracks and holds no cells. The lowest row goes in any case, since
# its VSS rail would straddle the die edge, where no via can reach it.
set south_edge [expr {max([[[$block findInst [lindex $partitions 3]] getBBox] yMin], [$site getHeight])}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $south_edge} {
    odb::dbRow_destroy $row
  }
}

# A row that touches a partition's north or south edge goes too. Its outer rail would lie on the edge, where the M5
# straps end and no via reaches it, and the flow's own drop analysis read 61 mV on that rail under the band.
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {([$row_box yMin] == [$box yMax] || [$row_box yMax] == [$box yMin])
        && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} {
      odb::dbRow_destroy $row
    }
  }
}

# Rows in the side margins stop one site short of a partition. Cut at its edge, a margin row ended 24 nm from the
# partition's own cells, whose fins lie a row's mirror away from the margin cells' fins at the same height, and
# the two sets of fins broke the exact fin pitch (FIN.S.1) along every partition's west and east edges.
set site_dbu [$site getWidth]
set trimmed 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    if {[$row_box xMax] <= [$box xMin] && [$box xMin] - [$row_box xMax] < $site_dbu} {
      set sites [expr {$sites - 1}]
    } elseif {[$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] < $site_dbu} {
      set x [expr {$x + $site_dbu}]
      set sites [expr {$sites - 1}]
    } else {
      continue
    }
    set row_name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $site $x $y $orient HORIZONTAL $sites $site_dbu
    incr trimmed
  }
}
puts "$trimmed margin rows trimmed by a site beside the partitions"

tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# MARGINS
# The north and side margins hold the port buffers, which the clock tree step adds at the pins. Soft blockages keep
# the global placer's logic in the band, so that no register sits 60 um from the logic that it serves. The
# legaliser ignores them.
set margin_top [um [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
set partition_west [um [[[$block findInst [lindex $partitions 0]] getBBox] xMin]]
set partition_east [um [[[$block findInst [lindex $partitions 0]] getBBox] xMax]]
create_blockage -soft -region [list 0 $margin_top $die_width $die_height]
create_blockage -soft -region [list 0 0 $partition_west $die_height]
create_blockage -soft -region [list $partition_east 0 $die_width $die_height]

# PINS
# Stream data pins sit level with the partition pins that they feed, on the same layer, and reach into the die
# along it.
foreach port {lit_in_data lit_out_data} {
  foreach bterm [$block getBTerms] {
    if {![string match "${port}\\\[*" [$bterm getName]]} {
      continue
    }
    set iterm ""
    foreach candidate [[$bterm getNet] getITerms] {
      if {[[[$candidate getInst] getMaster] getName] eq "hist_partition"} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      error "[$bterm getName] reaches no partition pin"
    }
    set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$pin_box getTechLayer] getName]
    set y [expr {([um [[$iterm getBBox] yMin]] + [um [[$iterm getBBox] yMax]]) / 2}]
    set edge_x [expr {$port eq "lit_in_data" ? 0.0 : $die_width}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $edge_x $y] -pin_size {0.1 0.024} -force_to_die_boundary
  }
}

place_pin -pin_name core_clk -layer $::env(FLOORPLAN_PIN_LAYER_VERTICAL) -location [list [snap_near $centre_x $pin_pitch] $die_height] \
  -pin_size {0.024 0.1} -force_to_die_boundary

set register_west [expr {$margin_side + $::env(FLOORPLAN_REGISTER_PINS_WEST_UM)}]
set register_east [expr {$margin_side + $::env(FLOORPLAN_REGISTER_PINS_EAST_UM)}]
set sensor_centre [expr {([um [$sensor_box xMin]] + [um [$sensor_box xMax]]) / 2}]
set_io_pin_constraint -region "top:$register_west-$register_east" -pin_names [get_ports {reg_*}]
set_io_pin_constraint -region "top:[expr {$sensor_centre - 5}]-[expr {$sensor_centre + 5}]" \
  -pin_names [get_ports {sensor_clk sensor_rst_n sensor_alarm}]
# A scan port of a partition chain whose partition pin lies at the partition's west or east end stands at that end
# of the north edge, so that its wire runs straight up over the partitions on M7. From the middle of the edge, P0's
# east scan output took 110 um of wire and five buffers and missed setup by 21 ps at global route.
set scan_west {}
set scan_east {}
set scan_middle {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set group scan_middle
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "hist_partition"} {
      set x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      if {$x < $centre_x - 30} {
        set group scan_west
      } elseif {$x > $centre_x + 30} {
        set group scan_east
      }
    }
  }
  lappend $group [$bterm getName]
}
set_io_pin_constraint -region "top:$margin_side-[expr {$register_west - 0.5}]" -pin_names [get_ports $scan_west]
set_io_pin_constraint -region "top:[expr {$die_width - $margin_side - 8}]-[expr {$die_width - $margin_side}]" \
  -pin_names [get_ports $scan_east]
set_io_pin_constraint -region "top:[expr {$centre_x - 14}]-[expr {$centre_x - 2}]" -pin_names [get_ports $scan_middle]
set_io_pin_constraint -region "top:[expr {$centre_x + 1}]-[expr {$centre_x + 5}]" -pin_names [get_ports {core_rst_n scan_en}]
set_io_pin_constraint -region "left:[expr {$band_bottom + 2}]-[expr {$band_top - 2}]" -pin_names [get_ports {lit_in_valid lit_in_ready}]
set_io_pin_constraint -region "right:[expr {$band_bottom + 1}]-[expr {$band_top - 1}]" \
  -pin_names [get_ports {lit_out_valid lit_out_ready hist_*}]
# North pins keep off the M5 supply pairs, which run up to the north edge, with three tracks' room on either side.
# With one track, the router's wire from a pin on the pair's west edge still shorted to VSS.
set strap_pair 0.312
set exclusions {}
for {set x $::env(PDN_M5_OFFSET_UM)} {$x < $die_width} {set x [expr {$x + $::env(PDN_M5_PITCH_UM)}]} {
  lappend exclusions -exclude top:[expr {$x - 3 * $pin_pitch}]-[expr {$x + $strap_pair + 3 * $pin_pitch}]
}
place_pins -hor_layers $::env(FLOORPLAN_PIN_LAYER_HORIZONTAL) -ver_layers $::env(FLOORPLAN_PIN_LAYER_VERTICAL) -min_distance 2 -min_distance_in_tracks \
  {*}$exclusions

# RESET SYNCHRONISERS
# Each domain's synchroniser flops stand fixed in the band's top row under their reset pin. Left to the global
# placer, they were drawn over the partitions toward the pins and legalised into the die's corners, 100 um from
# the logic that they reset and from their clock tree.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend rows [list [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $step)) * $step}]
    for {} {$left + $width <= [$box xMax]} {incr left $step} {
      set free 1
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isPlaced] && $other ne $inst && [$other_box xMin] < $left + $width && [$other_box xMax] > $left
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near ($x, $y)"
}

set top_row_y [expr {round(($band_top - 1.5 * [um [$site getHeight]]) * $dbu)}]
foreach group $::env(FLOORPLAN_RESET_SYNCHRONISERS) {
  set flops [lassign $group port]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no synchroniser flop $name"
    }
    place_in_row $inst $x $top_row_y
  }
}

write_db $level_dir/3_floorplan.odb
