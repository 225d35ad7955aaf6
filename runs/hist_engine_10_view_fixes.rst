hist_engine run 10: the view and abstract fixes in a full top run
=================================================================

Run 10 took the scripts of commit 7c875d4 through a full top run, to try the
fixes that came after the clean run 09: timing models written without the
output load and with the partition's slowest clock edge, M9 straps that end on
the die's edge, and no row on the north edge. It is no clean run. It used
partition run 07's layout from run 09's folder, with the partition's timing
views written again by the new script, and ran the top from synthesis in a
folder of its own with ``THREADS=4``. The sign-off run read that folder
through ``-D build=...``.

The abstract is now inside its outline, and the view check confirms it:

.. code-block:: text

   PASS  every pin and obstruction inside the outline

The run is not signed off, and one of its misses is real. After the ECO two
pins on one merge input net read over the kit's 320 ps slew at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_merge_adder.input_data_q[68]_reg/D 0.3411 ns (at most 0.32), eco_hold_282983/A 0.3284 ns (at most 0.32)

The ECO stage's hold buffer stands at the far end of a long net from a
partition's merge output, and neither the buffer's input nor the register
beyond it is driven hard enough. The ECO places hold buffers without a slew
repair after them, which run 09's layout did not need. The ECO must size the
buffer or repair the net's driver before it routes again.

Two further fails come from the way the run was set up, not from the
layout: ``levels`` finds no sign-off run of the partition in this folder, and
without it ``power`` counts the partitions by their Liberty alone, so
``record`` reads 31.0 mW against the recorded 264.8 mW. A clean
``make signoff`` runs the partition's sign-off first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (clean)
     - Run 10
   * - Setup, SS, sign-off
     - +39.4 ps
     - +22.2 ps
   * - Hold, FF, sign-off
     - +14.2 ps
     - +11.7 ps
   * - Setup after extraction, before the ECO
     - +31.4 ps
     - +19.3 ps
   * - Hold buffers added by the ECO
     - 71
     - 62
   * - Slew over the kit's limit
     - none
     - 2 pins at SS, 341 ps
   * - Abstract inside its outline
     - no (9 to 23 nm past)
     - yes
   * - View check, items failed
     - 20 (run 07's views)
     - 14

The view check's remaining misses are the arcs through the partitions (up to
29.6 ps on scan setup at SS, 13.1 ps on the west stream at FF) and
``scan_out[8]`` at FF, as the integration notes describe. The slower setup
at sign-off follows the partition's new model, which no longer counts the
output load twice and carries a slow clock edge at its pin.

Not run on this layout: flat timing, the scan checks, four-state on the
netlist, the floorplan and SLVT checks.
