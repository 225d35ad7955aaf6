hist_partition run 03: clock tree and the early SRAM clock
=========================================================

The tree is the tool's H-tree of RVT buffers (BUFx12 root, BUFx4 to BUFx12,
clusters of up to 20 flops within 20 um) with clock wires estimated on M5.
It drives 1,221 registers directly and 500 behind the merge chain's clock
gate. The SRAM clock pins are taken off the clock net before the tree is
built and hung on a branch of their own afterwards, so that they see the
clock about 40 ps before the registers.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 1227
   [INFO CTS-0100]  Leaf buffers 61
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0098] Clock net "u_merge_chain.chain_clk"
   [INFO CTS-0099]  Sinks 501

The early tap took three tries.

- Each SRAM's pins joined the tree net whose buffer inputs nearby were
  reached about 40 ps before the registers' mean. That needs a net one level
  up, and the nearest such buffers lay up to 45 um away, so three SRAMs fell
  on a lower level and arrived 34 to 107 ps late.
- A buffer per SRAM then drove its two pins from the net found the same way.
  A BUFx4 took 130 ps and gave 197 ps of slew, because each SRAM clock pin
  loads 25 fF. With a BUFx16f (about 60 ps at SS) and every net within 60 um
  tried and measured, the SRAMs arrived 14 to 46 ps early, but five stubs on
  one upper net slowed it and every register below it.
- The final form: one BUFx16f beside each SRAM, and one BUFx12 branch buffer
  for each half of the partition that drives four of them. Each branch joins
  the ungated net that brings its SRAMs closest to the target, tried and
  measured, and the upper tree sees one extra input per half.

.. code-block:: text

   registers 272.2 ps mean latency at SS, SRAMs 40.0 ps early wanted
   gen_lane\[0\].u_lane.u_ram.u_macro       rclk   237.1 ps,  35.0 ps early
   gen_lane\[4\].u_lane.u_ram.u_macro       rclk   238.3 ps,  33.9 ps early
   west branch clkbuf_sram_west from clknet_0_core_clk_regs
   east branch clkbuf_sram_east from clknet_0_core_clk_regs

Nets behind the clock gate are never candidates for the tap, because the gate
stops them outside a merge (an early version tied lane 3's SRAM to one).

After the tree the constraints are read again with the tree marked built, so
that the port budgets count from the registers' mean arrival. Setup is then
repaired at SS and hold at FF in one session (kit libraries of each corner and
the SRAM's typical view in both, 10 ps setup and 5 ps hold margin), with SLVT
open to repair alone.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - Before repair
     - After repair
   * - SS setup WNS, TNS
     - -13.7 ps, -237.3 ps
     - +17.3 ps, 0
   * - SS hold
     - -36.8 ps
     - +21.1 ps
   * - FF hold
     - -32.0 ps
     - +4.5 ps
   * - Register latency at SS
     - 214.0 to 287.0 ps, mean 267.8 ps
     - 212.4 to 285.3 ps, mean 266.7 ps
   * - Cells, SLVT share
     - 10,349, 0%
     - 10,415, 0.7%

These figures are from the build with the first power grid. On the final
build (run 05) the SRAMs arrive 31.6 to 41.5 ps early, and after the tree
setup at SS is +17.1 ps and hold at FF +4.0 ps, with 0.6% SLVT.

The registers behind the clock gate sit about 30 ps later than the others,
since the tool does not balance the gated branch, so the registers spread
over 73 ps. Sign-off holds port registers to 50 ps from the mean, and the
furthest (``merge_data[65]_reg``) lies 21 ps from it. Hold repair covers the
paths from ungated to gated registers. Setup misses before
repair were on ``lit_out_ready`` (650 ps budget) into the east buffer's head
registers, mended by 69 threshold-voltage swaps.
