019 release run
===============

Run 019 is ``make signoff`` from a clean clone of the repository with an
empty build folder. It started at commit 2507ca7 and was restarted three
times in the same clone, each time after pulling the commits that fixed what
the run had shown. A stage reruns only when the content of what it reads
changes (``flow/flow.mk``), so each restart went on from the stage that had
changed, and every earlier stage reported its inputs unchanged. The flow ran
on 8 threads and detailed routing on 6.

Starts
------

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what it showed
   * - 1
     - 2507ca7
     - The clock rule of double spacing alone routed globally without
       overflow after 14 extra passes. Repair after global routing had both
       corners loaded, and hold repair found 14,811 endpoints under its
       margin, against 656 with SS alone in the third start. Stopped in hold
       repair.
   * - 2
     - 5a6bbc2
     - FF hold in a session of its own (``flow/scripts/hold_fast.tcl``). The
       global route now ended its 30 extra passes with an overflow of 2 on
       M6, in two gcells between the payload macros, and the stage failed.
   * - 3
     - 6b4f2e7
     - Up to 50 extra passes. The global route cleared after 31.

The first start's hold repair after global routing began::

  [INFO RSZ-0046] Found 14811 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -197.933 | -76759.406 | g_wl[4].u_queue.u_wr_sync.stage[6]$_DFF_P_/D

and the second start's global route ended::

  M6             1003378        213935           21.32%             1 /  0 /  2
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Flow
----

Synthesis, floorplan, placement and the tree are those of run 018 (same
netlist, same stage results), and the third start took them over unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global routing and repair at SS
     - 71 min
     - pin access 353 s; router 1,166 s, overflow cleared after 31 extra
       passes; slew and capacitance repair 1,355 s (858 nets, 1,940
       buffers); setup +0.8 ps and hold +20.0 ps (1,508 buffers) in 1,255 s
   * - hold at FF (``hold_fast.tcl``)
     - 8 min
     - -77.7 ps and 1,626 endpoints before; 6,416 buffers, then 187 more in
       a second round; 6 endpoints left, worst -39.3 ps, on the
       global-route estimate

Clock trees after global routing
--------------------------------

Before hold repair at SS, the worst hold after global routing was -190.4 ps
on ``g_wl[0].u_queue.u_wr_sync.stage[0]``, a crossing from ``clk_800`` that
the repair after the tree had left at +20 ps. The same path, timed on the
tree's placement estimate (``4_cts.odb``) and on the global route
(``5_1_grt_slow.odb``, after repair), shows where the clock went. The capture
side, ``clk_200``, from the root mux (cap fF, slew ps, delay ps, time ps)::

  placement:
    8.9   12.4   22.0  300.4 ^ u_clocks_u_mux_slow_u_mux_trunk19372/Y (BUFx16f_ASAP7_75t_SL)
    7.1   16.0   39.3  339.8 ^ clkbuf_0_clk_slow/Y (BUFx12_ASAP7_75t_SL)
    7.4   15.3   33.4  373.2 ^ clkbuf_1_1_0_clk_slow/Y (BUFx12_ASAP7_75t_SL)
   15.8   22.3   40.4  525.3 ^ crossing_leaf19449/Y (BUFx12_ASAP7_75t_L)
          58.2   17.4  542.8 ^ g_wl[0].u_queue.u_wr_sync.stage[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  global route:
   27.2   15.8   22.5  265.5 ^ u_clocks_u_mux_slow_u_mux_trunk19372/Y (BUFx16f_ASAP7_75t_SL)
   28.3   29.2   76.6  342.1 ^ clkbuf_0_clk_slow/Y (BUFx12_ASAP7_75t_SL)
    8.9   24.2   79.1  421.2 ^ clkbuf_1_1_0_clk_slow/Y (BUFx12_ASAP7_75t_SL)
   34.4   20.3   52.4  584.2 ^ crossing_leaf19449/Y (BUFx12_ASAP7_75t_L)
         296.0   98.5  682.7 ^ g_wl[0].u_queue.u_wr_sync.stage[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The first nets of the ``clk_200`` tree and the crossing leaf carry two to four
times the capacitance of their placement estimate, so the global router took
long detours on them, and the flop sees a clock slew of 296 ps. The
``clk_800`` side of the same path came out 77 ps earlier than estimated. Both
sessions read the platform's layer resistance and capacitance, not the tree's
own clock estimate, so the figures compare the two parasitics and not the
flow's insertion figures. Mean register clock arrival at SS, with the 5% late
derate, on the global route: ``clk_800`` 426.1, ``clk_400`` 592.2, ``clk_200``
610.5 ps. The divided trees are thus about 90 ps later on the global route
than the tree stage's estimate (475.3 and 473.3 ps without derate), while
``clk_800`` is not. Repair after global routing fixed hold on these paths with
buffers (1,508 at SS), so timing no longer shows it, but the clock slew and the
domain insertion do. The global router needed 31 extra passes in this run
against 14 in run 018. We have not checked how much of the detour comes
from the clock rule, which now gives 387 nets above the leaves double
spacing, or from the clock layers M4 to M7.

Detailed routing and the ECO
----------------------------

Detailed routing converged in seven passes on 6 threads, in 80 minutes, with
21.1 GB at most::

  40348, 5607, 3654, 47, 6, 6, 0
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 1020360 um.

With double spacing alone on the clock nets above the leaves, no Rect Only
marker came up (run 018 stalled at 469 violations with them). The ECO's first
session, at SS on the extracted layout, read::

  eco: routed at slow, setup 25.3 ps, hold 24.0 ps, 189 slew and 0 capacitance misses

so timing at SS held from global routing to the routed layout, with setup 24
ps better. Repair then buffered 207 nets (108 buffers) for slew and removed
the wires of 536 nets. The router's track assignment took every wire of the
block again (532,941 vertical wires), and 10 minutes into its first pass the
session ended with a segmentation fault, so ``make signoff`` stopped at the
ECO stage::

  [INFO DRT-0195] Start 0th optimizati
  Segmentation fault
  make[1]: *** [flow/flow.mk:114: flow-eco] Error 139

The cause is not known. The ECO stage in the flow works where nothing misses
and fails where it must route. The sign-off run below is therefore on the
detailed router's own database (``5_route_drt.odb``, identical to
``5_route.odb`` before the ECO), taken through fill, the final report and the
GDS by the ORFS targets directly, in a second clone. It is not ``make
signoff`` in one piece.

The first final netlist held nets named like buffers (``crossing_leaf19637``
as a net and as an instance), because ``crossing_leaves.tcl`` named the leaf
nets and buffers from one counter. Verilog keeps both in one name space, so
Icarus refused it in ``make scan-shift`` and Yosys in the sign-off run's
netlist step::

  ERROR: Cannot add cell `\crossing_leaf19376' because a signal with the same name was already created

That run was stopped. The crossing-leaf nets now get a name of their own, and
a hook before the final report (``flow/scripts/final_names.tcl``) renames any
net named like an instance. The final report, the GDS and the whole sign-off
run were then done again at commit 169047c, whose flow differs from the
routed database's only in those two scripts.

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` on that database, 22
minutes::

  FAIL  lvs          7 of 8 items passed, 406 s
          fail pending/*: nothing fails under the pending row waterton_dtm:lvs: remove the row
  OPEN  electrical   0 of 13 items passed, 474 s
          fail slew/func/SS: 189 pins over; worst place14114/A 0.4055 ns (at most 0.32), place14110/A 0.4027 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst _157548_/Y 23.27 fF (at most 23.04)
  OPEN  slack        31 of 36 items passed, 484 s
          fail hold/func/TT: -0.009599 ns (at least 0), u_payload.g_bank[3].u_bank.data_q[49]$_DFFE_PP_/QN to u_payload.g_bank[3].u_bank.u_low.u_macro/wd_in[49]; 2 of 38247 endpoints miss
          fail hold/func/FF: -0.033716 ns (at least 0), u_payload.g_bank[3].u_bank.data_q[49]$_DFFE_PP_/QN to u_payload.g_bank[3].u_bank.u_low.u_macro/wd_in[49]; 7 of 38247 endpoints miss
          fail hold/shift/SS: -0.008498 ns (at least 0), u_batch_fifo.wr_ptr[2]$_SDFFE_PP0P_/QN to u_batch_fifo.wr_ptr_seen[2]$_DFF_P_/D; 2 of 56503 endpoints miss
          fail hold/shift/FF: -0.033716 ns (at least 0), ...; 13 of 56503 endpoints miss
  PASS  gatesim      24 of 24 items passed, 649 s
  FAIL  drc          3 of 4 items passed, 975 s
          fail pending/*: nothing fails under the pending row waterton_dtm:drc: remove the row
  FAIL  routing      6 of 7 items passed, 1068 s
          fail pending/*: nothing fails under the pending row waterton_dtm:routing: remove the row
  OPEN  clocks       14 of 16 items passed, 1306 s
          fail slew/func/TT: 242.13 ps (at most 60), g_wl[0].u_queue.rd_gray[1]$_SDFFE_PP0P_/CLK; 22 of 18266 pins over
  SIGNOFF FAIL waterton_dtm (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS fail only on their pending rows, which the run showed to
be clear, so those rows are gone. Setup is met at every corner (+25.3 ps).
The worst hold miss is an SRAM write-data pin whose typical-only model asks
for 50 ps of hold, and the ECO that would have buffered it is the one that
crashed. The clock slew misses are the crossing-leaf flops whose nets detoured
in global routing (above).

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - fails utilization only: 54.66% against 53% +/- 1; chains, pins,
       macros, channels and the SLVT share (5.1%) pass
   * - ``make four-state``, ``four-state-bad``
     - pass; the failing case fails
   * - ``make scan-shift``, ``scan-shift-bad``
     - pass, 16 chains and 18,260 scan flops; both failing cases fail
   * - ``make clock-skew``
     - fails insertion alone (below); domain skew and crossing pairs pass
   * - ``make clock-skew-bad``
     - could not build its case: legalizing the added late flop failed
       (DPL-0036) at this utilization, so the failing case did not run
   * - ``make views``, ``views-check``, ``views-check-bad``
     - pass: 2,079 port checks of the models against the flat block, within
       0.3 ps at SS and 0.1 ps at FF; the failing case fails

``make clock-skew`` at SS on the extracted layout::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    257.8    245.2    290.7   45.5      32.9
  clk_400  flop     10039    335.5    312.5    347.0   34.5      23.0
  clk_200  flop      3794    321.9    294.7    333.9   39.2      27.2

  launch   capture    pairs      min      max     mean
  clk_800  clk_400      210     31.8     73.5     53.1
  clk_800  clk_200      912      8.3     60.9     37.2
  clk_400  clk_800      585    -77.5    -23.8    -55.5
  clk_400  clk_200    18472    -30.7     -2.5    -13.3
  clk_200  clk_800       77    -60.9    -15.9    -41.0
  clk_200  clk_400   110664    -19.8     43.2      9.1

  FAIL clk_800 mean insertion 257.8 ps, target 350.0 +/- 40.0
  FAIL clk_400 mean insertion 335.5 ps, target 420.0 +/- 40.0
  FAIL clk_200 mean insertion 321.9 ps, target 420.0 +/- 40.0

Worst crossing pairs (all -77.5 ps, clk_400 into clk_800)::

  u_batch_fifo.storage[0][16]$_DFFE_PP_ -> u_links.batch_q[16]$_DFFE_PP_
  u_batch_fifo.storage[0][17]$_DFFE_PP_ -> u_links.batch_q[17]$_DFFE_PP_

The routed skew is below the tree stage's estimate (54.6, 53.1 and 83.3 ps),
and so is the insertion, by about 150 ps: the tree was estimated with the M5
and M4 figures of the platform and trimmed to it, while the routed tree is
faster. Skew after the tree and after routing now agree within the 80 ps
budget, but the estimate does not give the insertion, so the trims that aim
at 350 and 420 ps overshoot.

Not checked
-----------

The post-route ECO did not complete, so no database with its repairs exists.
TT hold is not repaired by the flow. ``make signoff`` did not run in one
piece (Starts, above).
