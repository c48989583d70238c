031 repaired RTL to GDS at 4a7fe32
==================================

Run 031 is ``make signoff`` from a clean clone of commit 4a7fe32 with an
empty build folder, started at 16:50, in one piece: synthesis to GDS, the
whole sign-off run and every own script of the step. Its RTL is that of the
five repairs after run 028 (986eb0e), without the due-ordered payload
arbiter that main took later (824324c, run 032). The flow ran on 8 threads,
detailed routing and the ECO on 6. From 19:03 run 032 ran beside it on 8
more threads, until 21:50, so the ECO's stage times below are longer than
the run alone would give.

.. image:: 031-repaired-rtl-release.png

The picture is the routed block with fill: standard cells in blue, macros
in red, the M7 straps in grey and the clock nets in orange. The macro
floorplan is that of runs 028 and 030. The netlist of 986eb0e is a little
larger than 8b75f8b's, so the core, sized for 8% growth, came out one row
taller and six sites wider than theirs::

  core sizing: cells 16641.0 um2 with growth (19452 flops as scan flops), taps 179.8 um2, macros 15917.4 um2 (24)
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
     - 2.4 min
     - 110,927 cells, 29,584 um2 with the macros; 19,451 scan flops
   * - global placement, detailed placement
     - 8.3 min
     - final overflow 0.192; 31,675 um2 placed with the macros, 51%
   * - clock trees, trims, crossing leaves, repair
     - 6.3 min
     - means after the fine trims 414.1 / 482.3 / 485.2 ps (aims 415.6 /
       464.9 / 467.9 ps); 14 register clock pins moved to a nearer leaf;
       192 buffers for 1,071 of 2,079 crossing flops
   * - global routing and repair at SS
     - 22.8 min
     - no overflow after 10 extra passes, 1,153,610 um; 648 buffers on
       327 nets for slew; setup -45.8 ps before and +0.256 ps after
       repair at SS, 284 hold buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 5 min
     - hold -42.5 ps and 1,426 endpoints before, +10.0 ps and none after;
       one slew miss left at FF
   * - detailed routing
     - 70 min
     - violations per pass 39394, 4241, 2793, 72, 9, 9, 0; peak 21.2 GB
   * - ECO round 1, four extractions and three repairs
     - 18 min
     - below
   * - ECO round 1, routing
     - 43 and 82 min in two starts
     - the first stopped with DRT-1231 on ``u_payload.port_data[483]/SI``
       (passes 12907, 1044); the second routed every signal net again,
       122,023 nets (39965, 4406, 2638, 65, 5, 5, 0)
   * - ECO round 2, extractions, one repair, routing
     - 64 min
     - routing of 639 nets, 441 of them the ``scan_en`` tree (9654, 809,
       244, 5, 1, 0)
   * - final stage, GDS
     - 10 min
     - ``make flow-final`` ended at 22:31 after 20,481 s

The ECO's first round read::

  eco: routed at slow in func, setup 22.3 ps, hold 18.9 ps, 11 slew and 0 capacitance misses
  eco: 15 nets over the slew limit less 10% on the extracted parasitics, 15 buffers halfway
  eco: routed at fast in func, setup 333.3 ps, hold -30.3 ps, 1 slew and 0 capacitance misses
  eco: 680 new or resized cells legalized, 121322 held
  eco: routed at fast in shift, setup 1222.0 ps, hold -40.5 ps, 1 slew and 0 capacitance misses
  eco: 752 new or resized cells legalized, 122002 held
  eco: routed at slow in shift, setup 1197.7 ps, hold 3.5 ps, 1 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift
  eco: after the ECO at slow in func, setup 26.6 ps, hold 28.5 ps, 14 slew and 0 capacitance misses

and its second::

  eco: 7 nets over the slew limit less 10% on the extracted parasitics, 7 buffers halfway
  eco: routed at fast in shift, setup 1222.0 ps, hold 6.9 ps, 1 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1197.7 ps, hold 8.5 ps, 1 slew and 0 capacitance misses
  eco: after the ECO at slow in func, setup 26.3 ps, hold 28.3 ps, 1 slew and 0 capacitance misses

Both rounds repair shift at FF before their routing, and the routing then
moves the ``scan_en`` tree's nets again. The closing line of a round times
func at SS only, so shift at FF after the last routing was first timed by
the sign-off run (below).
Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` in the ``make signoff``
step, with the pending rows of 4a7fe32 (``clock_skew`` and
``check_final``, both of run 028)::

  FAIL  electrical   7 of 13 items passed, 614 s
          fail slew/func/SS: 1 pins over; worst clkbuf_leaf_443_clk_slow/A 0.3429 ns (at most 0.32)
          (the same pin at TT and FF, 0.3375 and 0.3374 ns, in both modes)
  FAIL  slack        35 of 36 items passed, 623 s
          fail hold/shift/FF: -0.004982 ns (at least 0), scan_en to u_sched.u_hold_ring.successor[120]$_DFFE_PP_/SE; 24 of 60159 endpoints miss, by 0.04758 ns in all
  FAIL  rtl          4 of 6 items passed, 1474 s
          fail registers: 4614 of 19406 registers' next states differ from the RTL: g_wl[0].u_bcell_fifo.rd_ptr_seen, g_wl[0].u_bcell_fifo.wr_ptr_seen, ...
          fail macros: 8 of 2608 macro inputs differ from the RTL: g_wl[7].u_queue.u_regfile.u_macro/wdata_in[31], ...
          note: 208 registers of the RTL have no partner: u_desc_fifo.wr_ptr_seen[2], u_sched.s2_len_limit[0], ...
          note: 99 registers of the final netlist have no partner: _197495_, ...
  SIGNOFF FAIL waterton_dtm (not signed off): 24 passed; failed: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other class passed: bench (16 of 16), gatesim (24 of 24, the bench
on the synthesized and the final netlist), equiv, crossings, coverage
(lines 99.5%, branches 99.0%), mutants (86.7% and 90% with the bench of
4a7fe32), DRC, LVS and routing clean, setup +26.3 ps at SS, clock slew at
the pins 33.6 ps at TT, port skew 91.6 ps on clk_200 at SS (bound 250),
IR 0.92%, power 125.7 mW on the workload run, cell area 16,862 um2,
routed utilization 53.62%. Its figures are in ``runs/signoff.csv``.

The hold miss is 24 ``SE`` pins behind the ``scan_en`` port buffer
``input1084`` (72 loads), captured on clk_800 leaves while the port's
input delay follows a clk_400 leaf: the ECO repaired them at FF before its
last routing (+6.9 ps), and that routing moved the tree's wires. The slew
miss is the input of one clk_200 leaf buffer; the flow's FF reports had
counted one slew miss from ``hold_fast.tcl`` on, and no repair removed it,
since the repairs leave clock nets alone. The ``rtl`` failure is new with
this RTL (run 028's final netlist passed it); the bench passes on the same
netlist, and we have not traced which registers differ first.

Own scripts of the same step: ``check-final`` passes every item
(utilization 53.62%, within 53% +/- 1), ``four-state``, ``scan-shift`` and
their failing cases pass. ``make clock-skew`` fails::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4860    373.6    353.3    421.1   67.8      47.5
  clk_400  flop     10136    442.5    409.5    513.5  104.0      71.0
  clk_200  flop      4458    444.0    397.9    550.0  152.1     106.0

  FAIL clk_400 skew 104.0 ps over 80.0
  FAIL clk_200 skew 152.1 ps over 80.0
  FAIL 329 crossing pairs over 80.0 ps

The insertion means meet their targets for the first time (350 / 420 / 420
+/- 40 ps), with the aims of bbd941a. The widest pairs are again the
response FIFO's storage (clk_800) into ``u_rsp_port.tdata`` (clk_200),
131.2 ps. The tree's own estimate after the crossing leaves read 53.9 and
145.7 ps of skew on clk_400 and clk_200, so the spread is already in the
tree before routing. ``make clock-skew-bad`` failed as well: it moves one
clock pin of ``u_blink_fifo.wr_ptr_seen[0]`` and looks for that register
among the widest pairs of its report, and with 329 pairs already over 80 ps
on this database the moved pair was not among the twenty listed. The views
step was still running when this record was written.

ECO trial on the routed block
-----------------------------

Run 031's two misses came from the ECO itself. Its sessions read the SDC
before the SPEF, so the port delays, which the SDC counts from the register
clock pin nearest the mean arrival, started from another pin than
sign-off's: for ``scan_en`` in shift at FF a clk_mid pin 20.6 ps later, and
the ECO read +15.6 ps on the path where sign-off read -5.0 ps. Its last
routing was timed in func at SS alone, and its repairs left clock nets
alone. The ECO now reads the SPEF ahead of the constraints, times every
mode at both corners on the last routing and fails on a miss left after
``ECO_ROUNDS``, buffers clock pins over the slew limit less 10%, keeps the
wires that no repair changed (the ``scan_en`` tree's too) and, on DRT-1231,
routes the named net again before it removes every wire (``doc/plan.rst``,
Timing repair).

We ran that ECO (``make -o flow-route flow-eco``, 6 threads) in a scratch
copy of this run's build folder, with this run's final ``5_route.odb`` as
the detailed router's database, so that it started on the misses above.
Another flow ran its tree and global routing beside it on 8 threads from
01:07. The sessions printed::

  flow eco: round 1
  eco: routed at slow in func, setup 26.3 ps, hold 28.3 ps, 1 slew and 0 capacitance misses
  eco: misses at slow in func: slew
  eco: clock pin clkbuf_leaf_443_clk_slow/A at 342.9 ps of slew, arrival 538.6 ps, the net's other loads 427.1 to 485.4 ps
  eco: clock buffer eco_clock30742 at (179.6 43.5) um on clknet_5_18_0_clk_slow
  eco: clock pin clkbuf_leaf_442_clk_slow/A at 303.5 ps of slew, arrival 523.9 ps, the net's other loads 426.8 to 485.5 ps
  eco: clock pin clkbuf_leaf_441_clk_slow/A at 301.5 ps of slew, arrival 523.2 ps, the net's other loads 426.8 to 485.5 ps
  eco: clock pin clkbuf_leaf_439_clk_slow/A at 299.4 ps of slew, arrival 522.4 ps, the net's other loads 426.8 to 485.5 ps
  eco: clock buffer eco_clock30743 at (189.2 72.9) um on clknet_5_22_0_clk_slow
  eco: 2 nets over the slew limit less 10% on the extracted parasitics, 0 buffers halfway, 2 on clock nets
  eco: 4 new or resized cells legalized, 122857 held
  eco: routed at fast in func, setup 336.1 ps, hold -22.0 ps, 0 slew and 0 capacitance misses
  eco: 18 new or resized cells legalized, 122861 held
  eco: routed at fast in shift, setup 1222.0 ps, hold -5.3 ps, 0 slew and 0 capacitance misses
  eco: 16 new or resized cells legalized, 122879 held
  eco: routed at slow in shift, setup 1197.7 ps, hold 24.7 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift
  eco: 63 nets to route
  flow eco: round 1 routing took 47 minutes in 1 starts
  flow eco: round 2
  eco: routed at slow in func, setup 26.3 ps, hold 28.3 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in func, setup 336.1 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1222.0 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1197.7 ps, hold 24.8 ps, 0 slew and 0 capacitance misses
  flow eco: round 2 found no miss

The FF session's hold miss in func (13 endpoints, the worst the SI pin of
``g_wl[0].u_egress.beat_count[5]``) follows from the new clock nets, which
that session extracted without wires, so the buffered leaves' registers
launched early; the routed block then read +10.0 ps.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - round 1, four extractions and four sessions
     - 21 min
   * - round 1, routing of 63 nets (pin access 10.8 min, passes 264, 17,
       13, 6, 6, 0 violations, peak 21.1 GB) and extraction
     - 47 min
   * - round 2, four sessions on the routing's own SPEF
     - 10 min
   * - the stage in all
     - 80 min
   * - final stage (``make -o flow-eco flow-final``, 5 threads)
     - 11 min

``signoff run signoff/waterton_dtm.toml --only slack,electrical`` on the
trial's final database passed every item of both checks; each failed only
on its pending row of this run, under which nothing failed any more. The
ECO's own figures equal sign-off's:

.. list-table::
   :header-rows: 1

   * - item
     - run 031
     - trial
   * - setup, func at SS
     - +26.3 ps
     - +26.3 ps
   * - hold, func at FF
     - +9.9 ps
     - +10.0 ps
   * - hold, shift at FF
     - -5.0 ps, 24 endpoints
     - +10.0 ps
   * - hold, shift at SS
     - +9.9 ps
     - +24.8 ps
   * - worst slew at SS
     - 342.9 ps, ``clkbuf_leaf_443_clk_slow/A``
     - 287.4 ps, ``_165296_/A``

Timed at SS on each database's last ECO extraction, the buffered leaves
came nearer their siblings, and the latest clk_200 register clock pin moved
from 588.4 to 555.7 ps (mean 476.8 and 475.9 ps):

.. list-table::
   :header-rows: 1

   * - leaf
     - input slew, run 031
     - sinks, run 031
     - input slew, trial
     - sinks, trial
   * - 443 (siblings on ``clknet_5_18_0_clk_slow``)
     - 342.9 ps
     - 588 ps (472 to 531)
     - 34.3 ps
     - 522 ps (462 to 487)
   * - 439, 441, 442 (siblings on ``clknet_5_22_0_clk_slow``)
     - 299 to 304 ps
     - 571 to 574 ps (471 to 531)
     - 46 to 48 ps
     - 525 to 527 ps (459 to 481)

With ``ECO_ROUNDS=0`` on this run's final database the stage only timed
it, read what sign-off had read, and stopped in 12 minutes::

  flow eco: round 1, timing only
  eco: routed at slow in func, setup 26.3 ps, hold 28.3 ps, 1 slew and 0 capacitance misses
  eco: routed at fast in func, setup 336.1 ps, hold 9.9 ps, 1 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1222.0 ps, hold -5.0 ps, 1 slew and 0 capacitance misses
  eco: misses at fast in shift: hold, slew
  eco: routed at slow in shift, setup 1197.7 ps, hold 9.9 ps, 1 slew and 0 capacitance misses
  eco: misses remain after 0 rounds, in the sessions above
  make: *** [flow/flow.mk:130: flow-eco] Error 1

Not checked on the trial: DRC, LVS, routing and the rest of the sign-off
run, ``make clock-skew`` and the own scripts. The router hit no DRT-1231
stop, so the restart on a named net was not exercised.
