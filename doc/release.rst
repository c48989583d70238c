Release 1.0
===========

Release 1.0 hands Waterton-DTM over to chip integration as one hard block,
``waterton_dtm``, which is **not signed off**. The views come from run 025,
``make signoff`` in one piece from a clean clone of commit 3b2c7b2
(``runs/025-release-run.rst``), and ``make views`` on that run's database
rebuilds every one of them. Release 1.0 was first cut from run 019 at
169047c, whose post-route ECO had not run; run 025 replaces it. How to
connect and time the block is described in ``integration.rst``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``waterton_dtm.gds``
     - layout with fill
   * - ``waterton_dtm.lef``
     - abstract with pins, obstructions on M1 to M7 and the M7 supply straps
   * - ``waterton_dtm.v``
     - netlist without taps, fill and decap
   * - ``waterton_dtm.spef``
     - parasitics, for both corners
   * - ``waterton_dtm_ss.lib``, ``waterton_dtm_ss_min.lib``
     - functional timing models at SS, latest and earliest delays
   * - ``waterton_dtm_ff.lib``, ``waterton_dtm_ff_min.lib``
     - functional timing models at FF, latest and earliest delays
   * - ``waterton_dtm_func_models.sdc``
     - functional constraints at the ports, for the models
   * - ``waterton_dtm_func.sdc``, ``waterton_dtm_shift.sdc``
     - the block's own constraints of both modes, for the netlist
   * - ``waterton_dtm_pins.csv``
     - pin order

Sign-off
--------

Run 025 went from synthesis to GDS, through the whole sign-off run, every
own script and the views in one ``make signoff`` (18,204 s). Its sign-off
run read the pending rows of 3b2c7b2, which carried run 024's figures, and
failed slack only on the row that run 024's hold miss had left; with the
pending rows at run 025's figures the same database gives the verdict
below (``runs/025-release-run.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``signoff run``, verdict
     - SIGNOFF OPEN
     - 27 classes passed; clocks and electrical open
   * - setup, every mode and corner
     - pass
     - +17.5 ps at SS
   * - hold, func and shift
     - pass
     - +3.3 ps at FF in both modes
   * - port skew
     - pass
     -
   * - clock slew at the pins, TT
     - open
     - 140.0 ps on 1 of 18,266 pins, against 60
   * - slew, capacitance
     - open
     - 15 pins over slew at SS (361 ps against 320), none at TT or FF; no
       capacitance miss
   * - routing, DRC, LVS
     - pass
     - router at 0 violations; deck and LVS clean
   * - static IR drop per rail
     - pass
     - 0.92% from the M7 pins, against 3%
   * - gate-level bench on the final netlist
     - pass
     - 24 of 24 items
   * - insertion per domain (``make clock-skew``, wires read)
     - fail
     - 435.6 / 594.6 / 590.0 ps against 350 / 420 / 420 +/- 40 ps
   * - skew per domain (``make clock-skew``, wires read)
     - fail
     - 58.9 / 125.8 / 126.2 ps against 80
   * - skew of crossing flop pairs (``make clock-skew``, wires read)
     - fail
     - 6,333 of 130,920 pairs over 80 ps (-208.9 to 213.0 ps)
   * - floorplan and scan targets, routed (``make check-final``)
     - pass
     - utilization 52.78% against 53% +/- 1
   * - scan shift through 16 chains (``make scan-shift``)
     - pass
     - 18,260 scan flops
   * - four-state reset (``make four-state``)
     - pass
     -
   * - models against the flat block, SS and FF (``make views-check``)
     - pass
     - 2,079 port checks, within 0.3 ps

Open items
----------

Each open item stands in ``signoff/pending`` with its figure and cause:
clock slew on one register that the tree builder left 42.6 um from its leaf
buffer, slew at SS on nets that the router led around the queue macros and
that the ECO's ``repair_design`` did not buffer, and two crossing pairs on
the clk_200 leaf that also carries a queue macro's 25 fF ``rclk`` pin. Each
has its change in the flow from commit 4f5d487 on. Run 026, ``make
signoff`` in one piece from a clean clone of that commit
(``runs/026-release-candidate.rst``), closed the clock slew and the crossing
pairs and left one slew pin, but failed port skew by 9.5 ps, because the
global router led the tree net above that register's leaf around the end of
a queue macro column (``runs/027-tree-detours.rst``); so the release stays
on run 025.

Known weaknesses
----------------

The block has no clock gates. Synthesis inferred 259 gates over about 16,000
of the 19,600 flops, and behind them the tree builder left 300 to 400 ps of
skew in each domain against 80 ps (run 010). Every
enable is therefore a multiplexer in front of its flop. That took synthesis
from 76,658 to 110,573 cells (run 011). With the later RTL batch synthesis
gives 104,034 cells against a plan of about 50,000 (runs 018 and 019). Every flop is also clocked on every cycle,
so the clock power is that of an ungated design. On the synthesized
netlists, with ideal clocks and no wires, gating would take 32,239 cells and
8.3 mW off the workload run at TT (66.1 against 57.8 mW, 8.0 mW of it in the
clock network, run 016). The sign-off run gave 124.3 mW in all for the
workload run on run 025.

The divided clocks start behind the divider, so clk_800 to clk_400 paths are
hold-critical at FF and clk_400 to clk_800 paths setup-critical at SS, and
the block's insertion carries the divider's delay. The boundary slack that a
chip sees depends on the block meeting its insertion targets. Run 025's
domain means stand 86 to 175 ps after them (``make clock-skew`` with the
routed wires read; up to c81d964 the script timed the routed block without
them and read 346.7 / 423.2 / 422.5 ps), and against neighbours at the
targets the SS models still report hold misses down to -22.6 ps at
``frame_tick`` and -19.2 ps at the egress (``integration.rst``, Timing with
the models), which we have not traced to their paths.

The post-route ECO routes the nets that it changed, and the detailed router
can stop on those with DRT-1231 (a pin without an access point) on a net
that no repair touched; the flow then starts the routing again with that
net's wires removed too, which costs a whole routing session each time (run
025 routed at its first start). Hold is not repaired at TT by the flow.

Runs 021 to 024
---------------

Between the first cut of release 1.0 (run 019) and run 025: run 021, ``make
signoff`` in one piece from a clean clone of 178ee86, trimmed the roots to
the insertion targets, but its post-route ECO extracted the parasitics
before it wrote the database, which drops the router's patches, so sign-off
failed routing, DRC and LVS on it. Run 022 took run 021's routing through an
ECO that writes first and repairs shift mode too; its 20 ps hold margin put
in 14,212 buffers. Run 023 was stopped in detailed routing, and run 024
continued in its clone at d0a3783 with an ECO that routes only the changed
nets: routing, DRC and LVS clean, hold -4.2 ps at FF on three endpoints.
Run 025 is run 024's flow with two later commits, in one piece.

At ``SKID_DEPTH`` 2, the depth built, one or two ready cycles were lost on
11 of 60 workload seeds (payload read arbitration, run 015); every bench
figure is met at 2, 4 and 8. Three mutants survive that no zero-delay
simulation can show: ``close_divided`` inverted, ``write_q`` stuck at 1 in
bank 0, and bit 9 of the ingress abort count, which reaches no port
(``verification.rst``).

The Liberty models cover functional mode only, with scalar input checks at
zero input slew, and they were read back by OpenSTA alone. Shift mode is
timed on the netlist. ASAP7 has one set of extraction rules, so one SPEF
serves both corners.

All 24 SRAMs have typical-only models, derated by 10%, so every timing and
power figure that rests on them is an estimate.
