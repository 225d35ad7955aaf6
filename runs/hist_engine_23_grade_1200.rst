hist_engine runs 22 to 25 and 27: the register port beside its pins, then below them
====================================================================================

Two development tops of the 1,200 MHz grade, the third and fourth attempts at
the register port, built in ``build/grade_1200_p4`` on partition run 09's
final views (held with ``make -o``), with 8 threads. Both placed the
register port's cells in a box of rows after global placement
(``PLACE_REGIONS``), and both ran with the ECO's new rule that a hold buffer
whose endpoint stands over 30 um from its net's driver goes beside the
driver (``ECO_HOLD_DRIVER_SIDE_UM``).

Run 22: the read side in the north margin
-----------------------------------------

Commit 74d510b: ``read_data_q``, ``ack_q``, the four register port reset
copies and the gates and buffers at ``reg_rdata`` and ``reg_ack`` moved into
the north margin beside the pins (x 3 to 66 um, seven rows); the input
registers stayed in the band, so that their outputs, which drive the write
decode, were not the long wires (run 21's cause).

.. code-block:: text

   worst slack max 5.8   (placement, ideal clocks)
   STAGE 6_1_cts_routed_before_repair: SS setup -587.2 tns -20586.9 hold -176.8
   STAGE 6_1_cts: SS setup -319.2 tns -1211.1 hold 27.7; FF setup -89.2 tns -131.3 hold 15.1
   STAGE 6_2_global_route: SS setup -1059.0 tns -9206.1 hold -5.1; FF setup -535.2 tns -1220.9 hold -8.5

The 75 register port pins stand within 8 um (x 53.8 to 61.5 um), and the
moved registers were placed at x 55 to 70 um in the seven rows beside them,
with 290 cells in the margin between x 45 and 75 um. Their local nets were
routed through the band and back: ``read_data_q[29]`` stands 6 um from its
pin gate, yet after the tree stage's repair its output passed 21 repeaters,
one of them at (38.7, 90.2) um in the band, before the gate (-319 ps). The
routed estimate also gave those registers up to 757 ps of clock latency
against a mean of 459 ps. Run 22 was stopped at the start of detailed
routing.

Run 23: the register port in the band's top rows
------------------------------------------------

Commits d777925 and 64ff55b: every register port register, the four reset
copies and the pin gates moved to the band's top rows below the pins, each
at the x of its pin (box x 40 to 76 um; first y 88 to 90.72 um, then y 84 to
90.72 um). That shortens every pin's wire to the 64 um crossing over P0 and
P1, against 90 to 115 um in run 20, where placement had put the register
file at the band's west end.

With the box in rows 88 to 90.7 um (run 23a), the tree stage read +9.1 ps
and the global route -6.2 ps at ``reg_rdata[7]``, whose reset copy stood on
a leaf that the stray-register step had loaded with 35 registers (104.8 ps
of edge before sizing, 91 ps at the copy's clock pin at global route). The
box was made taller (y 84 um) and the run restarted from placement:

.. code-block:: text

   worst slack max 8.7   (placement, ideal clocks)
   STAGE 6_1_cts: SS setup 0.8 tns 0.0 hold 22.0; FF setup 88.4 tns 0.0 hold 10.4
   STAGE 6_2_global_route: SS setup -99.1 tns -99.1 hold -0.5; FF setup 36.8 tns 0.0 hold 3.1
   STAGE 6_4_fill_extracted: SS setup -67.4 tns -67.4 hold -6.9; FF setup 57.1 tns 0.0 hold 1.7
   ECO: merge_data[47] at 385.5 ps gets eco_slew_0
   ECO: merge_data[229] at 336.1 ps gets eco_slew_1
   ECO: 66 hold buffers, 4 endpoints on macro-driven nets kept
   STAGE 6_final_extracted: SS setup -171.1 tns -867.2 hold 17.8; FF setup 14.2 tns 0.0 hold 12.1; cells 16110 SLVT 1.9%

At the global route every register port output met (+6.0 ps at worst) and
one input missed: ``reg_addr[5]``'s wire from its port buffer to
``address_q[5]`` was routed through the west margin on M2 to M4 (guides
from x 0.6 um, no M7), 39 fF behind a BUFx4, -99.1 ps. Its routed length
was about 200 um against 64 um straight. Release 1.0's top, as run 18 rebuilt
it, routed the same two inputs over 186 um (``reg_addr[5]``) and 206 um
(``reg_wdata[6]``) from their port buffers, which the 1 GHz budget absorbed.

The ECO put 13 of its 66 hold buffers beside their drivers at the pins'
side of the register port's wires, and that made the final miss: each was a
BUFx2 (the level's hold buffer), which then drove the whole 64 um wire
(337 ps at its own output, up to 418 ps at ``write_data_q[10]``), and the
register port's inputs went from +91 to +100 ps of setup before the ECO to
-171.1 ps after it (``write_data_q[9]``). The endpoints that took them had
-6.9 to +7.6 ps of hold before the ECO. The ECO now uses the level's buffer
for long wires there (BUFx4), and leaves such an endpoint that meets hold
alone while its setup slack is under the setup margin (b13658e); the release
run 26 was started before that change and has the BUFx2 rule.

Two merge outputs of P0 and P3 again read over 320 ps before the ECO
(``merge_data[47]`` and ``merge_data[229]``, routed 182 and 225 um, of
which only 3.5 and 32 um on M7); after the ECO's slew buffers and reroute
no merge output read over the limit in the flow's final report. In run 20's
final layout the two
such nets ran from P3's pins east along the channel between P3 and P2 on M4
and back west along the band's bottom on M2, about 208 um with no M7, while
release 1.1's top routed all 158 merge nets of P0 and P3 over the
partitions on M7 (131 um at most). The channel above P3's merge pins holds
only M7 and M8 supply straps and their vias; a VSS strap of the grade's
2.7 um M7 grid stands over ``merge_data[46]``'s pin, so its via stack must
jog on M6 in the 3.2 um channel.

Run 24: the first clean release run, stopped
--------------------------------------------

One clean ``make signoff`` from a fresh clone at 64ff55b, with ``build/``
linked to an empty folder and an empty ``HOME``, started at 05:28. Its grade
partition (partition run 11) failed sign-off on one net's slew (record of
partition runs 10 to 12). Its grade top, on that partition's views, read:

.. code-block:: text

   worst slack max 4.2   (placement, ideal clocks)
   STAGE 6_1_cts: SS setup -21.8 tns -425.0 hold -4.1; FF setup 91.5 tns 0.0 hold -7.8
   STAGE 6_2_global_route: SS setup -62.1 tns -861.3 hold -61.4; FF setup 52.4 tns 0.0 hold -63.1

``read_data_q[13]``'s clock pin had a 239 ps edge at SS and its
clock-to-output took 149 ps: the stray-register step, which moves a register
whose leaf buffer stands over 32 um away to the nearest leaf, had hung 106
registers of the register port's box on ``clknet_leaf_9``, one BUFx16f. The
tree builder puts every leaf buffer of that part of the band on rows near
y = 68 um, 16 to 22 um from the box, so most of the box's registers were
strays and all chose the same nearest leaf.

Run 24 was stopped at 07:05, with release 1.0's top in its ECO and the
grade's top in detailed routing, so that a second release run could start
with the two fixes below; its release 1.0 and 1.1 levels had not reached
sign-off.

Run 25: a bound on the leaves that strays join
----------------------------------------------

Commit cbfd3df: a leaf takes at most 24 stray registers
(``CTS_STRAY_LEAF_MAX``), and strays that find no leaf with room within
32 um get new leaves, at most 12 registers each, driven from the input of
the buffer that drove them. Development run in ``build/grade_1200_p5`` from
run 24's placed top and run 24's partition views, 8 threads:

.. code-block:: text

   82 stray registers moved to their nearest register leaf, 0 new leaves for the rest
   STAGE 6_1_cts: SS setup -17.2 tns -76.0 hold 27.4; FF setup 102.9 tns 0.0 hold 12.6
   STAGE 6_2_global_route: SS setup 3.7 tns 0.0 hold 15.7; FF setup 116.1 tns 0.0 hold 6.7

At the global route every path met at SS and FF, the register port's
inputs with +3.7 ps at worst (``address_q[5]``), for the first time in the
grade.

Run 25's ECO did not finish. Its first start, with b13658e's setup guard,
crashed inside OpenSTA (signal 11 in ``sta::Path::minMax``): the guard's
setup query timed the netlist after the first hold buffer and freed the
paths that the hold loop still held. The loop now reads every endpoint and
its hold slack first (84cf9c8). The second start stopped in its detailed
route with DRT-1231 (``u_merge_adder.input_data_q[186]_reg/SI`` without an
access point, a net that the ECO had not touched), the tool's trap that the
sign-off command's notes describe; the ECO now takes such a net's wire away
too and routes again, up to four times (e0c0a88). The third start was
stopped at 08:37 for run 27, which runs the corrected ECO on the release
run's own grade top (top run 26 before its ECO), which had met timing
better than run 25's before the ECO (+3.9 against -16.3 ps at SS).

Run 27: the corrected ECO on the release run's top
--------------------------------------------------

Development run in ``build/grade_1200_p6`` from release run 26's grade top
before its ECO (run 26's partition views, 6 threads at low priority), with
the ECO of e0c0a88: BUFx4 beside the drivers of long-wire endpoints under
the hold margin, the setup guard, and the DRT-1231 retry (not needed).

.. code-block:: text

   STAGE 6_5_eco_before: SS setup 3.9 tns 0.0 hold -0.8; FF setup 113.7 tns 0.0 hold 4.3
   ECO: 62 hold buffers, 0 endpoints kept as routed
   STAGE 6_final_extracted: SS setup -151.5 tns -393.5 hold 35.8; FF setup -20.8 tns -20.8 hold 14.4; cells 16162 SLVT 1.9%

The guard kept none: every such endpoint had over 25 ps of setup slack
before the ECO. ``write_data_q[9]`` still read -151.5 ps at SS with a
438 ps edge at its D pin behind its BUFx4: the ECO routes every net whose
pins changed again, and the incremental router took the register port's
long wires round the partitions, as top run 11 had seen with the merge
outputs. Hold went from -0.8 to +35.8 ps at SS. The ECO now leaves a
long-wire endpoint that meets hold as routed and gives one that misses a
BUFx4 beside it (17caf3a): on run 26's pre-ECO database that means two
buffers (at -0.8 and -0.4 ps) and five endpoints kept, read without routing.
No full run of that rule has been made. Run 27 was not signed off.
