033 open-frame flags and head lead to routing
=============================================

Run 033 is ``make signoff`` from a clean clone with an empty build folder, of
the RTL at afa8ce3: the open-frame flags that follow their own frame and the
head lead of three beats (797c2b7), and the FIFO sides whose publish is tied
high showing the pointer itself (afa8ce3). The flow ran to detailed routing
at afa8ce3 (``make flow-route``, 00:49 to 03:31). The same build folder was
then pulled to 30bc6cf for the ECO of a2111a6 onward, and ``make signoff``
went on from the ECO, every stage before it reading its inputs unchanged.
Its first ECO session stopped at a fault of the new slew-buffer step (an
instance looked up by a name without its escapes, which the trial on run
031's block had not met), mended in c5b81f9, and ``make signoff`` started
again at c5b81f9 at 04:05. The flow ran on 8 threads, detailed routing and
the ECO on 6. An ECO trial on run 031's block ran beside it on 6 more
threads until 03:00, and a CI run from 03:38 to 04:10.

.. image:: 033-open-flags-head-lead.png

The picture is the detailed-routed block before the ECO (``5_route.odb``,
with fill): standard cells in blue, macros in red, the M7 straps in grey and
the clock nets in orange. The macro floorplan is that of runs 028 to 031.
The netlist is a little larger than run 031's, and the core sized for 6.5%
growth came out the same as run 031's::

  core sizing: cells 16645.4 um2 with growth (19676 flops as scan flops), taps 179.8 um2, macros 15917.4 um2 (24)
  core sizing: 283.284 x 217.890 um at 53%, die 0.000 0.000 287.604 222.210

The die is 63,908 um2, under the specification's 64,000.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.8 min
     - 112,026 cells, 29,789 um2 with the macros; 19,676 scan flops in 16
       chains
   * - global placement, detailed placement
     - 12 min
     - final overflow 0.195
   * - clock trees, trims, crossing leaves, repair
     - 10 min
     - means after the fine trims 415.5 / 481.8 / 474.6 ps; 11 register
       clock pins moved to a nearer leaf
   * - global routing and repair at SS
     - 24 min
     - 1,126,874 um; setup -49.7 ps before and +0.409 ps after repair at SS
       (245 endpoints), 121 hold buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 4 min
     - hold -37.5 ps and 1,219 endpoints before, +10.0 ps and none after;
       no slew or capacitance miss at FF
   * - detailed routing
     - 93 min
     - violations per pass 37905, 4076, 2168, 54, 15, 15, 0; peak 20.8 GB
   * - ECO round 1, four sessions
     - 21 min
     - below
   * - ECO round 1, routing of 2,230 nets
     - 113 min in 3 starts, 04:28 to 06:20
     - the first stopped with DRT-1231 on
       ``g_wl[2].u_egress.next_onu[6]$_DFFE_PP_/SE`` after 18 minutes,
       the second, with that net's wires removed too, on
       ``u_sched.push_history[17]$_SDFF_PP0_/SE`` after 50 minutes (passes
       3991, 232); the third, with both nets' wires removed, routed clean
       (4019, 192, 9, 0)
   * - ECO round 2, four sessions
     - 13 min
     - 6 slew misses at SS in func, 6 buffers halfway; hold +9.9 ps at FF
       in func and in shift, +9.6 ps at SS in shift, setup +9.5 ps at SS
   * - ECO round 2, routing
     - from 06:39
     - its first start stopped with DRT-1231 on
       ``g_wl[2].u_egress.next_onu[6]$_DFFE_PP_/SE`` again; the session's
       end stopped the second start, and the ECO ran again at 96b8aae
       (below)

The ECO's first round read::

  eco: routed at slow in func, setup 9.5 ps, hold 10.5 ps, 7 slew and 0 capacitance misses
  eco: 19 nets over the slew limit less 10% on the extracted parasitics, 19 buffers halfway, 0 on clock nets
  eco: 106 new or resized cells legalized, 121241 held
  eco: routed at fast in func, setup 368.9 ps, hold -14.7 ps, 0 slew and 0 capacitance misses
  eco: 493 new or resized cells legalized, 121347 held
  eco: routed at fast in shift, setup 1217.7 ps, hold -42.5 ps, 0 slew and 0 capacitance misses
  eco: 648 new or resized cells legalized, 121840 held
  eco: routed at slow in shift, setup 1188.8 ps, hold 8.4 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

The FF figures of the second and third sessions count the nets of the
sessions before them without wires, which is why they read worse than the
routed block. Both routing stops came at the ``SE`` pin of a scan flop on a
``scan_en`` tree net that no repair had changed. Up to run 031 the ECO's
routing removed the whole ``scan_en`` tree's wires for that reason; a2111a6
keeps them, to leave wires that were timed in place, and the stops came back.

Sign-off on the first round's routing
-------------------------------------

Since the ECO's second round could not end within the session, we ran the
final stage and the sign-off run on a copy of the build folder whose
``5_route.odb`` is the first round's routed database
(``5_4_r1_eco_routed.odb``): ``make -o flow-eco flow-final`` (06:30 to
06:41) and ``signoff run signoff/waterton_dtm.toml --out
build/signoff/full``, without ``--record``, from 06:41. The copy lies outside
the project's folder, so the lock class had nothing to compare. The six slew
misses that the second round found at SS are in it::

  PASS  size         2 of 2 items passed, 74 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  structure    6 of 6 items passed, 93 s
  PASS  design       14 of 14 items passed, 149 s
  PASS  grid         7 of 7 items passed, 166 s
  PASS  bench        16 of 16 items passed, 252 s
  PASS  crossings    6 of 6 items passed, 269 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  coverage     4 of 4 items passed, 290 s
  PASS  macros       15 of 15 items passed, 587 s
  PASS  lvs          7 of 7 items passed, 718 s
  FAIL  electrical   11 of 13 items passed, 900 s
          fail slew/func/SS: 6 pins over; worst _166305_/A 0.3683 ns (at most 0.32), _169937_/A 0.3682 ns (at most 0.32)
          fail slew/shift/SS: 6 pins over; worst _166305_/A 0.3683 ns (at most 0.32), _169937_/A 0.3682 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 900 s
  PASS  slack        36 of 36 items passed, 913 s
  PASS  corners      11 of 11 items passed, 915 s
  PASS  gatesim      24 of 24 items passed, 1327 s
  PASS  power        4 of 4 items passed, 1458 s
  PASS  drc          3 of 3 items passed, 1869 s
  PASS  mutants      2 of 2 items passed, 1926 s
  PASS  ir           2 of 2 items passed, 1990 s
  PASS  routing      6 of 6 items passed, 2035 s
  PASS  rtl          6 of 6 items passed, 2148 s
  PASS  exceptions   3 of 3 items passed, 2368 s
  PASS  constrained  19 of 19 items passed, 2369 s
  PASS  clocks       16 of 16 items passed, 2369 s
  PASS  sdc          21 of 21 items passed, 2370 s
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
          fail bench_cycles: 50696, recorded as 17240 (within 345)
          fail bench_first_beat_ns: 37.5, recorded as 40 (within 0.8)
  SIGNOFF FAIL waterton_dtm (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Hold in shift at FF, run 031's miss, passes with every other slack item
(setup +9.5 ps and hold +9.6 ps at worst), and so does clock slew at the
pins. The ``rtl`` class passes on this final netlist, every point proved.
The slew misses are signal pins on nets that the first round's routing
made longer; the second round buffered them. ``record`` compares with
``runs/signoff.csv`` of run 031, whose bench was shorter (17,240 cycles);
this run was not recorded. Die 63,908 um2, cell area 16,954 um2, power
126.9 mW on the workload run. The own scripts of ``make signoff`` did not
run on this copy.

ECO again at 96b8aae
--------------------

The same build folder was pulled to 96b8aae, whose ECO keeps the nets named
by one round's DRT-1231 stops unrouted from the first start of every later
round and allows three repair rounds, and ``make signoff`` went on from the
ECO at 09:20, every stage before it reading its inputs unchanged. (A first
start at 08:20 was ended at 09:19 by a stray kill of its ``make`` during
round 1's routing.) The ECO ran on 6 threads, with run 034's flow to global
routing and trials of the tree stage beside it.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - round 1, four sessions
     - 22 min
     - the same repairs as before: 19 slew buffers at SS, hold at FF in
       func (493 cells) and shift (648 cells)
   * - round 1, routing
     - 111 min in 3 starts
     - DRT-1231 on the same two ``SE`` pins as before, in the same order;
       the third start routed 2,232 nets clean
   * - round 2, four sessions
     - 13 min
     - 6 slew misses at SS in func, 6 buffers halfway; no other miss
   * - round 2, routing
     - 39 min in 1 start
     - 32 nets, the two named nets among them, routed clean with no stop
   * - round 3, four sessions
     - 10 min
     - no miss: setup +9.5 ps at SS, hold +25.0 ps at SS in func, +9.6 ps
       at FF in func, +9.9 ps at FF and +9.6 ps at SS in shift, no slew or
       capacitance miss

Then the final stage (fill, final report, GDS, 12:46 to 12:58), and the
sign-off run with ``--record`` beside the own scripts of ``make signoff``::

  PASS  size         2 of 2 items passed, 71 s
  PASS  placement    4 of 4 items passed, 100 s
  PASS  structure    6 of 6 items passed, 106 s
  PASS  design       14 of 14 items passed, 134 s
  PASS  grid         7 of 7 items passed, 178 s
  PASS  bench        16 of 16 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 259 s
  PASS  crossings    6 of 6 items passed, 270 s
  PASS  coverage     4 of 4 items passed, 279 s
  PASS  lvs          7 of 7 items passed, 726 s
  PASS  electrical   13 of 13 items passed, 903 s
  PASS  parasitics   3 of 3 items passed, 916 s
  PASS  slack        36 of 36 items passed, 924 s
  PASS  corners      11 of 11 items passed, 925 s
  PASS  power        4 of 4 items passed, 1578 s
  PASS  gatesim      24 of 24 items passed, 1606 s
  PASS  mutants      2 of 2 items passed, 1698 s
  PASS  macros       15 of 15 items passed, 1716 s
  PASS  drc          3 of 3 items passed, 2214 s
  PASS  ir           2 of 2 items passed, 2233 s
  PASS  routing      6 of 6 items passed, 2331 s
  PASS  rtl          6 of 6 items passed, 2469 s
  PASS  exceptions   3 of 3 items passed, 2629 s
  PASS  constrained  19 of 19 items passed, 2630 s
  PASS  clocks       16 of 16 items passed, 2630 s
  PASS  sdc          21 of 21 items passed, 2631 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS waterton_dtm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside this folder, so ``lock`` found no locked copy to
compare with; in the repository ``signoff run --only lock`` passes (2 of 2
items). Its figures: setup +9.5 ps at SS in func (+1,188.8 ps in shift),
hold +9.6 ps at FF in func, +9.9 ps at FF and +9.6 ps at SS in shift, clock
slew 34.6 ps at TT, port skew 79.0 ps, IR drop 0.92%, power 126.9 mW on the
workload run, die 63,908 um2, cell area 16,955 um2, routed utilization
53.77%, 112,002 cells in sign-off's count of the synthesized netlist.
``runs/signoff.csv`` holds them.

The own scripts: ``check-final``, ``four-state`` and its failing case,
``scan-shift`` (19,676 scan flops on 16 chains) and its failing case, and
``clock-skew-bad`` passed. ``make clock-skew`` failed::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4860    377.4    359.8    417.3   57.5      39.8
  clk_400  flop     10296    436.3    402.9    451.4   48.6      33.5
  clk_200  flop      4522    432.4    394.8    511.4  116.6      79.0
  worst crossing pairs
     145.5    365.7    511.2  clk_800  clk_200  u_rsp_fifo.storage[4][14]$_DFFE_PP_ -> u_rsp_port.tdata[14]$_SDFFCE_PP0P_
     122.6    385.5    508.1  clk_800  clk_200  u_rsp_fifo.wr_ptr_shown[3]$_DFFE_PN_ -> u_rsp_fifo.wr_ptr_seen[3]$_DFF_P_
     121.9    388.1    510.0  clk_800  clk_200  u_clocks.close_divided$_DFFE_PN_ -> u_clocks.close_200$_DFF_P_
  FAIL clk_200 skew 116.6 ps over 80.0
  FAIL 132 crossing pairs over 80.0 ps

The late clk_200 registers are those of the response port, the response
FIFO's read side and the reset sequencer at the west edge (x 5 to 43 um),
below a BUFx16f repeater 100 um from their leaves (d61a459 moves such
branches up the tree). The views, ``views-check`` (every port of the SS and
FF models against the flat block within 5 ps) and ``views-check-bad``
passed. The second step of ``make signoff`` ended ``signoff: 10 passed, 1
failed, 3757 s``, the failure being ``make clock-skew``; the first, the flow
from the ECO through the final stage, ``signoff: 1 passed, 0 failed, 12396
s``.
