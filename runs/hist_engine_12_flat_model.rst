hist_engine run 12: the flat timing model and the ECO's partition nets
======================================================================

Run 12 rebuilt the top from the clock tree on with the scripts of commit
9a52059, in the folder of run 11 with ``THREADS=6`` (the stages up to
placement are run 11's, from the same scripts). It is no clean run. A clean
``make signoff`` of 9a52059 was started beside it and stopped once this run
had shown the misses below, which that run would have repeated.

What changed since run 11
-------------------------

- The ECO leaves the nets that a partition drives as routed where their
  endpoints meet hold, and the slew buffer on a partition output acts only
  over the kit's 320 ps.
- The block's timing model is written in ``sta`` from flat timing of both
  levels.
- The top's own scan ports get a port buffer at the pin beside the buffer
  that scan stitching left (a first attempt, which moved every lone port
  buffer to its pin, stopped the tree stage with DPL-0036 on a repeater that
  could not be legalised).

Results
-------

**Correction.** The make command of this run built the final database and
GDS but not the final SPEF (``hist_engine-gds`` does not need it), and the
folder kept run 11's ``6_final.spef``. The view check and flat timing below
read run 12's netlist with run 11's parasitics, so their figures are void;
the sign-off command extracts the layout itself, and its results stand. Run
13 repeated both on the right files.

The ECO kept four merge endpoints on partition nets (hold slack 12.2 to
14.9 ps at FF), added 44 hold buffers and no slew buffer, and routed 90 nets
again, clean after 6 iterations.

**View check (void, see above): every item passed.** The largest errors,
model minus flat, were at the register port's outputs:

.. code-block:: text

   PASS  SS register port clock-to-output, 33 pins: worst -3.9 ps at reg_rdata[11] (model 607.0, flat 610.9)
   PASS  SS scan clock-to-output, 11 pins: worst -3.4 ps at scan_out[8] (model 611.2, flat 614.6)
   PASS  FF register port clock-to-output, 33 pins: worst -4.9 ps at reg_rdata[11] (model 362.3, flat 367.3)
   tolerance 5.0 ps; 0 failed

Every arc through a partition agreed within 0.2 ps, and ``scan_out[8]``
within 3.4 ps (7.1 ps in run 11).

**Sign-off: electrical passed, slack failed.** The run was stopped after the
routing check, since its layout had been superseded; all checks that ran
passed but one:

.. code-block:: text

   fail setup/func/SS: -0.002979 ns (at least 0), u_partition_0/merge_data[50] to u_merge_adder.input_data_q[50]_reg/D; 1 of 4793 endpoints miss, by 0.002979 ns in all

**Flat timing (void, see above) failed hold at FF** by 4.5 ps at the inputs of one bank SRAM
(``u_bank_0.gen_ram[1]``, ``wd_in[0]``), and nine endpoints missed in all.
Setup held by 33.2 ps at SS. The worst clock edges were 45.8 / 40.4 /
38.8 ps at the top's registers (SS / TT / FF), 57.9 / 43.8 / 40.5 ps at the
partitions' and 162.8 / 149.6 / 142.7 ps at a bank SRAM's clock pin.

Causes
------

**merge_data[50].** The net from P0's pin ran through 18 repeaters round the
partition through the north margin, 640 ps from the pin to the register. The
slew repair after hold repair, added to the tree stage in 8b9dd14, found 22
wires over 200 um and put 86 repeaters on them; legalisation moves a repeater
placed over a partition into a margin. Run 09's tree stage, without that
repair, found two long wires. The repair is removed (commit 5bc1639).

**Bank SRAM taps.** The tap buffer for ``gen_ram[1]`` of both banks stood
beside its leaf buffer and drove the two SRAM clock pins, 57 fF, over 33 um,
a 91 ps edge at FF on this run's own parasitics before the ECO (hold slack
+27.0 ps there). The 143 ps edge and the hold miss above came from run 11's
wiring of that net, read against this run's netlist. A tap so far from its
SRAMs is still a weak point, so the tap buffer now stands at the middle of
its SRAMs' clock pins (commit 5bc1639).
