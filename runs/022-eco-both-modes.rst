022 ECO in both modes on run 021's routing
==========================================

Run 022 takes run 021's detailed routing (``5_route_drt.odb``) through the
post-route ECO of commit 292cc62 and the rest of ``make signoff``: run 021's
clone, checked out at that commit, with a copy of run 021's build folder, so
that every stage through detailed routing read "inputs unchanged" and only
the ECO, the final stage, the sign-off run and the own scripts ran. The ECO
changed in three ways since run 021:

.. list-table::
   :header-rows: 1

   * - change
     - reason in run 021
   * - two more repair sessions, hold in shift mode at FF and at SS
     - shift hold -46.2 ps on 51 endpoints at the queues' Gray pointer
       synchronizers, which the func sessions do not see
   * - hold margin 20 ps (5 before)
     - the FF session left +5.0 ps, and sign-off read -13.8 ps at FF on 19
       scan inputs after the ECO's routing
   * - ``eco_route.tcl`` writes the database before it extracts
     - sign-off found no patch on any wire, and failed routing, DRC and LVS

.. image:: 022-eco-both-modes.png

The final database: standard cells in blue, macros in red, the M7 straps in
grey and the clock nets in orange.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - session
     - before repair
     - repair
   * - func, SS
     - setup 23.5 ps, hold -4.4 ps, 47 slew misses
     - 47 buffers on 76 nets, 7 hold buffers; wires of 516 nets removed
   * - func, FF
     - setup 435.7 ps, hold -34.9 ps, 14 slew misses; 14,174 endpoints
       under the 20 ps margin
     - 14,212 hold buffers (counted in the session's database; the end of
       its log was overwritten by the next session, see below)
   * - shift, FF
     - hold -37.9 ps, 1,939 endpoints under the margin
     - 2,227 hold buffers; wires of 1,264 nets removed
   * - shift, SS
     - hold -2.9 ps, 16 endpoints
     - 17 hold buffers; wires of 20 nets removed

The make recipe named each session's log by corner alone, so a shift session
wrote over the func session's log of the same corner; copies were kept while
the run went on, and the recipe now names them by mode and corner. The
routing session removed the wires of the remaining 93,380 nets and routed
the block again in 65.8 minutes (21.7 GB at most), to zero violations::

  eco: after the ECO at slow in func, setup 25.9 ps, hold 35.7 ps, 42 slew and 0 capacitance misses

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record``, with the pending rows of
run 021 (excerpt)::

  FAIL  lvs          7 of 8 items passed, 643 s
          fail pending/*: nothing fails under the pending row waterton_dtm:lvs: remove the row
  OPEN  electrical   7 of 13 items passed, 755 s
          fail slew/func/SS: 42 pins over; worst hold31787/A 0.6092 ns (at most 0.32), hold31823/A 0.5977 ns (at most 0.32)
          fail slew/func/TT: 21 pins over; worst hold31787/A 0.5673 ns (at most 0.32), ...
          fail slew/func/FF: 18 pins over; worst hold31823/A 0.5466 ns (at most 0.32), ...
  OPEN  slack        34 of 36 items passed, 762 s
          fail hold/func/FF: -0.004091 ns (at least 0), scan_in[13] to u_clocks.close_200$_DFF_P_/SI; 3 of 38247 endpoints miss
          fail hold/shift/FF: -0.001623 ns (at least 0), u_payload.g_bank[3].u_bank.data_q[46]$_DFFE_PP_/QN to u_payload.g_bank[3].u_bank.u_low.u_macro/wd_in[46]; 2 of 56503 endpoints miss
  FAIL  drc          3 of 4 items passed, 1300 s
          fail pending/*: nothing fails under the pending row waterton_dtm:drc: remove the row
  OPEN  clocks       14 of 16 items passed, 1833 s
          fail slew/func/TT: 120.32 ps (at most 60), g_wl[5].u_hlink_fifo.storage[0][4]$_DFFE_PP_/CLK; 4 of 18266 pins over
  FAIL  routing      6 of 7 items passed, 1877 s
          fail pending/*: nothing fails under the pending row waterton_dtm:routing: remove the row
  SIGNOFF FAIL waterton_dtm (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

Routing, DRC and LVS pass on this database: they fail only because run 021's
pending rows still stand over them. So writing before extracting closes
what run 021's ECO broke. Setup is +25.9 ps. Hold misses by 4.1 ps in func
at FF (3 endpoints) and 1.6 ps in shift at FF (2); the shift misses at the
synchronizers are gone. Power 124.75 mW, cell area 17,572 um2 (16,384 in run
021).

Own scripts: ``make check-final`` fails utilization at 54.90% (53% +/- 1):
the 14,212 hold buffers of the FF session. ``make clock-skew`` fails as in
run 021 (40 crossing pairs over 80 ps, worst 91.7 ps), since the tree is run
021's. ``four-state``, ``scan-shift``, ``clock-skew-bad`` and their failing
cases pass. The clock slew pins are run 021's tree too.

Causes
------

* Utilization: a hold margin of 20 ps at FF, where delays are about half of
  SS, put 14,174 endpoints under it. The margin now is 10 ps, and the ECO no
  longer routes the whole block again (below), which is what had moved hold
  by 18.8 ps in run 021.
* Slew: two kinds of pins. ``hold31787/A`` is driven by ``wire31741``, a
  buffer that the SS session's ``repair_design`` put in; the new nets have
  no parasitics in the session (EST-0027: wire load models), so neither the
  buffer nor the hold buffer behind it saw the wire that routing gave them.
  The second kind, ``place16615/A`` and the ``_1432xx_`` pins, stood in the
  detailed router's database before the ECO, and the ECO's ``repair_design``
  did not mend them, for the same reason: it sees the extracted slew but
  estimates its own fix without the wire. Their global route guides run
  from (164, 112) um north to y = 161 um and back south to (190, 45) um
  around the queue macro columns; read on run 021's final global routes
  (``5_1_grt.odb``, FF, global-route parasitics) 25 pins were over the
  limit, among them ``place16615/A`` at 415.8 ps, so they come from the
  stage's last incremental routes, after its slew repair.
  ``hold_fast.tcl`` now repairs slew on the final global routes.

Trial: the ECO without extraction in its repair session
-------------------------------------------------------

Sign-off's note on run 021 says that ``extract_parasitics`` drops the
router's patches. Every repair session of runs 019 to 022 extracted and then
wrote its database, so the databases handed to the router had lost every
patch. To see whether that was why the router took a routed database for
millions of violations (run 021's trials), run 021's detailed router
database was repaired again in scratch sessions, 4 threads, beside run 022:

1. a session that extracts and writes the SPEF, and no database;
2. the func SS repair on that SPEF, read with ``read_spef`` (margin 20 ps),
   which read the same figures as run 022's session (setup 23.5 ps, hold
   -4.4 ps, 47 slew misses) and removed the wires of 919 changed nets;
3. ``detailed_route`` on the written database, every other wire kept.

The first routing stopped 7 minutes into its first pass with::

  Completing 30% with 1486 violations.
  [ERROR DRT-1231] Pin g_wl\[7\].u_bcell_fifo.storage\[0\]\[138\]$_DFFE_PP_/SE does not have access point

on ``net19131``, a branch of the ``scan_en`` tree that the repair had not
changed. With that net's wires removed as well, the second routing ran to
zero violations in six passes (5,146 after the first, 65, 1, 1, 0), 25.4
minutes for the first pass, 20.5 GB at most, under the load of run 022's
routing and run 023's global routing beside it. Extracted afterwards::

  eco: after the trial's routing at slow in func, setup 23.5 ps, hold 21.0 ps, 28 slew and 0 capacitance misses
  eco: after the trial's routing at fast in func, setup 434.1 ps, hold -12.7 ps, 14 slew and 0 capacitance misses

(the trial had no FF session). The first pass found thousands of
violations, not millions, so the dropped patches were the cause. The ECO
now extracts in a session of its own, routes only the changed nets, and on
DRT-1231 removes that pin's net's wires and routes again
(``flow/scripts/eco_extract.tcl``, ``eco_route.tcl``, ``flow/flow.mk``). The
28 slew misses of the trial are the detoured nets above, which no ECO
repair mends.
