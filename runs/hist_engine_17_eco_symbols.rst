hist_engine run 17: the SYMBOLS ECO on release 1.0's top
========================================================

Run 17 is the development run of release 1.1's ECO stage
(``eco/symbols_eco.tcl``, plan, Release 1.1). It started from release 1.0's
final top (top run 16's database, copied) with ``THREADS=8`` and is no clean
run. Its scripts are those of commit e82c6f3.

First attempt
-------------

The first attempt stitched the new flops into the chains by giving each
flop's QN a new net to the next flop's SI. ``connect`` moves a pin, so the QN
left its functional net and 16 gate inputs of the patch were left undriven.
The scan checks and the scan shift passed, since the chain itself was whole,
but the sign-off command failed it on four counts:

.. code-block:: text

   FAIL  structure    fail undriven: 16 undriven nets and pins not listed ... eco_symbols_15.A, ...
   FAIL  equiv        fail registers: 25 of 2158 registers' next states differ from the synthesised netlist: symbols[0]_reg, ...
   FAIL  rtl          fail registers: 25 of 2327 registers' next states differ from the RTL: symbols[0], ...
   FAIL  gatesim      fail final/test=workload: ... SYMBOLS of block 0 is 178, expected 0

The fix joins each SI to the QN net that the previous flop already drives,
and the stage now stops before routing if any input of a new cell has no
single driver. The attempt also showed that the equivalence check matches the
ECO's flops to the patched synthesis by name (2,158 registers compared).

The stage
---------

.. code-block:: text

   ECO: 111 cells, 18 of them flops, 102 new nets
   ECO: core reset from net1038, 0.7 um from the read data registers
   ECO: scan_in[9] takes 9 flops between cost\[23\]_reg and cost_block\[23\]_reg (-2.4 um more wire), 1055 flops
   ECO: scan_in[8] takes 9 flops between partition_reset_n_q_reg and u_cost_unit.last_q\[5\]_reg (18.0 um more wire), 1055 flops
   ECO: symbols[7]_reg/SI at 8.2 ps of hold slack gets eco_symbols_hold_0
   ECO: 203 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The flops landed on eleven leaves of the cost unit's gated clock, 4 to 23 um
from the leaf drivers. Legalisation moved the new cells by 10.8 um at most
and no 1.0 cell. With placement parasitics, the new endpoints had 64 ps or
more of setup slack at SS and 15 ps or more of hold at FF after the one hold
buffer. The stage took about 38 minutes, 29 of them in detailed routing,
which visits the whole die in its first iteration however small the change.

Sign-off and own checks
-----------------------

``signoff run signoff/hist_engine_eco.toml --record`` gave SIGNOFF PASS (31
checks, drc on 71 of 352 windows) and wrote the ``hist_engine_eco`` rows of
``runs/signoff.csv``. The own checks ran on the same database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (top run 16)
     - Run 17
   * - Setup, sign-off, SS
     - +49.6 ps
     - +50.2 ps
   * - Hold, sign-off, FF
     - +10.2 ps
     - +9.9 ps
   * - Flat timing setup at SS, hold at FF
     - +35.2 ps, +5.9 ps
     - +35.9 ps, +6.0 ps
   * - Top clock slew, flat, SS
     - 46.2 ps
     - 46.4 ps
   * - Cells added, removed, moved
     -
     - 112, 0, 0
   * - Nets routed again (sign-off's count)
     -
     - 228 (203 whose pins changed)
   * - Top cells placed, cell area
     - 16,302, 2,318.2 um2
     - 16,414, 2,333.6 um2
   * - Top utilisation, east of the sensor
     - 49.1%, 58.4%
     - 49.4%, 58.5%
   * - Drop, VDD, and at the sensor's pins
     - 1.35%, 0.04%
     - 1.35%, 0.04%
   * - Core chains, sensor chain
     - 1,046 and 1,046, 34
     - 1,055 and 1,055, 34
   * - Wire length
     - 96,297 um
     - 98,840 um

Scan chains, scan shift through all eleven chains, the floorplan check, the
SLVT share (1.2%), flat timing of both levels in both modes at SS, TT and FF,
the drop at the sensor's pins and the four-state run on the ECO netlist all
passed. The hand-off views written from this database (``make eco-views
handoff``, 31 files) passed the view check, 70 of 70 items, worst error 4.9 ps
at ``reg_rdata[11]`` at FF. The sign-off command counts 25 more rerouted nets than the stage
changed: neighbours that the detailed router ripped up to clear its
violations.
