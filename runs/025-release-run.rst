025 release run at 3b2c7b2
===========================

Run 025 is ``make signoff`` in one piece from a clean clone of commit
3b2c7b2 with an empty build folder: synthesis to GDS, the whole sign-off
run, every own script with its failing cases, the views and their check.
The flow ran on 8 threads, detailed routing and the ECO on 6. It is the
first run since run 019 that went from RTL to the sign-off verdict without a
stop, and release 1.0 moves to it (``doc/release.rst``). Run 026, with the
changes that this record's open items led to, ran beside it from 10:34 at
nice 0, while run 025 ran at nice 10 until its detailed routing had ended
(13:03), so its stage times are longer than run 024's.

.. image:: 025-release-run.png

The final database: standard cells in blue, macros in red, the M7 straps in
grey and the clock nets in orange.

What changed since run 024 (whose stages through global routing came from
b565ecf and the rest from d0a3783): the fine root trim may remove the last
root stage (5d3bcda; it did not here), and the ECO's routing session removes
the wires of the whole ``scan_en`` tree and routes it again with the changed
nets (2ff8ae1), which had not been run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 13 min
     -
   * - clock trees, trims, crossing leaves, repair
     - 9 min
     - means after the tree 338.8 / 476.8 / 472.8 ps; root stages to 491.2 /
       562.5 / 580.6 ps (aims 501.3 / 564.3 / 572.0); after the crossing
       leaves 497.9 / 562.9 / 585.7 ps; fine trims: ``clk_800`` BUFx4 LVT
       (499.0), ``clk_400`` BUFx4 LVT (564.0), ``clk_200`` BUFx6f LVT
       (578.8); setup +1.33 ps, hold +20.0 ps
   * - global routing and repair at SS
     - 62 min
     - pin access 327 s; router 483 s; slew and capacitance repair 1,530 s
       (823 slew and 36 capacitance misses, 1,877 buffers); setup and hold
       repair 1,196 s
   * - slew and hold at FF (``hold_fast.tcl``)
     - 19 min
     - 59 slew misses before, none after; hold -63.3 ps and 1,531
       endpoints before, two rounds and ``hold_last``: +10.0 ps, none
       missing
   * - detailed routing
     - 90 min, 21.6 GB at 6 threads
     - violations per pass 40617, 5134, 3353, 86, 9, 9, 0
   * - ECO, four extractions and three repairs
     - 12 min
     - below
   * - ECO routing
     - 51 min, one start
     - 7,178 nets (413 of them the ``scan_en`` tree), violations per pass
       20373, 1590, 743, 28, 7, 6, 6, 0
   * - final stage, GDS
     - 7 min
     -

The ECO's sessions read::

  eco: routed at slow in func, setup 17.5 ps, hold 16.4 ps, 19 slew and 0 capacitance misses
  eco: routed at fast in func, setup 396.7 ps, hold -61.2 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1209.7 ps, hold -36.1 ps, 0 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1174.1 ps, hold 0.7 ps, 12 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift
  eco: after the ECO at slow in func, setup 17.5 ps, hold 28.2 ps, 15 slew and 0 capacitance misses

The func SS session found 161 nets over the slew limit with its 20% margin
and put in 103 buffers; the func FF session put in 682 hold buffers for
566 endpoints, the shift FF session 1,375 for 621. Routing the whole
``scan_en`` tree again with the changed nets routed clean at the first
start, where run 024's routing had stopped twice with DRT-1231 on SE pins.

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` in the ``make signoff``
step, with the pending rows of 3b2c7b2, which carried run 024's figures
(excerpt)::

  OPEN  electrical   11 of 13 items passed, 797 s
          fail slew/func/SS: 15 pins over; worst _154120_/A2 0.3608 ns (at most 0.32), _154149_/A1 0.3608 ns (at most 0.32)
          fail slew/shift/SS: 15 pins over; worst _154120_/A2 0.3608 ns (at most 0.32), _154149_/A1 0.3608 ns (at most 0.32)
  FAIL  slack        36 of 37 items passed, 803 s
          fail pending/*: nothing fails under the pending row waterton_dtm:slack: remove the row
  OPEN  clocks       14 of 16 items passed, 1840 s
          fail slew/func/TT: 140.05 ps (at most 60), u_payload.g_bank[1].u_bank.data_q[137]$_DFFE_PP_/CLK; 1 of 18266 pins over
          fail slew/shift/TT: 140.05 ps (at most 60), u_payload.g_bank[1].u_bank.data_q[137]$_DFFE_PP_/CLK; 1 of 18262 pins over
  SIGNOFF FAIL waterton_dtm (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=16270 wire_length_um=1.0017e+06 power_mw=124.3 period_ns=1.25 setup_slack_ns=0.017544 hold_slack_ns=0.00332 ...

Slack passes in both modes at every corner: setup +17.5 ps at SS, hold
+3.3 ps at FF in func and in shift, +15.6 ps and more at SS and TT. It fails
only on the pending row that run 024's hold miss had left, which this
record removes. Every class but clocks and electrical passes, the bench,
gate-level bench (24 of 24 items), equivalence, coverage and mutants among
them. The run wrote its figures to ``runs/signoff.csv``.

With the pending rows brought to this run's figures (those of this record's
commit), ``signoff run signoff/waterton_dtm.toml`` on the same database,
1,802 s (excerpt, the pending rows' text left out)::

  OPEN  electrical   11 of 13 items passed, 692 s
          fail slew/func/SS: 15 pins over; worst _154120_/A2 0.3608 ns (at most 0.32), _154149_/A1 0.3608 ns (at most 0.32)
          fail slew/shift/SS: 15 pins over; worst _154120_/A2 0.3608 ns (at most 0.32), _154149_/A1 0.3608 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 704 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  routing      6 of 6 items passed, 1544 s
  OPEN  clocks       14 of 16 items passed, 1788 s
          fail slew/func/TT: 140.05 ps (at most 60), u_payload.g_bank[1].u_bank.data_q[137]$_DFFE_PP_/CLK; 1 of 18266 pins over
          fail slew/shift/TT: 140.05 ps (at most 60), u_payload.g_bank[1].u_bank.data_q[137]$_DFFE_PP_/CLK; 1 of 18262 pins over
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN waterton_dtm (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

``make signoff`` ended with ``signoff: 9 passed, 2 failed, 2409 s`` (the
sign-off run and ``make clock-skew``), 18,204 s after its start in all.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - pass: utilization 52.78% (53% +/- 1), SLVT share 5.0%, 16 chains
       covering 18,260 scan flops, pins, macros, channels
   * - ``make four-state``, ``four-state-bad``
     - pass; the failing case fails
   * - ``make scan-shift``, ``scan-shift-bad``
     - pass: 16 chains, 18,260 scan flops; the failing cases fail
   * - ``make clock-skew``
     - fails 2 crossing pairs over 80 ps; insertion and domain skew pass
   * - ``make clock-skew-bad``
     - pass; the failing case fails
   * - ``make views``, ``views-check``, ``views-check-bad``
     - pass: 2,079 port checks of the models against the flat block at SS
       (largest difference 0.3 ps) and at FF (0.1 ps); the failing case fails

At the integration budgets, with the neighbours at their insertion targets,
the SS models give worst hold slacks of -22.6 ps at ``frame_tick``, -19.2 ps
at the egress (``eg7_tready``), -11.4 ps at the ingress (``in_tdata[132]``)
and -10.0 ps at ``align`` (run 024: -23.8, -20.9, -10.9, -10.2 ps); setup
has at least 128.7 ps everywhere (``scan_out[7]``).

``make clock-skew`` at SS with extracted parasitics (excerpt of
``build/clock_skew/SS/clock_skew.rpt``)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    346.7    333.8    391.8   58.0      45.1
  clk_800  macro        8    347.7    345.4    350.4    5.0       2.7
  clk_800  divider      4     37.9     37.9     37.9    0.0       0.0
  clk_400  flop     10039    423.2    399.8    436.5   36.7      23.4
  clk_400  macro        8    433.5    431.6    436.5    4.8       3.0
  clk_200  flop      3794    422.5    394.9    451.9   57.0      29.4
  clk_200  macro        8    434.8    412.0    451.9   39.9      22.8

  launch   capture    pairs      min      max     mean
  clk_800  clk_400      210     30.4     68.0     55.4
  clk_800  clk_200      912     24.6     83.8     54.2
  clk_400  clk_800      585    -74.8    -32.0    -57.1
  clk_400  clk_200    18472    -15.0     17.8     -2.6
  clk_200  clk_800       77    -84.5    -33.4    -58.3
  clk_200  clk_400   110664    -41.3     28.7     -6.3

  difference   launch  capture  from     to       launch -> capture
     -84.5    451.9    367.4  clk_200  clk_800  g_wl[1].u_egress.head_busy$_SDFFE_PP0P_ -> u_sched.busy_capture[1]$_DFF_P_
      83.8    368.1    451.9  clk_800  clk_200  g_wl[1].u_hlink_fifo.wr_ptr$_SDFFE_PP0P_ -> g_wl[1].u_hlink_fifo.wr_ptr_seen$_DFF_P_
      78.1    363.2    441.3  clk_800  clk_200  g_wl[5].u_blink_fifo.storage[0][8]$_DFFE_PP_ -> g_wl[5].u_req_fifo.storage[1][8]$_DFFE_PP_

  FAIL 2 crossing pairs over 80.0 ps

The tree is run 024's to the tenth of a ps: the same placement and the same
tree steps, and the ECO does not touch clock nets.

Causes of what is open
----------------------

The three open items were traced on run 024's database, which has the same
tree and the same worst pins, and each has its change from commit 4f5d487
on (run 026):

* Clock slew: ``u_payload.g_bank[1].u_bank.data_q[137]`` sits at x 88.6 um
  on ``clknet_leaf_870_clk_mid``, whose buffer and seven other sinks stand
  at x 128 to 130 um, 42.6 um away; the tree builder left it there
  (``4_cts.odb`` already has it). Run 024 had one more pin over the limit,
  which was not identified; the next farthest register from its leaf buffer
  in run 024's database is ``g_wl[7].u_egress.next_tail[0]``, 31.2 um.
  ``cts_post.tcl`` now moves every register more than 20 um from
  its leaf buffer to the leaf of its clock whose buffer is nearest (13 on
  this placement).
* Slew at SS: run 024's 14 pins lie on 6 nets of 30 to 76 um between their
  pins with 18 to 42 fF of routed wire (``_096003_``: an AOI21x1 at x 158 um
  driving three AO21x1 at x 186 to 188 um, 19.9 fF; ``net22652``: a BUFx16f
  driving loads 76 um away, 42.5 fF), led around the queue macros.
  ``repair_design`` judges a net by its own wire estimate, and a second
  round of the ECO on run 024's database put no buffer on any of them. The
  ECO now reads the violators from the extracted parasitics and puts a
  buffer halfway on each such net (6 buffers for the 6 nets on run 024's
  database).
* Crossing pairs: the SRAM clock pins are 25 fF each in the macros'
  Liberty, about fifty register clock pins. ``cts_post.tcl`` hung each on
  the leaf with the nearest sink, which made ``clknet_leaf_40_clk_slow``,
  carrying the ``rclk`` pin of ``g_wl[1].u_queue.u_regfile.u_macro``, the
  latest clk_200 leaf (451.9 ps against a mean of 422.5). Each SRAM clock pin
  now has a buffer of its own beside its nearest leaf's buffer.
