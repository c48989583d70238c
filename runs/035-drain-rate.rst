035 drain rate and parent-net crossing leaves
=============================================

Run 035 is ``make signoff`` from a clean clone with an empty build folder, of
7855804: the RTL of 5122ae7 (the drain's four walkers, settling from a
frame's arrival) with every RTL repair since run 028, and the crossing leaves
that tap only the leaf's parent net (7855804). It started at 16:05. The flow
ran on 8 threads and detailed routing and the ECO on 6, beside the bench
suites and a mutant run of 5122ae7 (to 16:37), a trial ECO routing of run
033's database on 8 threads (16:08 to 16:42), and a CI run held to 9 cores
(16:58 to 17:46).

.. image:: 035-drain-rate.png

The picture is the detailed-routed block before the ECO
(``5_route_drt.odb``, with fill), drawn as the runs before it: standard
cells in blue, macros in red, the M7 straps in grey and the clock nets in
orange. The macro floorplan and the die are those of runs 033 and 034::

  core sizing: cells 16811.5 um2 with growth (19768 flops as scan flops), taps 180.3 um2, macros 15917.4 um2 (24)
  core sizing: 283.284 x 217.890 um at 53%, die 0.000 0.000 287.604 222.210
  core sizing: 53.32% of the core after sizing

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.2 min
     - 113,245 cells, 29,938 um2 with the macros
   * - floorplan
     - 1.5 min
     - die 287.604 x 222.210 um (63,908 um2)
   * - global and detailed placement
     - 9 min
     - final overflow 0.193
   * - clock trees, trims, late branches, crossing leaves, repair
     - 9 min
     - one clk_200 branch moved up (the clock buffer of wavelength 0's
       queue macro); 179 crossing-leaf buffers for 973 of 2,079 crossing
       flops; means after the fine trims 415.2 / 482.3 / 476.2 ps; 10
       register clock pins moved to a nearer leaf
   * - global routing and repair at SS
     - 22 min
     - 1,150,759 um, no overflow; setup -53.1 ps before and +0.05 ps after
       repair at SS (177 endpoints), 130 hold buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 10 min
     - hold -28.7 ps and 1,183 endpoints before, +10.0 ps and none after;
       no slew or capacitance miss at FF
   * - detailed routing
     - 64 min, 17:01 to 18:05
     - violations per pass 39048, 4296, 2596, 49, 2, 2, 0; peak 21.4 GB

``make clock-skew`` on the tree stage's database (``4_cts.odb``, placement
estimate with clock wires on M5, SS, mid-way arrivals)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4952    407.9    392.0    441.4   49.4      33.4
  clk_400  flop     10296    472.5    457.2    495.9   38.8      23.4
  clk_200  flop      4522    467.0    452.4    510.1   57.7      43.1
  worst crossing pairs
    88.2    421.9    510.1  clk_800  clk_200  u_rsp_fifo.storage[2][20]$_DFFE_PP_ -> u_rsp_port.tdata[20]$_SDFFCE_PP0P_
    85.2    415.0    500.2  clk_800  clk_200  u_rsp_fifo.storage[7][32]$_DFFE_PP_ -> u_rsp_port.beat_last$_DFFE_PP_
  FAIL 2 crossing pairs over 80.0 ps

The means of the estimate stand ahead of the routed tree by the offsets of
the aims (``doc/plan.rst``), so its mean lines fail by design; the skews and
pairs are what the estimate shows. On run 034's placement, with taps up to
two levels above the leaf, the same check read 113.0 ps of clk_200 skew and
167 pairs over 80 ps.

ECO
---

Round 1, four sessions, 18:06 to 18:17::

  eco: routed at slow in func, setup 16.1 ps, hold 15.8 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at slow in func
  eco: routed at fast in func, setup 328.4 ps, hold -9.4 ps, 0 slew and 0 capacitance misses
  eco: 583 new or resized cells legalized, 122146 held
  eco: routed at fast in shift, setup 1214.1 ps, hold -41.9 ps, 0 slew and 0 capacitance misses
  eco: 729 new or resized cells legalized, 122729 held
  eco: routed at slow in shift, setup 1181.9 ps, hold 10.8 ps, 55 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

The session at SS in shift timed the database with the nets of the FF
sessions' repairs still unrouted. Shift sessions repair hold only, so its 55
slew misses stay for round 2, which times the routed block in every mode.
Round 1's routing of 2,073 nets started at 18:24 and took 87 minutes in 3
starts: the first stopped with DRT-1231 on
``u_cmd_fifo.storage[2][28]$_DFFE_PP_/SE`` in the first pass, the second,
with that net's wires removed too, on ``u_drain.progress_delay[65]$_DFF_P_/SI``
in the third pass, and the third routed clean. Round 2, 19:43 to 19:53::

  eco: routed at slow in func, setup -16.6 ps, hold 24.8 ps, 55 slew and 0 capacitance misses
  eco: 14 nets over the slew limit less 10% on the extracted parasitics, 14 buffers halfway, 0 on clock nets
  eco: 90 new or resized cells legalized, 123457 held
  eco: routed at fast in func, setup 327.1 ps, hold 8.6 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1214.1 ps, hold 5.8 ps, 0 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1181.9 ps, hold 24.8 ps, 0 slew and 0 capacitance misses

Round 1's routing cost 32.7 ps of setup at SS on the routed block (16.1 to
-16.6 ps) and put 55 pins over the slew limit less its margin; the round-2
session at SS repaired both. Its routing's first start stopped with DRT-1231
on ``u_sched.u_hold_ring.len[135]$_DFFE_PP_/SE`` after 33 minutes.

``make clock-skew`` on the routed database before the ECO
(``5_route_drt.odb`` with the SPEF of the ECO's first extraction, SS)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4952    378.3    360.7    418.6   57.9      40.3
  clk_400  flop     10296    442.5    424.9    471.8   47.0      29.3
  clk_200  flop      4522    436.6    423.1    465.2   42.2      28.7
  worst crossing pairs
    82.1    381.5    463.6  clk_800  clk_200  u_rsp_fifo.storage[7][32]$_DFFE_PP_ -> u_rsp_port.beat_last$_DFFE_PP_
    78.5    386.5    465.0  clk_800  clk_200  u_rsp_fifo.storage[2][20]$_DFFE_PP_ -> u_rsp_port.tdata[20]$_SDFFCE_PP0P_
  FAIL 1 crossing pairs over 80.0 ps

The launch flop of the worst pair sits alone on a BUFx2 crossing leaf
(``crossing_leaf22694``) and arrives 10.2 ps before the other flops of its
column. The ECO step of e037cfa (``flow/scripts/eco_clock.tcl``) moves such
flops to a nearby leaf of their clock. A copy of this build folder pulled
to e037cfa ran the ECO from the same routed database beside this one, from
19:00, with its process marked first for the kernel's out-of-memory killer;
its first session moved both launch flops::

  eco: pair u_rsp_fifo.storage[7][32]$_DFFE_PP_ -> u_rsp_port.beat_last$_DFFE_PP_, 82.1 ps: u_rsp_fifo.storage[7][32]$_DFFE_PP_ from crossing_leaf_net22677 (381.5 ps) to crossing_leaf_net22563 (403.8 ps, driver 6.0 um away), worst pair of the flop 59.7 ps
  eco: pair u_rsp_fifo.storage[2][20]$_DFFE_PP_ -> u_rsp_port.tdata[20]$_SDFFCE_PP0P_, 78.5 ps: u_rsp_fifo.storage[2][20]$_DFFE_PP_ from crossing_leaf_net22571 (386.5 ps) to crossing_leaf_net22577 (403.4 ps, driver 2.6 um away), worst pair of the flop 61.6 ps
  eco: pair u_clocks.all_800$_DFFE_PN_ -> u_clocks.all_200$_DFF_P_, 75.5 ps, no leaf within reach mends it
  eco: 2 register clock pins moved, 2 leaf buffers removed, wires removed from 4 clock nets

Its round-1 routing stopped on the same two pins as this run's and took 87
minutes in 3 starts. Its round-2 session on the routed result found the two
moved pairs mended and one pair left over 75 ps::

  eco: 1 crossing pairs over 75.0 ps at slow in func, worst 75.6 ps
  eco: pair u_clocks.all_800$_DFFE_PN_ -> u_clocks.all_200$_DFF_P_, 75.6 ps, no leaf within reach mends it
  eco: nothing to repair at slow in clock, 1 pairs that no move mends
  eco: routed at slow in func, setup -16.3 ps, hold 24.8 ps, 55 slew and 0 capacitance misses

We stopped the copy at 21:23, during its round-2 routing, since it could not
reach sign-off within the session and its second routing process shared the
memory with this run's.

This run's round-2 routing took 71 minutes in 2 starts. Round 3, 21:04 to
21:14, found setup at -5.0 ps at SS in func and 15 pins over the slew limit
less its margin on the routed block, and repaired them; its routing started
at 21:14 and took 38 minutes in one start (39 nets, the three named nets
among them). Each routing of the repaired nets, with the nets named by the
DRT-1231 stops routed again in every round, took back part of the setup
that the round before had repaired at a margin of 0 ps (16.1 to -16.6 ps in
round 1, to -5.0 ps in round 2). Round 4 only times, 21:52 to 22:01, and
found no miss::

  eco: routed at slow in func, setup 7.3 ps, hold 24.8 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in func, setup 327.1 ps, hold 8.6 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1214.1 ps, hold 5.8 ps, 0 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1181.9 ps, hold 24.8 ps, 0 slew and 0 capacitance misses

The ECO took 3 h 55 min in all, of which 3 h 16 min was routing in 6
starts. The final stage (fill, final report, GDS) started at 22:01.

Final stage and sign-off
------------------------

The final stage (fill, final report, GDS) ran from 22:01 to 22:10, and the
sign-off run with ``--record`` beside the own scripts of ``make signoff``
from 22:10 (28 min 30 s)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 66 s
  PASS  placement    4 of 4 items passed, 78 s
  PASS  structure    6 of 6 items passed, 83 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  grid         7 of 7 items passed, 157 s
  PASS  bench        16 of 16 items passed, 222 s
  PASS  equiv        6 of 6 items passed, 223 s
  PASS  crossings    6 of 6 items passed, 238 s
  PASS  coverage     4 of 4 items passed, 254 s
  PASS  lvs          7 of 7 items passed, 537 s
  PASS  electrical   13 of 13 items passed, 650 s
  PASS  parasitics   3 of 3 items passed, 659 s
  PASS  slack        36 of 36 items passed, 664 s
  PASS  corners      11 of 11 items passed, 664 s
  PASS  macros       15 of 15 items passed, 777 s
  PASS  power        4 of 4 items passed, 925 s
  PASS  gatesim      24 of 24 items passed, 1035 s
  PASS  mutants      2 of 2 items passed, 1133 s
  PASS  drc          3 of 3 items passed, 1234 s
  PASS  rtl          6 of 6 items passed, 1396 s
  PASS  ir           2 of 2 items passed, 1414 s
  PASS  exceptions   3 of 3 items passed, 1556 s
  PASS  constrained  19 of 19 items passed, 1557 s
  PASS  clocks       16 of 16 items passed, 1557 s
  PASS  sdc          21 of 21 items passed, 1558 s
  PASS  routing      6 of 6 items passed, 1695 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS waterton_dtm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's folder, so the lock class had nothing
to compare. Worst slack items: setup +7.3 ps at SS in func
(``u_ingress.open_written[2]`` to ``u_payload.g_bank[1].u_bank.index_q[7]``),
hold +5.8 ps at FF in shift (``scan_en`` to ``u_sched.u_hold_ring.valid[22]``
``SE``) and +8.6 ps at FF in func (``scan_in[10]`` to an ``SI`` pin). Clock
slew 45.2 ps at TT; port skew at SS in func 28.8 / 29.2 / 26.9 ps on clk_200
/ clk_400 / clk_800 and 66.6 ps on scan_clk in shift; IR drop 0.89% (VDD)
and 0.92% (VSS); power 127.1 mW on the workload run at TT; cell area 17,110
um2, die 63,908 um2.

Own scripts of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - FAILED (28 s): ``FAIL utilization: 54.02% (target 53.0%, -1.0/+1.0)``;
       every other floorplan and scan item passed
   * - ``make four-state``, ``four-state-bad``
     - passed (2 s, 4 s)
   * - ``make scan-shift``, ``scan-shift-bad``
     - passed (345 s, 585 s): 16 chains, 19,768 scan flops, every bit right;
       both bad netlists failed, as expected
   * - ``make clock-skew``
     - FAILED (211 s): means 378.6 / 442.8 / 436.8 ps, domain skew 58.0 /
       46.9 / 42.2 ps, crossing pairs -72.8 to 82.1 ps, ``FAIL 1 crossing
       pairs over 80.0 ps`` (``u_rsp_fifo.storage[7][32]`` into
       ``u_rsp_port.beat_last``, as on the routed database before the ECO)
   * - ``make clock-skew-bad``
     - FAILED (140 s): the case's legalization moved neighbouring cells of
       the six late buffers, their wires then started at no pin (RCX-0114 on
       three nets), and the timer refused the extracted SPEF (STA-1670, a
       net with an empty ``*CONN`` section), so the expected ``FAIL`` lines
       never came. The case script holds every other cell from c7d769b, and
       ``make clock-skew-bad`` at c7d769b on this run's ``6_final.odb``
       passes: clk_200 skew 132.5 ps and 2 pairs over 80 ps in the late-flop
       copy, and the bare SPEF fails as expected.
   * - ``make views``, ``views-check``, ``views-check-bad``
     - passed (960 s, 243 s, 1 s): ``views_check ss: PASS, 2079 port checks
       within 5.0 ps`` and the same at FF; the shifted arc of
       ``in_tdata[0]`` failed its setup check, as expected

``make signoff`` ended at 22:57: the flow to GDS took 21,922 s, and the
sign-off run beside the own scripts 2,520 s (``signoff: 8 passed, 3
failed``; check-final, clock-skew and clock-skew-bad failed).
