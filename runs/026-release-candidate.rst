026 release candidate at 4f5d487
=================================

Run 026 is ``make signoff`` from a clean clone of commit 4f5d487 with an
empty build folder, started at 10:34 beside run 025. It carries the changes
that run 024's open items led to (``runs/025-release-run.rst``, Causes of
what is open). The flow ran on 8 threads, detailed routing and the ECO on 6.

What changed since run 025 (commit 3b2c7b2):

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - a register more than 20 um from its leaf buffer moves to the leaf of
       its clock whose buffer is nearest (``cts_post.tcl``)
     - the clock-slew pin of runs 024 and 025 stood 42.6 um from its leaf
       buffer, where the tree builder had left it
   * - each SRAM clock pin gets a buffer of its own, beside the buffer of
       its nearest leaf and on the same tree net (``cts_post.tcl``)
     - a 25 fF SRAM clock pin hung on a leaf made it the latest of its
       domain, and both crossing pairs over 80 ps sat on such a leaf
   * - the ECO's SS session buffers each net that is over the slew limit on
       the extracted parasitics, halfway between driver and loads
     - ``repair_design`` judges by its own wire estimate and left 14 to 15
       pins over the limit at SS in runs 024 and 025
   * - the ECO legalizes only new and resized cells, the others held
     - with every cell free, 14 buffers took the wires of 489 nets in a
       trial, and the next session read hold 48 ps worse
   * - the ECO runs a second round on its routed result where a session
       still misses (``ECO_ROUNDS`` 2)
     - the repairs see the new nets without wires: run 024's routing lost
       14 ps of the hold repair on three SRAM write-data pins

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 14 min
     -
   * - clock trees, trims, crossing leaves, repair
     - 9 min
     - 13 registers moved to a nearer leaf (the farthest 42.6 um from its
       leaf buffer, now 3.0 um); 32 SRAM clock buffers, each beside a leaf
       buffer whose nearest sink is 2.5 to 12.3 um from the macro's pin;
       means after the tree 339.0 / 476.8 / 472.0 ps; root stages to 491.4 /
       562.6 / 579.8 ps; after the crossing leaves 498.4 / 563.0 / 585.1 ps;
       fine trims 499.4 / 564.0 / 578.2 ps (aims 501.3 / 564.3 / 572.0);
       setup +1.33 ps, hold +19.97 ps
   * - global routing and repair at SS
     - 57 min
     - pin access 316 s; router 448 s; 792 slew and 27 capacitance misses,
       1,765 buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 14 min
     - 59 slew misses before, none after; hold -50.4 ps and 1,572
       endpoints before; two rounds and ``hold_last``: +10.0 ps, none
       missing
   * - detailed routing
     - 82 min
     - violations per pass 40861, 5359, 3392, 58, 10, 10, 0
   * - ECO round 1, four extractions and three repairs
     - 13 min
     - below
   * - ECO round 1, routing
     - 40, 40 and 44 min in three starts
     - the first two stopped with DRT-1231 in their second pass; the third
       routed 3,653 nets (415 of them the ``scan_en`` tree) to zero
       violations (12803, 1119, 507, 22, 1, 1, 0)
   * - ECO round 2, two extractions and one repair
     - 9 min
     - below
   * - ECO round 2, routing
     - 38 min, one start
     - 430 nets (422 of them the ``scan_en`` tree), violations per pass
       9613, 879, 278, 4, 0

The ECO's first round read::

  eco: routed at slow in func, setup 17.3 ps, hold 15.7 ps, 11 slew and 0 capacitance misses
  eco: 2 nets over the slew limit on the extracted parasitics, 2 buffers halfway
  eco: 103 new or resized cells legalized, 116217 held
  eco: wires removed from 96 changed nets
  eco: routed at fast in func, setup 386.9 ps, hold -46.1 ps, 0 slew and 0 capacitance misses
  eco: 541 new or resized cells legalized, 116320 held
  eco: wires removed from 487 changed nets
  eco: routed at fast in shift, setup 1209.4 ps, hold -50.0 ps, 0 slew and 0 capacitance misses
  eco: 1219 new or resized cells legalized, 116861 held
  eco: wires removed from 1084 changed nets
  eco: routed at slow in shift, setup 1173.7 ps, hold 13.5 ps, 1 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

The SS session's ``repair_design`` put in 101 buffers on 150 nets with its
20% margin, and the new step found 2 nets still over the limit on the
extracted parasitics. Run 025 had 19 slew misses at the same point, this
run 11. The FF sessions put in 541 and 1,219 hold buffers (run 025: 682 and
1,375). The first routing start stopped 40 minutes in, in its second pass,
with DRT-1231 on ``g_wl[5].u_egress.next_beats[3]/SI``, a scan input on a
net that no session had changed, and the flow started it again with that
net's wires removed.

The second start stopped the same way, 40 minutes in, on
``u_ingress.skid[109]/D``, again on a net that no session had changed; the
third, with both nets' wires removed, routed clean. The first round then
read::

  eco: after the ECO at slow in func, setup 17.5 ps, hold 27.8 ps, 1 slew and 0 capacitance misses

The second round read the routed result of the first::

  eco: routed at slow in func, setup 17.5 ps, hold 27.8 ps, 1 slew and 0 capacitance misses
  eco: 0 nets over the slew limit on the extracted parasitics, 0 buffers halfway
  eco: 4 new or resized cells legalized, 118080 held
  eco: wires removed from 4 changed nets
  eco: routed at fast in func, setup 386.8 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at fast in func
  eco: routed at fast in shift, setup 1209.5 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at fast in shift
  eco: routed at slow in shift, setup 1173.8 ps, hold 14.2 ps, 1 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

So the first round's routing kept the hold repair (+8.0 ps at FF, where run
024's routing had lost 14 ps), and one slew miss at SS was left, which
``repair_design`` mended in the second round with 4 cells. The second
round's routing then routed clean at its first start and read::

  eco: after the ECO at slow in func, setup 17.5 ps, hold 27.7 ps, 1 slew and 0 capacitance misses

so one pin at SS is over the slew limit again after the second routing.
The final stage (7 min) and ``make signoff``'s sign-off run and own scripts
followed.

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` in the ``make signoff``
step, with the pending rows of 4f5d487, which carried run 024's figures
(excerpt)::

  OPEN  electrical   11 of 13 items passed, 423 s
          fail slew/func/SS: 1 pins over; worst place15885/A 0.3265 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst place15885/A 0.3265 ns (at most 0.32)
  FAIL  slack        36 of 37 items passed, 433 s
          fail pending/*: nothing fails under the pending row waterton_dtm:slack: remove the row
  PASS  drc          3 of 3 items passed, 903 s
  PASS  routing      6 of 6 items passed, 1065 s
  OPEN  clocks       13 of 16 items passed, 1192 s
          fail port_skew/func/SS/clk_800: 0.071978 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.5144, mean 0.4425; 2 of 9 port registers over
          fail port_skew/func/TT/clk_800: 0.070505 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.4162, mean 0.3457; 2 of 9 port registers over
          fail port_skew/func/FF/clk_800: 0.07096 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.3635, mean 0.2926; 2 of 9 port registers over
  SIGNOFF FAIL waterton_dtm (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes in both modes at every corner (setup +17.5 ps at SS, hold
+8.0 ps at FF) and fails only on run 024's stale row, as in run 025. The
clock slew at the register pins passes (35.0 ps at most at TT; run 025
140.0 ps). Routing, DRC, LVS, IR (0.92%), the bench, gate-level bench,
equivalence, coverage and mutants pass. Open: one slew pin at SS,
``place15885/A`` at 326.5 ps, the same pin as on the first round's
database below, which the second round's repair did not mend in the
routing; and port skew on clk_800, traced below. Power 124.5 mW, cell area
16,165 um2. The run's ``runs/signoff.csv`` was not taken into the
repository, which keeps run 025's.

Own scripts of the same step: ``make check-final`` passes (utilization
52.61%), ``four-state`` and ``scan-shift`` pass with their failing cases,
and ``make clock-skew`` passes, with the same figures as the trial below
(insertion 346.8 / 423.2 / 422.2 ps, domain skew 58.6 / 27.6 / 34.6 ps,
crossing pairs -69.3 to 74.0 ps); ``clock-skew-bad`` fails its case. ``make
views``, ``views-check`` (2,079 port checks at SS and at FF within 5 ps)
and ``views-check-bad`` pass. ``make signoff`` ended with ``signoff: 10
passed, 1 failed, 1699 s``, the sign-off run the one that failed.

Trial on the first round's database
-----------------------------------

To see the tree changes routed, the first round's routed database was taken
through the final stage (fill, report, GDS; 7 min) in a copy of the build at
4f5d487, and ``make clock-skew`` and ``signoff run --only
slack,clocks,electrical`` were run on it. This is not run 026's result: its
second round was still to route 4 changed nets and the ``scan_en`` tree.

``make clock-skew`` at SS with extracted parasitics (excerpt)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    346.8    333.8    392.3   58.6      45.6
  clk_800  macro        8    346.7    344.3    349.0    4.8       2.4
  clk_800  divider      4     37.9     37.9     37.9    0.0       0.0
  clk_400  flop     10039    423.2    399.8    427.4   27.6      23.4
  clk_400  macro        8    432.0    430.5    434.7    4.2       2.7
  clk_200  flop      3794    422.2    394.9    429.5   34.6      27.2
  clk_200  macro        8    431.5    403.9    438.0   34.1      27.5

  launch   capture    pairs      min      max     mean
  clk_800  clk_400      210     29.7     68.0     55.1
  clk_800  clk_200      912     24.9     74.0     51.4
  clk_400  clk_800      585    -67.5    -31.3    -56.1
  clk_400  clk_200    18472    -10.1      8.9     -2.4
  clk_200  clk_800       77    -69.3    -28.7    -55.3
  clk_200  clk_400   110664    -29.4     27.6     -5.3

  PASS domain skew and 130920 crossing pairs within 80.0 ps

Against run 025 the latest clk_200 register now arrives at 429.5 ps
(451.9), clk_200 skew is 34.6 ps (57.0) and clk_400 27.6 ps (36.7), and the
widest crossing pair is 74.0 ps (84.5): with the SRAM clock pins on buffers
of their own, no leaf carries a macro's 25 fF. Clock_skew passes on this
database.

``signoff run --only slack,clocks,electrical`` on the same database, with
the pending rows of run 025, 1,113 s (excerpt)::

  OPEN  electrical   11 of 13 items passed, 417 s
          fail slew/func/SS: 1 pins over; worst place15885/A 0.3262 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst place15885/A 0.3262 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 418 s
  OPEN  clocks       13 of 16 items passed, 1112 s
          fail port_skew/func/SS/clk_800: 0.071989 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.5144, mean 0.4424; 2 of 9 port registers over
          fail port_skew/func/TT/clk_800: 0.070512 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.4162, mean 0.3457; 2 of 9 port registers over
          fail port_skew/func/FF/clk_800: 0.070966 ns (at most 0.0625), g_wl[2].u_queue.u_rd_sync.q[5]$_DFF_P_/CLK at 0.3635, mean 0.2925; 2 of 9 port registers over
  figures: period_ns=1.25 setup_slack_ns=0.017502 hold_slack_ns=0.007987

On this database slack passes (setup +17.5 ps at SS, hold +8.0 ps at FF),
the clock slew at the register pins passes (run 025: 140.0 ps on one pin),
and one slew pin is left at SS, 326 ps, the miss that the second round
repaired before its routing and that was back after it (Sign-off above). Port skew, which passed in run 025, fails now:
``g_wl[2].u_queue.u_rd_sync.q[5]``, the last flop of scan chain 3 and so a
port register of ``scan_out[3]``, has its clock 72 ps after the mean of the
nine clk_800 port registers at SS.

That pin was traced at SS on both databases with the sign-off parasitics.
Its leaf, ``clknet_leaf_364_clk_fast``, hangs on ``clknet_5_17__leaf_clk_fast``,
which now also drives the buffer of ``g_wl[2]``'s queue macro ``wclk`` pin.
That net's load grew from 31.3 to 49.4 fF, the slew at its leaf buffers'
inputs from 50 to 238 ps, and the leaf buffer's delay from 43.3 to 125.2 ps,
so the pin's clock arrives at 550.3 ps against 467.0 ps in run 025. This
record first put that on the new buffer's load. Run 027
(``runs/027-tree-detours.rst``) read the net's routing: the buffer adds
1.2 fF of pin, and the 18 fF came from a detour, 162.5 um of wire against
85.0 um in run 025, which the global router led around the north end of the
queue macro column that the net crosses. The cause and its change in the
flow are in that record.
