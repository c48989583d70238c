010 first clock tree
====================

Run 010 took the RTL of run 009 into clock tree synthesis, with both corners
loaded from the floorplan on, the SRAM clock pins hung on register leaves after
the tree, and the SDC read again with propagated clocks before repair. We
stopped it in hold repair, because the tree could not meet any clock target.
The database after the tree was rebuilt in scratch sessions with the slow
corner alone, from the same placed database, once with the stock tree builder
and once with ``-no_insertion_delay``.

The tree builder saw 267 clock nets, the three root nets and 264 nets behind
the clock gates that synthesis had inferred (259 ``ICGx1``, gating about 16,000
of the 19,600 flops)::

  [INFO CTS-0011]  Clock net "clk_fast" for macros has 118 sinks.
  [INFO CTS-0011]  Clock net "clk_fast_regs" for registers has 2009 sinks.
  [INFO CTS-0011]  Clock net "clk_mid" for macros has 52 sinks.
  [INFO CTS-0011]  Clock net "clk_mid_regs" for registers has 860 sinks.

It takes the gates and the root mux as macro sinks and delays the register
branch to meet them. On the ``clk_800`` pin net that put fourteen delay buffers
(340 ps) in front of the divider, which has to run early, and on each gated
net the tree after the gate came out unbalanced against the free registers::

  delaybuf_11_clk_800 ... delaybuf_24_clk_800    59.4 -> 363.1 ps
  u_clocks.u_divider.div2$_DFFE_PN_/CLK          435.2 ps
  u_clocks.u_mux_mid.u_mux/Y                     758.1 ps

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics
     - stock tree
     - ``-no_insertion_delay``
     - target
   * - clk_800 network latency
     - 355 to 491 ps
     - 75 (divider) to 480 ps
     - 350 ps
   * - clk_400 latency from ``clk_800``
     - 1,397 to 1,799 ps
     - 764 to 1,129 ps
     - 420 ps
   * - clk_200 latency from ``clk_800``
     - 1,416 to 1,785 ps
     - 751 to 1,016 ps
     - 420 ps
   * - skew clk_800 / clk_400 / clk_200
     - 136 / 402 / 369 ps
     - 405 / 365 / 265 ps
     - 80 ps

With this skew, the repair that followed (both corners) found 74 setup misses,
worst -276.5 ps at ``scan_out[4]``, and 15,738 hold misses, worst -737.3 ps at
a scan input.

Run 011 removes the inferred clock gates, so that each domain has one register
tree, builds it with ``-no_insertion_delay``, gives the divider's output buffers
the tree's BUFx12, and delays the roots after the tree so that the divided
means match and clk_800 lands 70 ps ahead of them. Tried on the stock tree
above, the root delays moved the means from 401, 764 and 679 ps to 690, 764
and 765 ps.
