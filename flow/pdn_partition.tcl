source flow/load.tcl
load_design $level_dir/3_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails and M2 followpins under every row, M5 pairs across the rows and M6
# pairs along the partition. The M6 straps are the partition's supply pins,
# which the top meets with M7 straps. Widths and spacings are those of the
# kit's own grid, whose via arrays from M1 to M6 pass its rules.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH_UM) -offset [expr {$::env(PDN_M5_PITCH_UM) / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH_UM) -offset [expr {$::env(PDN_M6_PITCH_UM) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's VDD and VSS pins are M4 stripes across its width. Two M5 pairs
# over each SRAM, half its width apart, cross every stripe and reach the M6
# straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -orient R0 -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# REPORT
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $level_dir/reports/4_pdn.$net.rpt
}

write_db $level_dir/4_pdn.odb
