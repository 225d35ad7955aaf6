include = "signoff/hist_partition_1200.limits.toml"
design = "$build/grade_1200/hist_partition.json"

# The build folder, which -D build=FOLDER points elsewhere. The grade builds
# in a folder of its own under it.
[vars]
build = "build"

[files]
synth = "$build/grade_1200/hist_partition/1_synth.v"
odb = "$build/grade_1200/hist_partition/6_final.odb"
gds = "$build/grade_1200/hist_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hist_partition_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_partition_1200.shift.sdc"]

# MACROS
# The lane SRAM is the kit's, with our own model, since the kit's has other pins.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# Macros of the top level, which the testbench around the partition needs.
[[macro]]
name = "fakeram7_64x28"
model = ["views/fakeram7_64x28.sv"]

[[macro]]
name = "pm_sensor"
model = ["views/pm_sensor.sv"]

# PORT BUDGETS
# Derived from the top's floorplan in the partition's constraints, so that they
# hold in all four placements.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lit_in_data"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "lit_in_valid"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "lit_out_ready"
input_ns = [0.015, 0.60]

[[timing.port]]
name = "lit_in_ready"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lit_count_en"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "merge_start"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lit_out_data"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "merge_*"
output_ns = [0.0, 0.50]

# The scan ports keep the 1 GHz grade's budgets in shift mode. In the
# functional mode the chip reads no scan_out, and the budgets leave a chain
# end the time that it needs to its pin.
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.015, 0.75]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.015, 0.64]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.64]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
