include = "signoff/hist_partition.limits.toml"
design = "designs/hist_partition.json"

[files]
synth = "build/hist_partition/1_synth.v"
odb = "build/hist_partition/6_final.odb"
gds = "build/hist_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hist_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_partition.shift.sdc"]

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
input_ns = [0.0, 0.50]

[[timing.port]]
name = "lit_in_valid"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "lit_out_ready"
input_ns = [0.0, 0.65]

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
output_ns = [0.0, 0.60]

[[timing.port]]
name = "merge_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.75]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
