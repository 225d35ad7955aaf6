hist_partition run 06: scan shift through the final netlist
===========================================================

``checks/scan_shift.sh`` shifts a random pattern through both chains of the
partition's final netlist at once and compares what leaves ``scan_out`` with
what entered ``scan_in`` one chain length earlier. Every flop is an SDFH with
only QN, so each stage inverts and a chain of n flops inverts n times. The
script first traces each chain in the netlist from its scan input, through
the buffers that repair added, to its scan output, and holds the trace to the
order that the flow stitched. The simulation (Icarus) uses cell models that
Yosys writes from the kit's Liberty functions, with flops on nonblocking
assignments, so that the zero-delay clock tree does not race. The clock gate,
for which the Liberty has no function, uses the project's own model of the kit cell.

On the final netlist both chains pass:

.. code-block:: text

   PASS trace scan_in[0] scan_out[0]: 860 flops, 860 inversions
   PASS trace scan_in[1] scan_out[1]: 861 flops, 861 inversions
   PASS chain 0: 860 flops, 202 bits arrived intact
   PASS chain 1: 861 flops, 201 bits arrived intact
   scan shift: PASS

To see it fail, a copy of the netlist under build/ had the SI inputs of two
links of chain 0 swapped (flops 100 and 500 of the stitched order,
``gen_lane[1].u_lane.forward_q[10]_reg`` and
``u_merge_chain.west_sum_4_q[3]_reg``). Chain 0 then runs past 400 of its
flops, which form a loop of their own, and the check fails on both counts:

.. code-block:: text

   FAIL trace scan_in[0] scan_out[0]: differs from the stitched order at link 100 (460 flops traced, 860 stitched)
   chain 0: scan_out 0 after 862 edges, 1 expected
   FAIL chain 0: 860 flops, 95 of 202 bits wrong
   PASS chain 1: 861 flops, 201 bits arrived intact
   scan shift: FAIL

The shift runs in about 30 s. Not covered: capture cycles, and the clock
gate's behaviour outside shift, which the gate-level benches exercise.
