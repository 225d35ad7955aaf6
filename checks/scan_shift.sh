#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/hist_partition/6_final.v}
order=${2:-build/hist_partition/5_2_scan_chains.txt}
work=${3:-build/hist_partition/scan_shift}
partition_netlist=${4:-}
partition_order=${5:-}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"
for file in "$netlist" "$order"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# LEVEL
# The top's chains 0 to 7 run through the partitions, so the top needs the
# partition's netlist and chain order as well.
level=$(sed -n 's/^module[[:space:]]\+\([[:alnum:]_]\+\).*/\1/p' "$netlist" | head -1)
trace_files=()
sources=()
case "$level" in
  hist_partition)
    testbench=scan_shift_tb
    ;;
  hist_engine)
    testbench=scan_shift_top_tb
    if [ -z "$partition_netlist" ] || [ -z "$partition_order" ]; then
      echo "FAIL: the top needs the partition netlist and chain order as arguments 4 and 5"
      exit 1
    fi
    for file in "$partition_netlist" "$partition_order"; do
      [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
    done
    trace_files=("$partition_netlist" "$partition_order")
    sources=(views/fakeram7_64x28.sv tb/pm_sensor_stimulus.sv views/pm_sensor.sv "$partition_netlist")
    ;;
  *)
    echo "FAIL: $netlist holds module '$level', not hist_partition or hist_engine"
    exit 1
    ;;
esac

# CELL MODELS
# Yosys writes a model of every kit cell from its Liberty function, with
# registers on nonblocking assignments, so that a zero-delay clock tree does
# not race. The clock gate has no function there and comes from the project's own model.
if [ ! -s "$work/cells.v" ]; then
  script=""
  for lib in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{R,L,SL}VT_SS_nldm_2*.lib.gz "$kit"/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib; do
    script+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -l "$work/cells.log" -p "${script} write_verilog -noattr $work/cells.v"
fi

# CHAINS
# Each chain is traced in the netlist from scan_in to scan_out, through a
# partition's own netlist where it crosses one, and must follow the order that
# the flow stitched. Its length and inversion go to the testbench by its port
# bit.
trace_status=0
python3 checks/scan_shift_trace.py "$netlist" "$order" "${trace_files[@]}" > "$work/chains.txt" || trace_status=$?
grep -v '^CHAIN' "$work/chains.txt"
plusargs=()
count=0
while read -r word scan_in scan_out length invert; do
  [ "$word" = CHAIN ] || continue
  bit=${scan_in//[^0-9]/}
  plusargs+=("+length${bit}=${length}" "+invert${bit}=${invert}")
  count=$((count + 1))
done < "$work/chains.txt"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s "$testbench" \
  "$work/cells.v" checks/scan_shift_cells.sv views/fakeregfile_64x64.sv "${sources[@]}" "$netlist" "checks/$testbench.sv"
simulation_status=0
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" | tee "$work/scan_shift.log" || simulation_status=$?

if [ "$trace_status" -ne 0 ] || [ "$simulation_status" -ne 0 ] || grep -q '^FAIL' "$work/chains.txt" "$work/scan_shift.log" \
  || [ "$count" -eq 0 ] || [ "$(grep -c '^PASS' "$work/scan_shift.log")" -ne "$count" ]; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
