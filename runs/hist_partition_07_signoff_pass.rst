hist_partition run 07: sign-off pass
====================================

The full sign-off run of the partition, from the tree of commit 9384f4a (with the empty tb/pending removed) and
its final database, GDS and netlist, passed every check. It was run with
``--record``, which wrote the main figures to ``runs/signoff.csv`` for later
runs to be held to.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  macros       7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        36 of 36 items passed, 127 s
   PASS  crossings    2 of 2 items passed, 127 s
   PASS  corners      11 of 11 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  routing      6 of 6 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 172 s
   PASS  bench        13 of 13 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 463 s
   PASS  constrained  19 of 19 items passed, 463 s
   PASS  clocks       10 of 10 items passed, 463 s
   PASS  sdc          20 of 20 items passed, 464 s
   PASS  power        3 of 3 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  gatesim      20 of 20 items passed, 552 s
   PASS  drc          3 of 3 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=4801 synth_cells=9944 die_area_um2=6260.8 core_area_um2=6144.8 cell_area_um2=1522.5 wire_length_um=71129 power_mw=58.463 period_ns=1 setup_slack_ns=0.015269 hold_slack_ns=0.005709 timed_endpoints=9446 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS hist_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The earlier run 05 failed only ``record``, because ``runs/signoff.csv`` had no
row yet, and could not start from the working tree while both ``tb/pending``
and ``signoff/pending`` existed ("there are two lists of open items"). The
empty ``tb/pending`` was removed.

Power (58.5 mW) and IR drop rest on the lane SRAM's typical-only view and are
estimates. ``levels``, ``goals``, ``faults`` and ``rebuilt`` had nothing to judge
at this level.
