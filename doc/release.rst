Release 1.0
===========

This note is a draft. The run meant as the release run (run 018) stopped in
detailed routing, so the figures marked TBD(release run) are not there yet,
and 1.0 is not cut.

Release 1.0 hands Waterton-DTM over to chip integration as one hard block,
``waterton_dtm``. The views come from run TBD(release run) at commit
TBD(release run), and ``make views`` on that run's database rebuilds every
one of them. How to connect and time the block is described in
``integration.rst``.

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

The release run went through ``make signoff`` from a clean checkout, which
ends in ``signoff run`` and the project's own scripts.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``signoff run``, verdict
     - TBD(release run)
     - TBD(release run)
   * - setup, func, SS
     - TBD(release run)
     - TBD(release run)
   * - hold, func, SS and FF
     - TBD(release run)
     - TBD(release run)
   * - hold, shift, FF
     - TBD(release run)
     - TBD(release run)
   * - port budgets and port skew
     - TBD(release run)
     - TBD(release run)
   * - slew, capacitance, fanout
     - TBD(release run)
     - TBD(release run)
   * - routing, DRC, LVS
     - TBD(release run)
     - TBD(release run)
   * - static IR drop per rail
     - TBD(release run)
     - TBD(release run)
   * - insertion and skew per domain (``make clock-skew``)
     - TBD(release run)
     - TBD(release run)
   * - skew of crossing flop pairs (``make clock-skew``)
     - TBD(release run)
     - TBD(release run)
   * - scan shift through 16 chains (``make scan-shift``)
     - TBD(release run)
     - TBD(release run)
   * - four-state reset (``make four-state``)
     - TBD(release run)
     - TBD(release run)
   * - models against the flat block, SS and FF (``make views-check``)
     - TBD(release run)
     - TBD(release run)

Open items
----------

Each open item stands in ``signoff/pending`` with its figure. On run 013,
the last full run before this note was drafted, these were open:

* setup (-37.6 ps) and hold (-306.3 ps in func at SS, -150.4 ps in shift at
  FF), because that run had no timing repair,
* insertion of 485 to 572 ps against 350 and 420 ps, skew of 115 to 185 ps
  per domain and 1,179 crossing flop pairs over 80 ps, with the crossing-leaf
  hook written but not yet in the flow,
* port skew of ``align``, whose register sits on the divider's early branch,
* slew and capacitance, and the routing, DRC and LVS of a detailed route
  stopped after three passes.

The items still open after the release run are TBD(release run).

Known weaknesses
----------------

The block has no clock gates. Synthesis inferred 259 gates over about 16,000
of the 19,600 flops, and behind them the tree builder left 300 to 400 ps of
skew in each domain against 80 ps (run 010). Every
enable is therefore a multiplexer in front of its flop. That took synthesis
from 76,658 to 110,573 cells (run 011), and the routed block holds 112,641
against a plan of about 50,000. Every flop is also clocked on every cycle,
so the clock power is that of an ungated design. On the synthesized
netlists, with ideal clocks and no wires, gating would take 32,239 cells and
8.3 mW off the workload run at TT (66.1 against 57.8 mW, 8.0 mW of it in the
clock network, run 016). The sign-off run gave 121.2 mW in all for the
workload run on run 013.

The divided clocks start behind the divider, so clk_800 to clk_400 paths are
hold-critical at FF and clk_400 to clk_800 paths setup-critical at SS, and
the block's insertion carries the divider's delay. The boundary slack that a
chip sees depends on the block meeting its insertion targets. With the
insertion of run 013 the models report hold misses at the inputs against
neighbours at the targets (``integration.rst``, Timing with the models).

The Liberty models cover functional mode only, with scalar input checks at
zero input slew, and they were read back by OpenSTA alone. Shift mode is
timed on the netlist. ASAP7 has one set of extraction rules, so one SPEF
serves both corners.

All 24 SRAMs have typical-only models, derated by 10%, so every timing and
power figure that rests on them is an estimate.
