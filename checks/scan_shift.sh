#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/hist_partition/6_final.v}
order=${2:-build/hist_partition/5_2_scan_chains.txt}
work=${3:-build/hist_partition/scan_shift}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"
for file in "$netlist" "$order"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# CELL MODELS
# Yosys writes a model of every kit cell from its Liberty function, with
# registers on nonblocking assignments, so that a zero-delay clock tree does
# not race. The clock gate has no function there and comes from our own model.
if [ ! -s "$work/cells.v" ]; then
  script=""
  for lib in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{R,L,SL}VT_SS_nldm_2*.lib.gz "$kit"/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib; do
    script+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -l "$work/cells.log" -p "${script} write_verilog -noattr $work/cells.v"
fi

# CHAINS
# Each chain is traced in the netlist from scan_in to scan_out and must
# follow the order that the flow stitched. Its length and inversion go to the
# testbench.
python3 checks/scan_shift_trace.py "$netlist" "$order" > "$work/chains.txt" || true
grep -v '^CHAIN' "$work/chains.txt"
plusargs=()
index=0
while read -r word scan_in scan_out length invert; do
  [ "$word" = CHAIN ] || continue
  plusargs+=("+length${index}=${length}" "+invert${index}=${invert}")
  index=$((index + 1))
done < "$work/chains.txt"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/cells.v" checks/scan_shift_cells.sv views/fakeregfile_64x64.sv "$netlist" checks/scan_shift_tb.sv
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" | tee "$work/scan_shift.log"

if grep -q '^FAIL' "$work/chains.txt" "$work/scan_shift.log" || [ "$(grep -c '^PASS' "$work/scan_shift.log")" -ne "$index" ] || [ "$index" -eq 0 ]; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
