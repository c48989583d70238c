024 ECO of the changed nets on run 023's global routing
========================================================

Run 024 is run 023's clone checked out at commit d0a3783 and ``make signoff``
started again in it (06:06), so that every stage through global routing read
"inputs unchanged" and run 023's tree and global routing stand. From there
it ran the new FF stage (``hold_fast.tcl``, now with a slew repair on the
final global routes), detailed routing, the ECO that routes only the changed
nets, the final stage, the sign-off run and the own scripts, in one piece.
The flow ran on 8 threads, detailed routing and the ECO on 6.

.. image:: 024-eco-changed-nets.png

The final database: standard cells in blue, macros in red, the M7 straps in
grey and the clock nets in orange.

What changed since run 023 (commit d0a3783), each from run 022's figures:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - slew and capacitance repair at FF on the final global routes, ahead
       of the FF hold repair
     - 25 pins over at FF on run 021's final global routes, on long nets
       detoured around the queue macros; up to 487 ps at SS routed
   * - each ECO database extracted in a session that writes no database;
       only the changed nets routed again; on DRT-1231 the pin's net's wires
       removed and the routing started again
     - extraction drops the router's patches, and the router then took the
       routed nets for millions of violations, so runs 021 and 022 routed
       every net again
   * - ECO hold margin 10 ps (20 in run 022)
     - 14,212 hold buffers at FF and 54.90% utilization in run 022

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global routing
     - run 023's
     - see ``023-release-start.rst``
   * - slew and hold at FF (``hold_fast.tcl``)
     - 14 min
     - 59 slew misses at FF before, 35 buffers on 35 nets, none after; hold
       -63.3 ps and 1,531 endpoints before, 6,142 and 131 buffers in two
       rounds, then ``hold_last``: +10.0 ps, none missing, no slew miss
   * - detailed routing
     - 66.5 min, 21.3 GB at 6 threads
     - violations per pass 40646, 5114, 3389, 98, 16, 13, 13, 0
   * - ECO, four extractions and four repairs
     - 12 min
     - below
   * - ECO routing
     - 55 min, three starts, 21.1 GB at most
     - below
   * - final stage, GDS
     - 8 min
     -

The ECO's sessions read::

  eco: routed at slow in func, setup 18.1 ps, hold 15.7 ps, 19 slew and 0 capacitance misses
  eco: routed at fast in func, setup 394.6 ps, hold -61.1 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1209.8 ps, hold -36.7 ps, 0 slew and 0 capacitance misses
  eco: routed at slow in shift, setup 1174.5 ps, hold -0.3 ps, 11 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - session
     - repair
   * - func, SS
     - 157 nets over the slew limit with the 20% margin: 98 buffers, one
       cell resized; no setup miss; wires of 1,269 nets removed
   * - func, FF
     - 580 hold endpoints under the 10 ps margin: 692 buffers, +10.0 ps;
       wires of 1,961 nets removed
   * - shift, FF
     - 622 endpoints: 1,406 buffers, +10.0 ps; wires of 1,718 nets removed
   * - shift, SS
     - 7 endpoints: 7 buffers; wires of 21 nets removed

The routing had 6,871 nets to route. Its first start stopped after 10
minutes with DRT-1231 on ``g_wl\[6\].u_egress.tag_count\[1\]$_SDFFE_PP0P_/SE``,
the second after 13 minutes on ``u_sched.u_hold_ring.cand_slot\[2\]$_DFF_P_/SE``,
each the SE pin of a scan flop on a ``scan_en`` branch that no session had
changed; no cell beside either flop was new or had moved (compared with the
detailed router's database). The third start, with both nets' wires removed
as well, routed in 32 minutes to zero violations (11776, 753, 489, 4, 0)::

  eco: after the ECO at slow in func, setup 18.1 ps, hold 27.5 ps, 14 slew and 0 capacitance misses

Since then the routing session also routes the whole ``scan_en`` tree again
(2ff8ae1), which has not been run.

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` in the ``make signoff``
step, with the pending rows of d0a3783 (excerpt)::

  FAIL  lvs          7 of 8 items passed, 425 s
          fail pending/*: nothing fails under the pending row waterton_dtm:lvs: remove the row
  OPEN  electrical   11 of 13 items passed, 472 s
          fail slew/func/SS: 14 pins over; worst _154120_/A2 0.363 ns (at most 0.32), _154149_/A1 0.363 ns (at most 0.32)
          fail slew/shift/SS: 14 pins over; worst _154120_/A2 0.363 ns (at most 0.32), _154149_/A1 0.363 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed, 485 s
          fail hold/func/FF: -0.004182 ns (at least 0), u_payload.g_bank[3].u_bank.data_q[76]$_DFFE_PP_/QN to u_payload.g_bank[3].u_bank.u_low.u_macro/wd_in[76]; 3 of 38247 endpoints miss, by 0.006678 ns in all
          fail hold/shift/FF: -0.004182 ns (at least 0), (the same path); 3 of 56503 endpoints miss, by 0.006678 ns in all
  FAIL  drc          3 of 4 items passed, 951 s
          fail pending/*: nothing fails under the pending row waterton_dtm:drc: remove the row
  FAIL  routing      6 of 7 items passed, 1054 s
          fail pending/*: nothing fails under the pending row waterton_dtm:routing: remove the row
  OPEN  clocks       14 of 16 items passed, 1237 s
          fail slew/func/TT: 145.5 ps (at most 60), u_payload.g_bank[1].u_bank.data_q[137]$_DFFE_PP_/CLK; 2 of 18266 pins over
  SIGNOFF FAIL waterton_dtm (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical
  figures: ... cell_area_um2=16272 wire_length_um=1.0022e+06 power_mw=124.3 period_ns=1.25 setup_slack_ns=0.018074 hold_slack_ns=-0.004182 ...

Routing, DRC and LVS pass: they fail only on the rows that run 021 left,
which run 022's record had already shown to be stale and which were removed
after this run had started (e7b51a0). Every other class passes but slack,
clocks and electrical, and each of those misses by a little: hold by 4.2 ps
on 3 endpoints at FF, clock slew on 2 pins, slew on 14 pins at SS alone.
The bench, gate-level bench, equivalence, coverage and mutants pass in the
same run.

With the pending rows brought to this run's figures (those of commit
97e427c, copied into the clone), ``signoff run signoff/waterton_dtm.toml``
on the same database, 1,433 s::

  PASS  lvs          7 of 7 items passed, 447 s
  OPEN  electrical   11 of 13 items passed, 496 s
  OPEN  slack        34 of 36 items passed, 508 s
  PASS  drc          3 of 3 items passed, 1023 s
  PASS  routing      6 of 6 items passed, 1086 s
  OPEN  clocks       14 of 16 items passed, 1422 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN waterton_dtm (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds this run's figures, from the ``--record`` step of
``make signoff``.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - pass: utilization 52.78% (53% +/- 1), SLVT share 5.0%, 16 chains,
       pins, macros, channels
   * - ``make four-state``, ``four-state-bad``
     - pass; the failing case fails
   * - ``make scan-shift``, ``scan-shift-bad``
     - pass; both failing cases fail
   * - ``make clock-skew``
     - fails 2 crossing pairs over 80 ps; insertion and domain skew pass
   * - ``make clock-skew-bad``
     - pass; the failing case fails
   * - ``make views``, ``views-check``, ``views-check-bad``
     - pass: 2,079 port checks of the models against the flat block at SS
       and at FF, each within 0.3 ps; the failing case fails

``make signoff`` ended after 11,314 s (3 h 9 min) from its start in run 023's
clone: ``signoff: 9 passed, 2 failed`` (the sign-off run and ``make
clock-skew``). At the integration budgets, with the neighbours at their
insertion targets, the SS models give worst hold slacks of -23.8 ps at
``frame_tick``, -20.9 ps at the egress (``eg7_tready``), -10.9 ps at the
ingress and -10.2 ps at ``align``, where run 019's models gave -53.0 and
-37.4 ps at the first two; setup has at least 127.6 ps everywhere.

``make clock-skew`` at SS with extracted parasitics::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    346.7    333.8    391.8   58.0      45.1
  clk_400  flop     10039    423.2    399.8    436.5   36.7      23.4
  clk_200  flop      3794    422.5    394.9    451.9   57.0      29.4
  clk_200  macro        8    434.8    412.0    451.9   39.9      22.8

  launch   capture    pairs      min      max     mean
  clk_800  clk_400      210     30.4     68.0     55.4
  clk_800  clk_200      912     24.6     83.8     54.2
  clk_400  clk_800      585    -74.8    -32.0    -57.1
  clk_400  clk_200    18472    -15.0     17.8     -2.6
  clk_200  clk_800       77    -84.5    -33.4    -58.3
  clk_200  clk_400   110664    -41.3     28.7     -6.3

   -84.5    451.9    367.4  clk_200  clk_800  g_wl[1].u_egress.head_busy$_SDFFE_PP0P_ -> u_sched.busy_capture[1]$_DFF_P_
    83.8    368.1    451.9  clk_800  clk_200  g_wl[1].u_hlink_fifo.wr_ptr$_SDFFE_PP0P_ -> g_wl[1].u_hlink_fifo.wr_ptr_seen$_DFF_P_
    78.1    363.2    441.3  clk_800  clk_200  g_wl[5].u_blink_fifo.storage[0][8]$_DFFE_PP_ -> g_wl[5].u_req_fifo.storage[1][8]$_DFFE_PP_

  FAIL 2 crossing pairs over 80.0 ps

The two domain means that run 021 put 81.4 ps apart now stand 75.8 ps apart
(346.7 and 422.5 ps), and 2 pairs exceed 80 ps where run 021 had 40. Both
clk_200 flops of those pairs, and the latest clk_200 clock pin of the block
(451.9 ps), are on ``clknet_leaf_40_clk_slow``, which also drives the
``rclk`` pin of ``g_wl[1].u_queue.u_regfile.u_macro``, about 25 um from the
leaf's flops: ``cts_post.tcl`` hangs each SRAM clock pin on the leaf with
the nearest sink, and that pin's wire and load make the leaf late. A macro
clock pin on a buffer of its own, off the leaves of crossing flops, is the
next change to try.

Not checked
-----------

The 14 slew pins at SS and the 2 clock slew pins were not traced. The
``scan_en`` tree rerouting of 2ff8ae1 has not been run.
