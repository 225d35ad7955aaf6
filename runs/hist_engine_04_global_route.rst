hist_engine run 04: global route over the partitions
====================================================

The partitions obstruct M1 to M6, so every top wire that crosses one must run
north to south on M7. The tool's default global router did not use M7 there.
On the placed top it put 13,427 overflows on M3 and 2,822 on M5, nearly all
over the partitions, and left M7 at 0.2% use:

.. code-block:: text

   M3              254922         56618           22.21%             0 /  2 / 13427
   M5              195256          8816            4.52%             0 /  2 / 2822
   M7              133477           267            0.20%             0 /  0 /  0

Lower adjustments on M7, a lower top layer for the clock and removing the
supply straps from M7 to M9 changed nothing, and in incremental mode the same
router sent a rerouted net around the partitions through the side margins.
Its CUGR engine routes the same design with 50 overflows and takes the
crossing wires to M7, so the top's global route uses it.

Two further faults sent wires around the partitions through the side
margins, where each detour adds about 200 um:

- Repeaters that timing-driven placement and repair put on crossing wires were
  legalised into the side and north margins, and the route followed them
  (``scan_out[4]`` missed setup by 198 ps). Such repeaters are removed before
  the tree, and later repair buffers only wires longer than 200 um.
- The merge buses of P0 and P3 leave their pins three M5 tracks apart and need
  nearly every M7 track above them. With the stock 25% reserve on M7 some of
  their wires went round. M7 now keeps its full capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default router
     - CUGR
     - CUGR, repeaters removed, M7 unreserved
   * - Global route overflow
     - 16,252
     - 64
     - 46
   * - Nets round a partition
     - none, routed over them on M3
     - 8
     - 4
   * - Setup at SS after the route
     - not timed
     - -198.1 ps
     - +4.9 ps
   * - Hold at SS and FF after the route
     - not timed
     - +4.3 and -2.8 ps
     - +9.9 and +1.4 ps

The four remaining detours are ``lit_in_valid`` (which serves all four
partitions' west ends and runs along the west margin by design), two register
read bits and one merge bit of P0.

A CUGR route cannot be repeated in one session (the second run left nets
without guides, GRT-0076), so timing is repaired on a global route at the end
of the clock tree stage, and the global route stage routes the repaired design
once, in a session of its own.
