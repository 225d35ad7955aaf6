include = "signoff/hist_engine.limits.toml"
design = "$build/reading/design.json"

# The build folder, which -D build=FOLDER points elsewhere. The design is
# release 1.0 with both patches in eco/ applied to a copy of its sources.
[vars]
build = "build"

[files]
synth = "$build/reading/1_synth.v"
odb = "$build/reading/6_final.odb"
gds = "$build/reading/6_final.gds"

# FROZEN
# The ECO starts from release 1.1's final top, and the two NOR2s that it
# replaces are the cells it removes. The plan derives the goals (Release
# 1.1.1, Goals).
[frozen]
start = "$build/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_23063_", "_23073_"]
reason = "the NOR2s that gave the two registers their reset, each replaced by an inverter at its place"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hist_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_engine.shift.sdc"]

# MACROS
[[macro]]
name = "hist_partition"
lef = "$build/hist_partition/hist_partition.lef"
gds = "$build/hist_partition/6_final.gds"
lib = { slow = "$build/hist_partition/hist_partition_slow.lib", typical = "$build/hist_partition/hist_partition_typical.lib", fast = "$build/hist_partition/hist_partition_fast.lib" }

# Kit SRAMs with our own models, since the kit's have other pins or none.
[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["views/fakeram7_64x28.sv"]

# The sensor is a black box with no layout of its own.
[[macro]]
name = "pm_sensor"
lef = "views/pm_sensor.lef"
lib = { slow = "views/pm_sensor_slow.lib", typical = "views/pm_sensor_typical.lib", fast = "views/pm_sensor_fast.lib" }
model = ["views/pm_sensor.sv"]

# PORT BUDGETS
# The specification's budgets bind the functional mode. Shift mode keeps the
# same delays at the functional ports, and the scan ports have the register
# port's budget in both modes, as they sit beside it on the north edge.
[[timing.port]]
name = "lit_in_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "lit_out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "hist_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.55]

# CROSSINGS
# Registers go by their flop names in the netlist. The sensor reset synchroniser's
# output flop takes the name of the top's sensor_reset_n net.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserts asynchronously at the pin and is released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["sensor_rst_n"]
reason = "asserts asynchronously at the pin and is released through the sensor reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.request_q_reg"]
reason = "four-phase transfer request into the sensor domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.acknowledge_q_reg"]
reason = "transfer acknowledge back into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.toggle_q_reg"]
reason = "reading flag, which changes once for each reading"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_interface.alarm_q_reg"]
reason = "alarm level into ALARM"

[[crossing]]
scheme = "synchroniser"
from = ["sensor_reset_n_reg"]
reason = "sensor domain out of reset, which the core needs before it takes readings and the alarm"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.transfer_q*_reg"]
reason = "loaded only at a launch, before the request rises, and held until the acknowledge is seen; the synchronised request loads the sensor side from it"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_interface.reading_hold_q*_reg"]
reason = "loaded with each reading in the cycle the flag changes, and held for at least one sensor period; the synchronised flag loads SENSOR_READING from it"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hist_data[21]", "hist_data[22]", "hist_data[23]", "hist_data[45]", "hist_data[46]", "hist_data[47]",
         "hist_data[69]", "hist_data[70]", "hist_data[71]", "hist_data[93]", "hist_data[94]", "hist_data[95]"]
reason = "bits 23:21 of each 24-bit count field are zero: a count is at most 65535 x 32 = 2,097,120, which fits in 21 bits (interface, Histogram stream)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a bit above 15: BLOCK_BEATS ignores bits 31:16 of a write, and CTRL, SENSOR_TRIM and ALARM use fewer (interface, Registers)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# REBUILT VIEWS
# The committed sensor views against what their generators write again
# (make pm_sensor-views).
[[rebuilt]]
committed = "views/pm_sensor.lef"
built = "$build/pm_sensor/views/pm_sensor.lef"

[[rebuilt]]
committed = "views/pm_sensor_*.lib"
built = "$build/pm_sensor/views/pm_sensor_*.lib"

# GOALS
# What the ECO may change, as derived in the plan (Release 1.1.1, Goals).
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
