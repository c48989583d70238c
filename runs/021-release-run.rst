021 release run
===============

Run 021 is ``make signoff`` in one piece from a clean clone of commit 178ee86
with an empty build folder. A first start at commit 55ae7f4 was stopped in
global placement after five minutes, to take the fix of ``make
clock-skew-bad`` (below), and the clone and its build folder were made anew;
the second start ran to the end without a stop: 16,951 s (4 h 43 min), of
which the flow to GDS took 14,862 s. The flow ran on 8 threads and detailed
routing on 6.

What changed since run 019, each from that run's figures:

.. list-table::
   :header-rows: 1

   * - change
     - reason in run 019
   * - the roots are trimmed to the insertion target plus what the tree's
       placement estimate runs ahead of the routed tree (148.5, 139.9 and
       150.8 ps), in ``flow/scripts/cts_post.tcl``
     - every domain came out 85 to 98 ps early (257.8, 335.5 and 321.9 ps
       against 350, 420 and 420), because the trims only matched the domains
       to each other on the estimate
   * - a crossing-leaf buffer that taps a tree net above its leaf stands at
       most 10 um from its flops (``crossing_leaves.tcl``)
     - such buffers stood beside the tree buffer they tapped, up to 50 um from
       their flops, and 22 flops read up to 242 ps of clock slew at TT
   * - the core is sized for 14% of growth in standard-cell area
       (``core_area.tcl``), 7% before
     - 54.66% utilization routed against 53% +/- 1
   * - repair after global routing overfixes slew by 20% and capacitance by
       10% (``SLEW_MARGIN``, ``CAP_MARGIN``)
     - 189 pins over the slew limit at SS after routing, up to 27% over
   * - hold endpoints that ``repair_timing`` leaves get one buffer at a time
       (``flow/scripts/hold_last.tcl``), after the two FF rounds and in the
       ECO
     - six endpoints left at -39.3 ps after global routing, thirteen after
       routing
   * - the ECO repairs at SS and at FF in a session each, then routes the
       whole block once (``eco_route.tcl``)
     - its incremental routing ended in a segmentation fault (trials below)
   * - ``tests/cases/clock_skew_late_flop.tcl`` removes the fillers first
     - ``make clock-skew-bad`` could not build its case (DPL-0036)

ECO routing trials
------------------

Run 019's post-route ECO ended in a segmentation fault in its detailed
routing. Before this run, the same repair was rerun on run 019's detailed
router database (``5_route_drt.odb``) in scratch folders, 4 to 8 threads,
to find what the router does with a routed database. Each repaired at SS
exactly as run 019 had (207 nets buffered, 108 buffers, wires of 536 nets
removed); only the routing differed:

.. list-table::
   :header-rows: 1

   * - trial
     - routing
     - router's first pass
   * - 1
     - in the repair's session after the incremental global route, as in
       run 019
     - 2,722,746 violations at 70%, 26 GB after 11 minutes; the kernel
       ended the session for memory (another trial ran beside it)
   * - 2
     - in a session of its own on the written database
     - 1,710,019 violations at 40%, 2,722,746 at 60%, 23 GB; stopped
   * - 3
     - as 2, with the guides cleared on the 117,357 nets that kept their
       wires, so that only the 644 changed nets had guides
     - track assignment 8 s against 35 s, then 1,710,420 violations at 30%
       and 2,723,089 at 60%; stopped
   * - 4
     - every signal wire removed (116,591 nets) after the repairs at SS and
       FF, routed on the guides
     - 9,135 violations at 30%, 15.6 GB, as the flow's own detailed
       routing begins; stopped, since the release run routes the same way

So the detailed router does not take the routed nets of a database as routed,
whether the unchanged nets keep their guides or not, and its first pass finds
millions of violations on them; we have not found out why. Trial 4's way is
the flow's ECO now (``flow/scripts/eco_route.tcl``): repair at SS, repair at
FF on that database, then one detailed routing of the whole block. It costs a
second full detailed routing, about 80 minutes, where anything misses.

In trial 4, the FF session read the SS repair's database, whose 536 changed
nets had no wires yet, and found::

  eco: routed at fast, setup 379.7 ps, hold -58.0 ps, 2 slew and 0 capacitance misses

and repaired 69 hold endpoints with 132 buffers. Those nets are extracted
without wire there, so their delays are short, which errs toward more hold
repair.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan
     - under a minute
     - core 282.960 x 217.620 um, die 287.280 x 221.940 um (63,759 um2);
       50.21% utilization after placement
   * - clock trees, trims, crossing leaves, repair
     - 9 min
     - mean insertion on the estimate after the tree 340.8 / 479.8 / 467.5
       ps; roots delayed by 7 / 4 / 5 stages to 493.4 / 565.6 / 575.6 ps
       (aims 498.5 / 559.9 / 570.8); 181 crossing-leaf buffers for 1,118 of
       2,081 crossing flops, each within 10.4 um of its flops; setup +2.2 ps,
       hold +19.8 ps
   * - global routing and repair at SS
     - 49 min
     - pin access 338 s; router 489 s, no overflow; slew and capacitance
       repair 1,306 s (757 nets, 1,716 buffers); setup +1.3 ps and hold
       +20.0 ps (872 buffers) in 686 s
   * - hold at FF (``hold_fast.tcl``)
     - 8 min
     - -63.2 ps and 1,702 endpoints before; 6,365 buffers, then 139; 14
       endpoints left at -24.1 ps, which ``hold_last.tcl`` mended with 24
       buffers in three rounds: +10.0 ps, none missing, on the global-route
       estimate
   * - detailed routing
     - 79 min, 21.2 GB at 6 threads
     - violations per pass 39096, 4676, 3067, 78, 11, 10, 10, 0

Clocks on the detailed router's database
----------------------------------------

``make clock-skew`` on ``5_route_drt.odb``, before the ECO, at SS with
extracted parasitics::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    348.9    328.7    389.8   61.1      40.9
  clk_400  flop     10039    421.8    397.6    433.3   35.7      24.2
  clk_200  flop      3794    430.3    397.6    443.5   45.9      32.7

  launch   capture    pairs      min      max     mean
  clk_800  clk_400      210     37.7     69.0     54.3
  clk_800  clk_200      912     34.0     87.1     61.4
  clk_400  clk_800      585    -73.9    -19.7    -51.2
  clk_400  clk_200    18472    -13.8     20.9      7.9
  clk_200  clk_800       77    -91.7    -33.3    -65.6
  clk_200  clk_400   110664    -45.9     -2.5    -13.3

  FAIL 40 crossing pairs over 80.0 ps

The insertion landed within 10.3 ps of every target, where run 019 was 85 to
98 ps early. The crossings between ``clk_800`` and ``clk_200`` now spread
further: the two domain means stand 81.4 ps apart against the planned 70,
because ``clk_200`` came out 8.5 ps later than ``clk_400`` where the aims
meant them to meet, and the worst pairs are flops that the crossing leaves
left on their own leaves (963 of 2,081; the tree stage's estimate of the
``clk_200`` skew before the crossing leaves was 92.8 ps, against 61.6 in run
019). The worst pairs are the Gray pointers into the queue synchronizers::

  -91.7  443.5  351.8  clk_200  clk_800  g_wl[3].u_queue.rd_gray[1] -> g_wl[3].u_queue.u_rd_sync.stage[1]
   87.1  349.3  436.5  clk_800  clk_200  g_wl[6].u_queue.wr_gray[2] -> g_wl[6].u_queue.u_wr_sync.stage[2]
  -87.1  436.5  349.3  clk_200  clk_800  g_wl[6].u_queue.rd_gray[3] -> g_wl[6].u_queue.u_rd_sync.stage[3]

``check_floorplan.py --routed`` on the same database read 52.94%
utilization.
The ECO
-------

The ECO's sessions read::

  eco: routed at slow, setup 23.5 ps, hold -4.4 ps, 47 slew and 0 capacitance misses
  eco: routed at fast, setup 435.7 ps, hold -34.9 ps, 14 slew and 0 capacitance misses
  eco: after the ECO at slow, setup 29.1 ps, hold 6.8 ps, 19 slew and 0 capacitance misses

At SS it buffered 76 nets (47 buffers) and one hold endpoint, and removed the
wires of 510 nets; at FF, on that database, it repaired 85 hold endpoints
with 173 buffers and removed the wires of 418 more nets. ``hold_last.tcl``
found nothing left in either. The routing session removed the wires of
117,269 nets and routed the block again in 64.7 minutes, 21.0 GB at most::

  39319, 4653, 2821, 63, 1, 1, 0

Routed anew, the block has a new set of wires, so 19 pins at SS missed the
slew limit again after the repair that had cleared 47. The whole flow took
14,862 s (4 h 8 min), of which the two detailed routings took 144 minutes.

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` on the final database, 35
minutes, with the pending rows of run 019::

  FAIL  lvs          6 of 7 items passed, 443 s
          fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 276.456 27.045 um, ...
  OPEN  electrical   6 of 13 items passed, 711 s
          fail slew/func/SS: 19 pins over; worst wire23645/A 0.47 ns (at most 0.32), place16615/A 0.4568 ns (at most 0.32)
          fail slew/func/FF: 14 pins over; worst place16615/A 0.4422 ns (at most 0.32), place16616/A 0.442 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  OPEN  slack        31 of 36 items passed, 715 s
          fail hold/func/TT: -0.003374 ns (at least 0), scan_in[2] to u_clocks.u_reset_sync_fast.stage[0]$_DFF_P_/SI; 2 of 38247 endpoints miss
          fail hold/func/FF: -0.013797 ns (at least 0), scan_in[8] to g_wl[7].u_req_fifo.rd_ptr[1]$_SDFFE_PP0P_/SI; 19 of 38247 endpoints miss
          fail hold/shift/SS: -0.046192 ns (at least 0), g_wl[6].u_queue.rd_gray[6]$_SDFFE_PP0P_/QN to g_wl[6].u_queue.u_rd_sync.stage[6]$_DFF_P_/D; 37 of 56503 endpoints miss
          fail hold/shift/FF: -0.046165 ns (at least 0), ...; 51 of 56503 endpoints miss
  FAIL  drc          2 of 7 items passed, 894 s
          fail rule/M2.S.6: 455 ..., rule/M3.S.6: 2725 ..., rule/V1.M2.EN.2: 32458 ..., rule/V1.S.3: 9 ...
  OPEN  clocks       14 of 16 items passed, 1539 s
          fail slew/func/TT: 120.26 ps (at most 60), g_wl[5].u_hlink_fifo.storage[0][4]$_DFFE_PP_/CLK; 4 of 18266 pins over
  FAIL  routing      5 of 20 items passed, 2077 s
          fail rules/Min_Area/M2: 26431 ..., rules/Corner_Spacing/M3: 7867 ..., rules/Corner_Spacing/M4: 1840 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  SIGNOFF FAIL waterton_dtm (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at every corner (+29.1 ps at SS, +25.3 in run 019). The
routing, DRC and LVS failures are in the ECO's routing, and sign-off names
the cause: ``eco_route.tcl`` extracted the parasitics for its report before
it wrote the database, and extraction drops the router's patches. Run 019's
database, written by the flow's own routing stage, passed all three. The
script now writes the database first (commit after this run); it has not
been run again. The worst shift-mode hold misses are on the Gray pointer synchronizers of the
queues, the same flops as the worst crossing pairs of ``make clock-skew``
below. In shift mode ``scan_clk`` reaches all three trees through the root
muxes without the divider, so the func-mode figures do not carry over, and we
have not traced these clock paths. The ECO times the functional mode only and
does not see them.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - pass: utilization 52.97% (53% +/- 1), chains, pins, macros, channels,
       SLVT share 5.1%
   * - ``make four-state``, ``four-state-bad``
     - pass; the failing case fails
   * - ``make scan-shift``, ``scan-shift-bad``
     - pass, 16 chains and 18,260 scan flops; both failing cases fail
   * - ``make clock-skew``
     - fails 40 crossing pairs over 80 ps (below); insertion and domain skew
       pass
   * - ``make clock-skew-bad``
     - builds its case now and fails it as expected (clk_200 skew and one
       crossing pair)
   * - ``make views``, ``views-check``, ``views-check-bad``
     - pass: 2,079 port checks of the models against the flat block at SS
       and at FF, each within 5 ps; the failing case fails

``make clock-skew`` on the final database gave the figures of the detailed
router's database above, to the tenth of a ps.

Not checked
-----------

The corrected ``eco_route.tcl`` has not been run. Hold in shift mode is not
repaired by the flow. The four clock pins over the slew limit are not traced
to their cause. The 19 slew pins after the ECO were not repaired, because the
ECO's routing comes last.

The detailed router's own database of this run (``5_route_drt.odb``) was
taken through fill, the final report and the GDS by the ORFS targets in a
second clone of 178ee86, and ``signoff run --only drc,lvs,routing`` on it
gave::

  PASS  lvs          7 of 7 items passed, 240 s
  PASS  drc          3 of 3 items passed, 592 s
  PASS  routing      6 of 6 items passed, 601 s

so the markers and missing shapes above come from the ECO's routing session.
