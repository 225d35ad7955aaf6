hist_engine run 13: sign-off passes, flat hold misses by 0.5 ps
================================================================

Run 13 rebuilt the top from the clock tree on with the scripts of commit
5bc1639, in the folder of runs 11 and 12 with ``THREADS=6``; the partition
is partition run 07's layout, as rebuilt identically by run 09. It is no
clean run. A clean ``make signoff`` of 5bc1639 was started beside it.

What changed since run 12
-------------------------

- The tree stage no longer repairs slew after its hold repair. It found 2
  wires over 200 um, as run 09 did (22 in run 12), and the tree stage ended
  at +33.1 ps of setup on the placement estimate (-68.7 ps in run 12).
- Each bank SRAM clock tap stands at the middle of its SRAMs' clock pins.

Results
-------

Before the ECO, on the flow's own extraction, setup read +40.5 ps at SS and
hold -5.4 ps at FF. The ECO added 75 hold buffers, kept 8 merge endpoints on
partition-driven nets (hold slack 12.2 to 14.9 ps there), added no slew
buffer and routed 150 nets again, clean after its detailed route.

**Sign-off: SIGNOFF PASS** at ``hist_engine``, 30 checks, in a run with
``--record``, which wrote ``runs/signoff.csv``:

.. code-block:: text

   figures: ... cell_area_um2=2310.7 wire_length_um=95775 power_mw=264.91 period_ns=1 setup_slack_ns=0.04754 hold_slack_ns=0.008071 ...
   SIGNOFF PASS hist_engine: 30 passed; not applicable: frozen, antenna, faults, record

Setup +47.5 ps at SS (run 09: +39.4), hold +8.1 ps at FF (+14.2), clock slew
39.9 ps at TT at the worst register pin, port skew 28.3 ps, drop 1.35%.

**View check: every item passed**, on this run's own views. The largest
errors are at the register port's outputs, whose buffers stand in the band:
``reg_rdata[11]`` clock to output 3.8 ps early at SS and 4.8 ps at FF. Every
arc through a partition agreed within 0.2 ps.

**Flat timing failed hold at FF by 0.5 ps**, at
``u_merge_adder.input_data_q[259]_reg/D``, one of the 8 endpoints that the
ECO kept on their partition-driven nets with 12.2 ps of hold slack in the
top's own timing. Setup held by 31.4 ps at SS, hold by 14.0 ps at TT, and
shift by 12.7 ps at TT; shift also misses by 0.5 ps at FF on the same path.
The worst clock edges were 45.3 / 39.9 / 38.4 ps at the top's registers
(SS / TT / FF), 57.9 / 43.8 / 40.5 ps at the partitions' and 72.2 / 45.0 /
34.7 ps at a macro's clock pin (162.8 ps at a bank SRAM in run 12's tree, on
the void parasitics of that record).

The top's own timing reads partition-launched paths through the partition's
model, whose clock-to-output arcs hold one delay, the latest; flat timing
times the partition's own cells, whose earliest path is faster. On this
endpoint the two differ by 12.7 ps. The ECO's rule that keeps a
partition-driven net when its endpoint meets hold therefore needs that
difference as its margin, or the top's constraints an early derate on the
partition's arcs. Neither is in this run.

Not run on this layout: the final floorplan check, the scan chain and scan
shift checks, four-state on the netlist, the SLVT check and the drop at the
sensor's pins (the clean run of 5bc1639 runs them all).
