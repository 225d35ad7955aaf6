hist_engine run 29: the grade's top with wider M7 straps
========================================================

Run 29 is a development run of the 1,200 MHz grade's top in this machine's
build folder, with ``THREADS=6``, on partition run 14 (the grade's partition
built again: SIGNOFF PASS with ``--release``, setup +6.4 ps at SS, hold
+8.9 ps at FF, 70.1 mW, every figure equal to partition run 13's). Its
sources carry the SENSOR_READING patch. It tried the top grid's M7 straps at
0.416 um, for the VSS drop that top run 26 missed (1.27% of 1.25%), and the
ECO's long-wire rule of 17caf3a, which no run had tried.

M7 straps of 0.416 um everywhere
--------------------------------

pdngen refused 0.4 um (PDN-0114: M7 widths are 0.032, 0.16, 0.288, 0.416 or
0.544 um), so the first attempt used 0.416 um. Global routing then read:

.. code-block:: text

   STAGE 6_2_global_route: SS setup -61.5 tns -142.1 hold 9.1; FF setup 72.0 tns 0.0 hold 6.2
   u_register_file.address_q[7]_reg/D   -61.5 (VIOLATED)   reg_addr[7] ... reg_addr_7_port_buffer/Y 38.5 fF 166.8 ps slew

Top run 26 had read +3.7 ps at the same stage. The guides showed the cause:

.. code-block:: text

   reg_addr_7_port_inner   hpwl 83.0 guides 232.9  M4 135.1 M7 79.2
   reg_wdata_14_port_inner hpwl 82.4 guides 217.5  M3 72.3 M6 128.8
   M7 guides by 5 um column: 55-60 um 1,336 um (reg_ack, reg_rdata, ...), 125-130 um 1,656 um (merge_data)

The register port's 59 wires leave its pins (x 54 to 62 um) and cross P0 and
P1 on M7 to the band; 8 um of M7 holds about as many free tracks as they
need, and a 0.416 um strap blocks about two tracks more than a 0.288 um one.
``reg_addr[7]`` went 135 um west along M4 in the north margin and down on M7
at the die's west edge. The run was stopped in detailed routing.

A corridor of narrow straps
---------------------------

The pairs in x 40 to 85 um kept 0.288 um straps at the same places
(``PDN_M7_CORRIDOR_UM``, checked in the PDN database: 0.416 um to
x 39.6 um, 0.288 um from x 41.0 to 85.6 um, 0.416 um from x 86.9 um):

.. code-block:: text

   STAGE 6_2_global_route: SS setup -13.6 tns -13.6 hold -4.2; FF setup 108.0 tns 0.0 hold -6.1
   STAGE 6_4_fill_extracted: SS setup -4.8 tns -4.8 hold -0.5; FF setup 110.4 tns 0.0 hold -4.6
   ECO: 6 slew buffers on macro outputs
   ECO: 122 hold buffers, 34 endpoints kept as routed
   STAGE 6_final_extracted: SS setup -4.4 tns -4.4 hold 1.0; FF setup 112.1 tns 0.0 hold 3.7

The ECO's long-wire rule kept 15 endpoints as routed (11 of the register
port's, the rest bank SRAM pins; 1.0 to 14.6 ps of hold slack), and no hold
buffer went beside a long wire's driver.
Sign-off (``signoff run signoff/hist_engine_1200.toml --release``, with the
pending rows of top run 26 still listed) failed three checks on the layout:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.020562 ns, reg_addr[4] to u_register_file.address_q[4]_reg/D; 3 of 4823 endpoints miss
   FAIL  electrical   fail slew/func/SS: 7 pins over; worst eco_slew_33197/A 0.4225 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 62.408 ps (at most 60), block_count[26]_reg/CLK; 10 of 2162 pins over
   FAIL  ir           fail pending/*: nothing fails under the pending row hist_engine_1200:ir: remove the row

- Drop. The static drop read 0.80% and 0.85% on the two rails with the
  partitions at 70.1 mW, against 1.12% and 1.27% in top run 26, within the
  top's 1.25%.
- Setup. ``address_q[4]`` had met hold at FF by 11.3 ps with 27.6 ps of
  setup slack before the ECO (a session on the filled database), and the
  ECO's BUFx2 beside it took the setup slack below zero. Its path already
  held two hold buffers from the tree stage ahead of the port buffer and
  one after it.
- Slew. The six merge outputs of P0 and P3 that got the ECO's slew buffers
  had detoured at global routing (``merge_data[33]``: 37.6 um apart, 258.8 um
  of guides, 154.5 um on M4), because their M7 column over P1 and P2, at the
  partitions' merge pins (x 122.6 to 130.9 um), had 0.416 um straps. The
  partition's output then drove the detour before the buffer.
- Clock edge. The stray step moved ten ``block_count`` registers 19 to 24 um
  to ``clknet_leaf_97_core_clk_regs``, whose 25 registers then spread over
  27 x 20 um (farthest 30.2 um from its BUFx16f).

Fixes for the next run
----------------------

All three are in 2328484 and go into the next release run untried:

- A second corridor of 0.288 um straps at x 115 to 140 um for the merge
  buses.
- ``ECO_HOLD_SETUP_GUARD_PS = 40``: an endpoint that meets hold and has less
  setup slack than about one buffer's delay keeps its path as routed.
- ``CTS_STRAY_REACH_UM = 16``: a stray moves at most one cluster diameter to
  a leaf; farther strays get leaves of their own.

Not run: the own checks, the hand-off and the view check on this layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top run 26
     - Run 29
   * - Global route, setup at SS
     - +3.7 ps
     - -13.6 ps (-61.5 ps without the corridor)
   * - Extracted before the ECO, setup SS, hold FF
     - +3.9 ps, +4.3 ps
     - -4.8 ps, -4.6 ps
   * - Sign-off setup at SS
     - -215.3 ps
     - -20.6 ps
   * - Sign-off worst slew (limit 320 ps)
     - 543 ps
     - 422.5 ps
   * - Static drop, VDD and VSS (limit 1.25%)
     - 1.12%, 1.27%
     - 0.80%, 0.85%
