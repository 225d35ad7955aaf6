Integration notes
=================

These notes are for the chip team that places ``hist_engine`` in the
accelerator. The interface note specifies the ports and registers, and the plan
gives the floorplan and clocking behind them.

Hand-off views
--------------

``make signoff`` builds every level from a clean checkout, and
``make hist_engine-handoff`` leaves the hand-off views of the block under
``build/hist_engine/``. The partition's views (GDS, abstract, one Liberty file
per corner, netlist and SPEF) are built the same way under
``build/hist_partition/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``6_final.gds``
     - Layout of the block with the four partitions merged in. The sensor is
       a black box: its cell is empty, and the power-management team's layout
       goes in its place.
   * - ``hist_engine.lef``
     - Abstract for the chip floorplan, with pins on the block's edges and
       M1 to M7 obstructed. M8 and M9 carry the block's supply straps.
   * - ``hist_engine_{slow,typical,fast}.lib``
     - Timing model, one corner per file, written without driving cells or
       derates.
   * - ``6_final.v``, ``6_final.spef``
     - Netlist and parasitics for flat timing at the chip level.
   * - ``constraints/hist_engine.{func,shift}.sdc``
     - The block's constraints by mode.
   * - ``views/pm_sensor.*``
     - The sensor's abstract, timing model and simulation model, which we
       wrote from the power-management team's figures.

Clocks and resets
-----------------

- ``core_clk`` enters at the middle of the north edge. The block's tree starts
  there, so the chip tree balances to that pin with the insertion delay that
  the timing model gives.
- ``sensor_clk`` is asynchronous to ``core_clk`` and needs no balancing with
  it. In scan shift it runs at 200 MHz like ``core_clk``.
- ``core_rst_n`` and ``sensor_rst_n`` are asynchronous inputs with their own
  synchronisers. Their minimum lengths are 64 ``core_clk`` cycles and four
  ``sensor_clk`` cycles.

Constraints at the boundary
---------------------------

The block meets these budgets from the mean clock arrival at its port
registers. The chip must leave at least the rest of the period on its side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget inside the block
     - Neighbour
   * - ``lit_in_*``
     - 400 ps
     - match finder, adjacent
   * - ``lit_out_*``, ``hist_*``
     - 450 ps
     - sequence path, table builder
   * - ``reg_*``
     - 550 ps
     - control hub, distant
   * - ``sensor_alarm``
     - 8 ns on ``sensor_clk``
     - power manager

Every input is assumed driven by a BUFx4_ASAP7_75t_R and every output loads
5 fF.

Power
-----

The block's supply pins are M9 straps. Static IR drop is shared out as 1.5%
in the top, which covers the sensor's supply pins, and 1.0% in each partition,
against the specification's 2.5% per rail. The chip grid must therefore drop
no more than 1.0% up to the block's M9 straps at the block's current (about
140 mA at 0.7 V, estimated from 43 mW of macros and the logic's activity in
the workload run).

Scan
----

Eleven chains, each inside one level and one clock domain, are listed in the
interface note. ``scan_en`` selects shift on both clocks. The sensor macro is
not scanned and its clock is stopped in shift mode.
