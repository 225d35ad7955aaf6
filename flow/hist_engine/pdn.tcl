source flow/load.tcl
source flow/hist_engine/top_common.tcl
load_design $level_dir/3_floorplan.odb
set block [ord::get_db_block]
set die_width [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
set partitions [instances_of hist_partition]

# UPPER LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, which stops every drop analysis (PSM-0021). The extraction rules' values
# are set here and kept in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NORTH EDGE ROW
# The top row's VSS rail would be centred on the die's north edge. The rail, its cuts and the pads of its via stacks
# up to M5 then reached 9 to 23 nm past the outline, into whatever the chip places there. The row goes with its taps,
# as the lowest row does at the south edge.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] != $die_top} {
    continue
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMin] || [$box yMax] > [$row_box yMax] || [$box xMin] < [$row_box xMin]
        || [$box xMax] > [$row_box xMax]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $::env(KIT_TAP_CELL)} {
      error "[$inst getName] stands in the row on the north edge"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbRow_destroy $row
}

# CORE GRID
# Rails reach the M7 straps through M5 and M6 straps wherever the top has rows: the band, the north margin and the
# side margins. M8 and M9 carry only power, and the M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH_UM) -offset $::env(PDN_M5_OFFSET_UM)
# One wide pair in each side margin, where the rows stop at the partitions. These straps alone feed the margin rows
# beside the partitions from the band, about 60 um away, so they take most of the margin's width. Each pair's via
# stacks leave an M4 pad on every rail row under it, and side pins on M4 run from the die's edge 0.1 um in on any
# row, rails included. The pairs therefore stand 0.396 um in from the edges: every pad then lies at least 0.29 um
# from every side pin, over four times the widest M4 spacing that the rules ask. At 0.096 um, a pad stood 14 nm from
# a pin on a rail's row.
set margin_pair_width 0.408
set margin_pair_spacing 0.096
set margin_pair_edge 0.396
set margin_pair_centre [expr {$margin_pair_edge + $margin_pair_width / 2}]
set margin_pair_span [expr {2 * $margin_pair_width + $margin_pair_spacing}]
add_pdn_stripe -grid top -layer M5 -width $margin_pair_width -spacing $margin_pair_spacing -offset $margin_pair_centre \
  -number_of_straps 1 -pitch $die_width
add_pdn_stripe -grid top -layer M5 -width $margin_pair_width -spacing $margin_pair_spacing \
  -offset [expr {$die_width - $margin_pair_edge - $margin_pair_span + $margin_pair_width / 2}] -number_of_straps 1 \
  -pitch $die_width

# M6 straps are cut by the partitions, so they are laid in the band and in the north margin only.
set band_bottom [um [[[$block findInst [lindex $partitions 2]] getBBox] yMax]]
set band_top [um [[[$block findInst [lindex $partitions 1]] getBBox] yMin]]
set margin_bottom [um [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
# In the band the pairs stand every 2.7 um, so that every bank SRAM (6 um high) has two of each under it. With one,
# the drop along the banks' M5 straps and through their few V5 cuts put the banks' pins 12.8 mV (VDD) and 14.5 mV
# (VSS) down at sign-off.
set m6_pitch 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {$band_bottom + 1.0}] \
  -number_of_straps [expr {int(($band_top - $band_bottom - 1.0) / $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {($margin_bottom + $die_height) / 2 - 0.336}] -number_of_straps 1

# The partitions draw most of the block's current through the M7 straps onto their M6 pins, and M8 straps every
# 5.4 um keep each M7 run short: with M7 and M8 pairs every 10.8 and 21.6 um the partitions' pins read 31 mV of
# drop at sign-off.
set m7_pitch $::env(PDN_M7_PITCH_UM)
set m7_width [expr {[info exists ::env(PDN_M7_WIDTH_UM)] ? $::env(PDN_M7_WIDTH_UM) : 0.544}]
if {![info exists ::env(PDN_M7_CORRIDOR_UM)]} {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -offset [expr {$m7_pitch / 4}]
} else {
  # The register port's wires run down from its north pins to the band on M7 over P0 and P1, and the merge buses
  # run up and down to it over P1 and P2. Pairs in those corridors keep narrower straps at the same places, or
  # none, so that the wires keep their tracks. Each corridor is given by its west and east edge and the width of
  # its straps, 0 for none.
  set next 0
  foreach {corridor_west corridor_east corridor_width} $::env(PDN_M7_CORRIDOR_UM) {
    set first [expr {int(ceil(($corridor_west - $m7_pitch / 4) / $m7_pitch))}]
    set last [expr {int(ceil(($corridor_east - $m7_pitch / 4) / $m7_pitch))}]
    if {$first > $next} {
      add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
        -offset [expr {$m7_pitch / 4 + $next * $m7_pitch}] -number_of_straps [expr {$first - $next}]
    }
    if {$corridor_width > 0} {
      add_pdn_stripe -grid top -layer M7 -width $corridor_width -pitch $m7_pitch \
        -spacing [expr {$m7_pitch / 2 - $corridor_width}] -offset [expr {$m7_pitch / 4 + $first * $m7_pitch}] \
        -number_of_straps [expr {$last - $first}]
    }
    set next $last
  }
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -offset [expr {$m7_pitch / 4 + $next * $m7_pitch}]
}

# M8 pairs are set so that a VDD and a VSS strap cross the sensor, which they feed through its own M7 straps.
set sensor [$block findInst [lindex [instances_of pm_sensor] 0]]
set sensor_centre_y [um [expr {([[$sensor getBBox] yMin] + [[$sensor getBBox] yMax]) / 2}]]
set m8_pitch $::env(PDN_M8_PITCH_UM)
set m8_width [expr {[info exists ::env(PDN_M8_WIDTH_UM)] ? $::env(PDN_M8_WIDTH_UM) : 1.2}]
set m8_offset [expr {fmod($sensor_centre_y - $m8_pitch / 4 - $m8_width / 2, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -offset $m8_offset
# The M9 straps end on the north and south edges. Without -extend_to_boundary pdngen runs a core grid's vertical
# straps half a rail width (9 nm) past the core area, which is the die here.
set m9_pitch $::env(PDN_M9_PITCH_UM)
set m9_width 1.6
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -offset [expr {$m9_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the deck's spacing between cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions' supply pins are M6 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hist_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# BANK SRAMS
# Supply pins are M4 bars across the SRAM. Wide M5 pairs 1.8 um apart cross them, eight to an SRAM, and meet the
# M6 straps above: the core grid's M5 alone left the banks' pins 22 mV down at SS, and four narrow pairs 13 mV.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x28 -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.096 -pitch 1.8 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# SENSOR
# The sensor's M5 supply pins run north to south, and its M6 obstruction leaves a slot over each one. Its own M7
# straps lie over the pins, drop through the slots and meet the core M8 straps. The M5 pins and M7 straps overlap
# along the sensor's whole height, and a via array as tall as that leaves an M6 pad beyond the deck's 0.64 um
# (M6.W.2), so each array takes four rows of cuts.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells pm_sensor -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M7 -width 0.288 -pitch 3.264 -spacing 1.344 -offset 0.732 -starts_with GROUND
add_pdn_connect -grid sensor -layers {M5 M7} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# BLOCK SUPPLY PINS
# pdngen also makes pin shapes of every strap and rail end on the die edge, the M9 straps' own ends included, so
# every shape but the full-height M9 straps is removed.
set die_height_dbu [[$block getDieArea] dy]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    set edge_boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] != $die_height_dbu} {
        lappend edge_boxes $box
      }
    }
    foreach box $edge_boxes {
      odb::dbBox_destroy $box
    }
  }
}

write_db $level_dir/4_pdn.odb
