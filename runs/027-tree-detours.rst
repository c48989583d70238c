027 tree nets around the macro columns
======================================

Run 027 is a set of trials on run 026's databases, made to find why port
skew failed there (``runs/026-release-candidate.rst``) and to judge a change
at global routing before a full run. It attacks the ``clocks`` class. Its
changes went into commit 167db96; run 028 is the full run with them.

The port register and its tree net
----------------------------------

Port skew failed in run 026 on ``g_wl[2].u_queue.u_rd_sync.q[5]`` (the
``scan_out[3]`` register), 72 ps after the mean of the nine clk_800 port
registers at SS. Its leaf buffer hangs on ``clknet_5_17__leaf_clk_fast``,
driven by ``clkbuf_5_17__f_clk_fast`` at (136.0, 112.3) um, west of the
queue macro column of ``g_wl[2]`` and ``g_wl[3]`` (x 139.0 to 147.4 um, y
94.3 to 150.4 um); ten of its twelve loads stand east of the column (x 149.5
to 161.0 um). Read from run 025's and run 026's sign-off layouts
(``final.def``) and, for run 026, its SS parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - routed length
     - layers (um)
     - wire / total capacitance
     - slew at the leaf buffers (SS)
   * - 025
     - 85.0 um
     - M4 21.3, M5 48.4, M6 13.2
     - 31.3 fF total
     - 50 ps
   * - 026
     - 162.5 um
     - M4 42.8, M5 117.9
     - 32.6 / 49.4 fF
     - 200 to 238 ps

The pin box of the net is 67.8 um in both runs. In run 025 the net crosses
the column on M6 at y 112.4 um. In run 026 the global router's guides (in
``5_1_grt.odb``) lead the branch to ``clkbuf_leaf_338_clk_fast`` at (161.0,
134.7) um north around the end of the column, up to y 159.6 um, and the
detailed route follows them; the pre-ECO routing (``5_route_drt.odb``) has
the same 162.5 um. The SRAM clock buffer that run 026 added on this net
stands at (149.5, 119.6) um, 5 um from ``clkbuf_leaf_378_clk_fast``, and
adds 1.2 fF of pin. So the slew comes from the detour, not from the
buffer's load, as ``runs/026-release-candidate.rst`` had first read it.

The macros' LEFs block M1 to M4, so a net crosses a column east to west on
M6 only, where the signal nets that reach the queue macros' pins on their
east edge also cross. The same kind of detour is common in both runs: at SS
on the sign-off parasitics, 4 tree nets in run 025 and 5 in run 026 have
over 150 ps of slew at a load (``clknet_5_1_0_clk_slow`` 243.2 ps in run
025, ``clknet_7_64__leaf_clk_mid`` 243.0 ps in run 026, and
``clknet_7_23__leaf_clk_mid`` in both), and 11 clock nets over 100 ps in
each. Port skew fails only where a port register sits under one of them.

Trials
------

Removing the net's wires on run 026's routed database and routing it again
with ``global_route -start_incremental`` and ``-end_incremental`` gave the
same detour (guides up to y 159.6 um), so the ECO cannot mend it by routing
it again.

Global routing alone was then run on run 026's tree database
(``4_cts.odb``, 4 threads): the platform's ``fastroute.tcl``,
``grt_pre.tcl``, ``pin_access`` and ``global_route -congestion_iterations
50 -allow_congestion``, then the SS libraries, propagated clocks and
``estimate_parasitics -global_routing``, and the worst slew at each clock
net's loads. The base case gave 241.8 ps on ``clknet_5_17__leaf_clk_fast``
against 238 ps routed and extracted, so the global route shows these
detours.

.. list-table::
   :header-rows: 1

   * - global route
     - clock nets over 100 ps
     - over 150 ps
     - worst
   * - as in run 026 (25% derate on M2 to M7, spacing rule above the leaves)
     - 14
     - 6
     - 241.8 ps, ``clknet_5_17__leaf_clk_fast``
   * - without the spacing rule
     - 24
     - 9
     - 262.7 ps, ``clknet_7_64__leaf_clk_mid``
   * - 10% derate on M6 and M7
     - 6
     - 0
     - 136.2 ps, ``clknet_7_64__leaf_clk_mid``
   * - 0% on M6 and M7
     - 7
     - 0
     - 130.4 ps, ``clknet_7_64__leaf_clk_mid``
   * - 10% on M5 to M7
     - 7
     - 0
     - 125.1 ps, ``clknet_5_8_0_clk_slow``

A further trial routed the clock nets alone first (the signal nets held back
as special nets) and then the signal nets incrementally; OpenROAD crashed
in the incremental step, and it was not pursued. The congestion figures of
these trials were not written (the logs kept no global-route report), so the
derate's effect on the signal nets is judged in run 028's own global route
and detailed routing.

``grt_pre.tcl`` now sets a derate of 10% on M6 and M7 (167db96), the
smallest change that left no tree net over 150 ps. In run 026's global
route M6 carried 22% and M7 6% of their capacity, and their straps are
counted as blockages apart from the derate.

Slew at SS after the ECO
------------------------

Run 026's last routing left ``place15885/A`` at 326.5 ps: the second
round's ``repair_design`` had resized its driver on its own wire estimate,
the ECO's extracted-slew step after it then saw no miss, and the routing
brought it back. The routed database of run 026 had 1 pin over 320 ps at
SS, 7 over 300 ps, 18 over 288 ps and 61 over 270 ps (sign-off parasitics).
The step now runs ahead of ``repair_design`` and takes every net with a pin
over 320 ps less 10% (``ECO_SLEW_MARGIN``). Run on the input of run 026's
first ECO round (its SS func session alone), it put buffers on 28 nets
(before: 2), and the session legalized 91 new or resized cells (before:
103).
