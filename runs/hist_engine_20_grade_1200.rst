hist_engine run 20: first top of the 1,200 MHz grade
====================================================

The grade's top, built with ``make GRADE=1200`` in ``build/grade_1200_p2``
from partition run 09's final views (held with ``make -o``, since the
partition's budgets changed while it ran) and the grade's top grid, and
signed off with ``--record``. It took 80 minutes with 8 threads, 28 of them
in detailed routing and 38 in the ECO. An earlier top (run 19) ran on
partition run 08's views, which were 0.86 um too wide; its first tries
stopped in the tree stage, once on interim partition views from a placed
database without a tree, which carried 1,449 ps of clock insertion and made
the tree builder add 264 delay buffers, and twice in repair on a global
route (RSZ-0074 on stale guides, GRT-0232 with an incremental route). Run 19
was stopped once run 09's partition was ready.

.. code-block:: text

   worst slack max 10.4
   STAGE 6_1_cts: SS setup -1.2 tns -1.2 hold 23.7; FF setup 93.3 tns 0.0 hold 9.1
   STAGE 6_2_global_route: SS setup -26.3 tns -56.9 hold -6.5; FF setup 83.8 tns 0.0 hold -10.5
   STAGE 6_5_eco_before: SS setup -11.4 tns -23.0 hold -4.4; FF setup 87.9 tns 0.0 hold -10.8
   STAGE 6_final_extracted: SS setup -74.0 tns -465.4 hold 20.5; FF setup 50.6 tns 0.0 hold -3.2; cells 16232 SLVT 1.9%

Placement met 833 ps with repair against ideal clocks, and the tree stage
closed to -1.2 ps. The five port reset copies took ``reg_rdata`` from -86.9 ps
in run 19 to -26.3 ps at global route. The ECO then made setup worse: it put
92 hold buffers beside their endpoints, and those on the register port's
inputs sit after the 90 um wire from the north pins to the register file in
the band, where a BUFx2 with a 130 ps edge at its input took 169 ps at SS.

Sign-off, run without ``--release``:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_partition_3.scan_in[1] (core_clk)
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst eco_slew_13172/A 0.4182 ns (at most 0.32), eco_slew_03171/A 0.3465 ns
   FAIL  slack        fail setup/func/SS: -0.097403 ns, reg_wdata[14] to u_register_file.write_data_q[14]_reg/D; 11 of 4823 endpoints miss
   FAIL  clocks       fail slew/func/TT: 60.221 ps (at most 60), u_register_file.write_data_q[9]_reg/CLK; 1 of 2162 pins over

Causes, and what the next top takes from them:

- Register port. Its pins stand on the north edge and its registers in the
  band, about 90 um south, across P0 and P1. At 833 ps the register port
  has 253 ps inside the block, and its registers' leaf is 45 ps early
  against the mean at SS and late at FF, so setup at SS and hold at FF pull
  the same paths apart. The registers that face the pins (the input
  registers and ``read_data_q`` with its gates and reset copies) belong in
  the north margin's rows beside the pins, where the long wire moves inside
  a register-to-register path with a whole cycle.
- The same leaf's edge is 60.2 ps at TT and 65.3 ps at SS (flat timing), with
  a repair buffer inside the clock net. Moving those registers changes the
  leaf; the leaf-drive step must then hold it to 54 ps.
- Two merge outputs of P0 and P3 reach the band on M7 with edges of 346 and
  418 ps at SS at the input of the ECO's slew buffers. The partition drives
  its outputs through BUFx2 port buffers; a stronger one at the merge and
  stream outputs sharpens them.
- ``scan_in`` in ``func`` is left untimed for setup, which the crossing
  check reads as an asynchronous input. The configuration now lists it
  (scheme static, the equivalence proof as its reason).

Own checks on this database: floorplan passed (band east of the sensor
58.5%, partition 56.8%, top 49.4%, within the grade's 64.8%), SLVT 1.9% at
the top and 3.1% in the partition, both scan checks passed (875 and 874 flops
a partition chain, 1,055 a top core chain, 34 the sensor's), and the
partition's scan shift passed with its chain order traced from the final
database, since the partition's stitch file had been rewritten by a
restarted build. Flat timing failed in all six mode and corner runs: func
setup -73.8 ps at SS, hold -1.3 ps (func) and -3.5 ps (shift) at FF, and the
register port's leaf over the 54 ps bar.

The view check on this database's views at 833 ps passed 79 of 82 items. The
grade's functional models hold no setup arc at ``scan_in``, since the
functional constraints leave it untimed for setup, and the late model's
latest clock-to-output at ``reg_rdata[30]`` at FF is 5.0 ps early against
flat timing, at the check's tolerance.

The next top (run 21) moves the register port's registers, its four reset
copies, the gates and buffers at ``reg_rdata`` and ``reg_ack`` and the
buffers that global placement put on their outputs into the north margin's
rows beside the pins (``PLACE_REGIONS`` in ``flow/grade_1200.mk``; the placer
diverged with the box as a region, so the cells are moved after global
placement and legalised there). Placed against ideal clocks, the register
port's inputs went from the band's wire to +175 ps, and the worst path of the
top is -4.5 ps, from ``ack_q`` to the read data registers through the read
mux in the band, a register-to-register path with a whole cycle.

Run 21's tree stage, started at landing, read the routed estimate before its
repair at -1,293 ps at SS: the moved input registers drive the write decode
in the band through their own weak outputs (``address_q[7]``'s QN on
107 fF, 465 ps with a 1,742 ps edge), so the long wire moved from the pins'
side to the registers' side without a driver for it. The tree stage's
repair buffers such nets; whether it recovers them, and whether the moved
registers need a stronger driver or only the read data side should move,
was to be read from run 21. That repair then stopped on the tool's own
error, as run 19's first start had, after about 30 minutes of buffering:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew1337/Y' and net 'net1335' at grid (67545, 84075): found route to 5 pins, expected 6

So run 21 ended in the tree stage. Moving the whole register port beside its
pins traded one long wire for many; the next attempt moves only the read
data side (``read_data_q``, its gates and copies), whose outputs are the
pins, and keeps the input registers in the band with the hold fixed before
the long wire.
