Runs
====

Each row is one run of the flow in ``flow/``, with its record beside it when
the run decided something. Timing is at SS (0.63 V, 100 C) with ideal clocks,
5% derates and the specification's uncertainty, estimated from placement
parasitics by ``flow/scripts/report_paths.tcl``. WNS and TNS cover setup on all
three functional clocks, and the worst clock is named. Hold is the worst hold
slack, before any hold repair. Overflow is global placement's final overflow.
Run 013 is the first routed run; its timing and DRC figures come from the
whole sign-off run (extracted parasitics, propagated clocks, both corners), and
its DRC count is the router's own after its last pass. Area is the
standard-cell area after detailed placement, taps and the 15,917 um2 of
macros aside; for runs that stopped before it, the global placer's own
figure for its movable cells.
Every figure that rests on the SRAMs rests on their typical-only models and
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001-first-placement.rst>`_
     - global placement
     - -179.8 (clk_800)
     - -19,323
     - 3.6
     - 0.099
     - not routed
     - 13,158
   * - `002 <002-channel-blockages.rst>`_
     - detailed placement failed
     - not measured
     - not measured
     - not measured
     - 0.099
     - not routed
     - 13,115
   * - `003 <003-bank-channels.rst>`_
     - detailed placement failed
     - not measured
     - not measured
     - not measured
     - 0.098
     - not routed
     - not kept (database overwritten)
   * - `004 <004-queue-channels.rst>`_
     - detailed placement, check failed
     - -372.7 (clk_800)
     - -13,497
     - -1.9
     - 0.099
     - not routed
     - not kept (database overwritten)
   * - `005 <005-soft-blockages.rst>`_
     - detailed placement
     - -147.4 (clk_800)
     - -14,286
     - -3.2
     - 0.099
     - not routed
     - 12,288
   * - `006 <006-carry-map.rst>`_
     - detailed placement
     - -139.1 (clk_800)
     - -13,126
     - -4.8
     - 0.099
     - not routed
     - 12,298
   * - `007 <007-latest-rtl.rst>`_
     - detailed placement
     - -212.5 (clk_800)
     - -16,760
     - 0.0
     - 0.100
     - not routed
     - 12,397
   * - `008 <008-skid-depth.rst>`_
     - bench only (``SKID_DEPTH`` 2)
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not placed
   * - `009 <009-registered-entry.rst>`_
     - detailed placement
     - -97.4 (clk_400)
     - -10,348
     - -0.5
     - not recorded
     - not routed
     - not kept (database overwritten)
   * - `010 <010-clock-gates.rst>`_
     - clock tree, stopped in hold repair
     - -276.5 (clk_800, both corners)
     - -2,317
     - -737.3
     - not recorded
     - not routed
     - not kept (database overwritten)
   * - `011 <011-no-clock-gates.rst>`_
     - clock tree, stopped in hold repair
     - -188.5 (clk_400, placed)
     - -22,847 (placed)
     - -331.5 (after the tree)
     - not recorded
     - not routed
     - not kept (database overwritten)
   * - `012 <012-prefetch-register.rst>`_
     - global routing, stopped
     - -8.5 (clk_800, placed)
     - -9.4 (placed)
     - 3.3 (placed)
     - not recorded
     - not routed
     - not kept (database overwritten)
   * - `013 <013-first-full-pass.rst>`_
     - GDS, whole sign-off run
     - -37.6 (func, SS)
     - -1,020
     - -306.3 (func, SS)
     - 0 (global route)
     - 2,743 (router)
     - 15,566
   * - `014 <014-tree-trials.rst>`_
     - trials on run 013's placement, clock tree
     - not measured
     - not measured
     - +20.0 (after hold repair, SS)
     - not routed
     - not routed
     - 15,566 (run 013's placement)
   * - `015 <015-skid-depth-two.rst>`_
     - bench only, ``SKID_DEPTH`` 2, 4 and 8
     - not placed
     - not placed
     - not placed
     - not placed
     - not placed
     - not placed
   * - `016 <016-clock-gate-cost.rst>`_
     - synthesis and workload power only, with and without clock gates
     - not placed
     - not placed
     - not placed
     - not placed
     - not placed
     - 13,934 and 11,024 (synthesis, ungated and gated)
   * - `017 <017-repaired-tree.rst>`_
     - detailed routing, stopped in the third pass
     - +0.7 (SS, global-route estimate, after repair)
     - 0
     - +20.0 (SS, after repair)
     - 0 (global route)
     - 7,932 (router, second pass)
     - 14,549
   * - `018 <018-release-run.rst>`_
     - ``make signoff`` from a clean checkout, in detailed routing when recorded
     - +1.3 (SS, global-route estimate, after repair)
     - 0
     - +20.0 (SS, after repair)
     - 0 (global route)
     - 708 (router, seventeenth pass, still running)
     - 14,585
   * - `019 <019-release-run.rst>`_
     - routed to GDS; sign-off run and views on the detailed router's database
     - +25.3 (SS, sign-off)
     - 0
     - -33.7 (FF, sign-off, 13 endpoints)
     - 0 (global route, after 31 extra passes)
     - 0 (router); sign-off DRC and LVS clean
     - 16,345 (sign-off's cell area, routed)
   * - `020 <020-tree-buffer-trials.rst>`_
     - clock tree trials on run 019's placement
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - `021 <021-release-run.rst>`_
     - ``make signoff`` in one piece from a clean clone; routed, ECO routed
       again
     - +29.1 (SS, sign-off)
     - 0
     - -46.2 (shift, SS, sign-off, 51 endpoints at most)
     - 0 (global route, no extra pass left any)
     - 0 (router); sign-off DRC, LVS and routing fail in the ECO's routing
     - 16,384 (sign-off's cell area, routed)
   * - `022 <022-eco-both-modes.rst>`_
     - run 021's detailed routing through the ECO in both modes, routed
       again, and the sign-off run
     - +25.9 (SS, sign-off)
     - 0
     - -4.1 (func, FF, sign-off, 3 endpoints); shift -1.6 (2)
     - 0 (run 021's global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 17,572 (sign-off's cell area, routed)
   * - `023 <023-release-start.rst>`_
     - ``make signoff`` from a clean clone of b565ecf, stopped in detailed
       routing
     - +1.3 (SS, after the tree, placement parasitics)
     -
     - +20.0 after repair (SS, after the tree); +10.0 at FF after global
       routing
     - 0 (global route)
     -
     -
   * - `024 <024-eco-changed-nets.rst>`_
     - run 023's tree and global routing, then ``make signoff`` at d0a3783:
       FF slew and hold, routing, ECO of the changed nets, sign-off run
     - +18.1 (SS, sign-off)
     - 0
     - -4.2 (func and shift, FF, sign-off, 3 endpoints)
     - 0 (run 023's global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 16,272 (sign-off's cell area, routed)
   * - `025 <025-release-run.rst>`_
     - ``make signoff`` in one piece from a clean clone of 3b2c7b2: the
       flow to GDS, the sign-off run, the own scripts and the views;
       release 1.0
     - +17.5 (SS, sign-off)
     - 0
     - +3.3 (func and shift, FF, sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 16,270 (sign-off's cell area, routed)
   * - `026 <026-release-candidate.rst>`_
     - ``make signoff`` in one piece from a clean clone of 4f5d487: SRAM
       clock buffers, far registers moved, two ECO rounds
     - +17.5 (SS, sign-off)
     - 0
     - +8.0 (func and shift, FF, sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 16,165 (sign-off's cell area, routed)
   * - `027 <027-tree-detours.rst>`_
     - trials on run 026's databases: global routing alone of its tree
       database with five settings, timed at SS on the global route; the
       ECO's SS session with the slew margin
     - not measured
     -
     -
     - not recorded
     - not routed
     - 16,165 (run 026's)
   * - `028 <028-release-candidate.rst>`_
     - ``make signoff`` from a clean clone of 167db96, its ECO onward again
       at c81d964 after a script fault: the flow to GDS, the sign-off run,
       the own scripts and the views; tree nets across the macro columns
     - +17.5 (SS, sign-off)
     - 0
     - +6.0 (func and shift, FF, sign-off)
     - 0 (global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 15,751 (sign-off's cell area, routed)
   * - `029 <029-tree-aims.rst>`_
     - bbd941a's tree aims in a copy of run 028's build: clock trees,
       global routing, FF repair and detailed routing; no ECO, no sign-off
     - +0.05 (SS, global route after repair)
     - 0
     - +10.0 (FF, after ``hold_fast``)
     - 0 (global route)
     - 0 (router)
     - not measured
   * - `030 <030-repaired-rtl.rst>`_
     - the RTL repairs of d1aa2b1 to 8b75f8b through global routing and its
       repairs, core sized for 8% growth; no detailed routing
     - +0.45 (SS, global route after repair)
     - 0
     - -0.1 (placement estimate)
     - 0.194
     - not routed
     - 15,309
   * - `031 <031-repaired-rtl-release.rst>`_
     - ``make signoff`` from a clean clone of 4a7fe32 (the repairs of
       d1aa2b1 to 986eb0e): the flow to GDS, the sign-off run and the own
       scripts
     - +26.3 (SS, sign-off)
     - 0
     - -5.0 (shift, FF, sign-off, 24 endpoints); +9.9 in func
     - 0 (global route)
     - 0 (router); sign-off DRC, LVS and routing clean
     - 16,862 (sign-off's cell area, routed)
   * - `032 <032-due-ordered-arbiter.rst>`_
     - ``make signoff`` of the due-ordered arbiter (a95e6a5), core sized
       for 6.5% growth; stopped in detailed routing
     - +0.005 (SS, global route after repair)
     - 0
     - +10.0 (FF, after ``hold_fast``)
     - 0.193
     - not routed
     - not measured
   * - `033 <033-open-flags-head-lead.rst>`_
     - ``make signoff`` from a clean clone of afa8ce3 (open-frame flags by
       frame number, head lead, FIFO sides without copies), ECO and after
       from 96b8aae: ``SIGNOFF PASS``, 27 classes; ``make clock-skew`` fails
       (clk_200 116.6 ps, 132 pairs over 80 ps)
     - +9.5 (SS, sign-off)
     - 0
     - +9.6 (sign-off, both modes)
     - 0.195
     - 0 (router); sign-off DRC, LVS and routing clean
     - 16,955 (sign-off's cell area)
   * - `034 <034-arbiter-order-late-branches.rst>`_
     - flow from a clean clone of d61a459 (body cells ahead of heads within
       a due class, late clock branches), from the floorplan again at
       b47979d (die bound); detailed routing; not taken further, since
       its RTL is not the head's
     - +3.8 (SS, after repair at global routing)
     - 0
     - +10.0 (FF, after ``hold_fast``)
     - 0.195
     - 0 (router)
     - not measured
   * - `035 <035-drain-rate.rst>`_
     - ``make signoff`` from a clean clone of 7855804 (drain rate, crossing
       leaves on the parent net) to GDS and ``SIGNOFF PASS``; four ECO rounds
     - +7.3 (SS, sign-off)
     - 0
     - +5.8 (FF, shift, sign-off)
     - 0.193
     - 0; sign-off DRC, LVS and routing clean
     - 17,110 (sign-off's cell area)
