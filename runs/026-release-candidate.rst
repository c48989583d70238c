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
     - first start 40 min, stopped by DRT-1231
     - below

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

At this commit run 026 is still in the routing of its first ECO round. Its
record is completed from its logs once it ends.
