include = "signoff/hist_engine_1200.limits.toml"
design = "$build/grade_1200/design.json"

# The build folder, which -D build=FOLDER points elsewhere. The grade builds
# in a folder of its own under it.
[vars]
build = "build"

[files]
synth = "$build/grade_1200/hist_engine/1_synth.v"
odb = "$build/grade_1200/hist_engine/6_final.odb"
gds = "$build/grade_1200/hist_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hist_engine_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_engine_1200.shift.sdc"]

# MACROS
[[macro]]
name = "hist_partition"
lef = "$build/grade_1200/hist_partition/hist_partition.lef"
gds = "$build/grade_1200/hist_partition/6_final.gds"
lib = { slow = "$build/grade_1200/hist_partition/hist_partition_slow.lib", typical = "$build/grade_1200/hist_partition/hist_partition_typical.lib", fast = "$build/grade_1200/hist_partition/hist_partition_fast.lib" }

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
# port's budget in shift mode, as they sit beside it on the north edge.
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
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 0.55]

# In the functional mode the chip reads no scan_out, and the scan ports take
# the east stream's budget, which the path from P3's chain ends meets.
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.45]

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

# In the functional mode scan_en is 0, so no scan_in value reaches a
# register, and the constraints leave scan_in untimed for setup there.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan_en is 0 in this mode, so every scan flop takes its D input; the equivalence check holds the netlists, with scan_en at 0, to the RTL, in which scan_in drives nothing; shift mode times scan_in"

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
built = "$build/grade_1200/pm_sensor/views/pm_sensor.lef"

[[rebuilt]]
committed = "views/pm_sensor_*.lib"
built = "$build/grade_1200/pm_sensor/views/pm_sensor_*.lib"
