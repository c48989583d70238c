Release 1.0
===========

Release 1.0 hands Waterton-DTM over to chip integration as one hard block,
``waterton_dtm``, which is **not signed off**. The views come from run 019,
the best routed database, at commit 169047c, and ``make views`` on that
run's database rebuilds every one of them. How to connect and time the block
is described in ``integration.rst``.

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

Run 019 went through ``make signoff`` from a clean checkout up to detailed
routing. The post-route ECO then ended in a segmentation fault of the router,
and the final report, GDS, sign-off run, own scripts and views ran on the
detailed router's database (``runs/019-release-run.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``signoff run``, verdict
     - SIGNOFF FAIL
     - 22 classes passed; routing, DRC and LVS failed only on their pending
       rows, since removed; slack, clocks and electrical open
   * - setup, every mode and corner
     - pass
     - +25.3 ps at SS
   * - hold, func and shift
     - open
     - -33.7 ps at FF, -9.6 ps at TT, -8.5 ps in shift at SS; 13 endpoints
       at most
   * - port skew
     - pass
     -
   * - clock slew at the pins, TT
     - open
     - 242.1 ps on 22 of 18,266 pins, against 60
   * - slew, capacitance
     - open
     - 189 pins over slew at SS (405.5 ps against 320), one over capacitance
   * - routing, DRC, LVS
     - pass
     - router at 0 violations; deck and LVS clean
   * - static IR drop per rail
     - pass
     - within 3% from the M7 pins
   * - gate-level bench on the final netlist
     - pass
     - 24 of 24 items
   * - insertion per domain (``make clock-skew``)
     - fail
     - 257.8 / 335.5 / 321.9 ps against 350 / 420 / 420 +/- 40 ps
   * - skew per domain and of crossing flop pairs (``make clock-skew``)
     - pass
     - 45.5 / 34.5 / 39.2 ps; pairs -77.5 to 73.5 ps
   * - floorplan and scan targets, routed (``make check-final``)
     - fail
     - utilization 54.66% against 53% +/- 1; every other target passes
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

Each open item stands in ``signoff/pending`` with its figure and cause: hold
on up to 13 endpoints, clock slew on 22 crossing-leaf flops, slew on 189
pins and capacitance on one, the insertion (now early), and the routed
utilization. The failing case of ``make clock-skew`` could not be built on
this database.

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
clock network, run 016). The sign-off run gave 124.2 mW in all for the
workload run on run 019.

The divided clocks start behind the divider, so clk_800 to clk_400 paths are
hold-critical at FF and clk_400 to clk_800 paths setup-critical at SS, and
the block's insertion carries the divider's delay. The boundary slack that a
chip sees depends on the block meeting its insertion targets. Run 019's
registers capture 92 to 98 ps before the targets, and against neighbours at
the targets the SS models report hold misses down to -53.0 ps at
``frame_tick`` and -37.4 ps at the egress (``integration.rst``, Timing with
the models).

The post-route ECO stage works only where nothing misses: its incremental
routing took the whole block again and ended in a segmentation fault in run
019, so the last hold and slew misses were not repaired. Hold is not
repaired at TT by the flow.

Runs 021 to 024 after the release
---------------------------------

None of these replaces the release. Run 021 is ``make signoff`` in one piece
from a clean clone of commit 178ee86 (``runs/021-release-run.rst``): its roots
were trimmed to the insertion targets and its core sized for the measured
growth, but its post-route ECO extracted the parasitics before it wrote the
database, which drops the router's patches, so sign-off failed routing, DRC
and LVS on it. Run 022 took run 021's routing through an ECO that writes
first and repairs shift mode too: routing, DRC and LVS clean, but its 20 ps
hold margin put in 14,212 buffers and utilization rose to 54.90%. Run 023,
``make signoff`` from a clean clone of b565ecf, was stopped in detailed
routing for the ECO that followed, and run 024 continued in its clone at
d0a3783 (``runs/024-eco-changed-nets.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - run 024
   * - routing, DRC, LVS
     - clean
   * - setup
     - +18.1 ps at SS
   * - hold
     - -4.2 ps at FF on 3 endpoints, payload registers into macro inputs
   * - clock slew, TT
     - 145.5 ps on 2 pins
   * - slew
     - 14 pins at SS (363 ps), none at TT or FF
   * - insertion
     - 346.7 / 423.2 / 422.5 ps
   * - crossing pairs
     - 2 over 80 ps (84.5 ps)
   * - utilization
     - 52.78%

Run 024 is the best database so far, but its stages came from two commits,
so it is no release run. The release moves to the next ``make signoff`` in
one piece from a clean clone.

The Liberty models cover functional mode only, with scalar input checks at
zero input slew, and they were read back by OpenSTA alone. Shift mode is
timed on the netlist. ASAP7 has one set of extraction rules, so one SPEF
serves both corners.

All 24 SRAMs have typical-only models, derated by 10%, so every timing and
power figure that rests on them is an estimate.
