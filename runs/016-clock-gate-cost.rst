016 cost of the clock gates
===========================

Commit 45e291e took the inferred clock gates out of synthesis after run 010,
because the tree behind them could not meet the skew target. Run 016 measures
what that costs in cells and in workload power. The RTL of commit 8c21fbb was
synthesized twice with ``flow/scripts/synth.tcl`` and the settings of
``flow/config.mk`` (``SKID_DEPTH`` 4), once as it is and once with the step
that 45e291e removed put back::

  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

The gated run has ``ICG*`` taken off the flow's dont-use list, so that the
gate cell can be used. ``make -j2 -f scripts/clock_gate_cost.mk
clock-gate-cost`` repeats the whole comparison on two cores in about 10
minutes.

Cells
-----

Yosys put 260 gates on 15,996 of the 19,610 flops, close to the 259 gates and
about 16,000 flops of run 010. From its own statistics::

  ungated   110579  29527.8 cells
  gated      78340 2.66E+04 cells
               260   68.234   ICGx1_ASAP7_75t_R

So the gates remove 32,239 cells (29%) and 2,910 um2 (21%) of standard-cell
area. That is about two cells for each gated flop, mostly ``AO21x1`` (10,156)
and ``NOR2x1`` (7,752), the enable multiplexer in front of it. Note that the
ungated count is over the 100,000 cells that the limits file plans, and the
gated one is well under it.

Power
-----

Each netlist ran the testbench's workload test with seed 1 and clk_800 at
1.25 ns, the run whose activity the sign-off of run 013 used. The simulation
is Verilator with zero-delay cell models written from the kit's typical
Liberty, and both netlists passed it (``BENCH PASS``, line rate 100%). Each
net's toggle rate and duty over the whole 15,450 ns come from the run's SAIF
file, and OpenSTA sets them on every pin of the net, with the TT libraries of
all three thresholds and the SRAM models::

  ungated: PINS annotated 369410, without a net in the run 0, capped below the run's rate 0
  gated:   PINS annotated 256906, without a net in the run 0, capped below the run's rate 0

Both netlists have ideal clocks, no tree and no wires, so a net loads its
driver with pin capacitance alone. Every pin of the clock network gets an
ideal 0 ps edge. Without a tree the root muxes drive about 19,600 clock pins
at slews over 1 ns, and OpenSTA limits a pin's toggle rate to one per slew.
On a first try that cut the payload SRAMs' clock from 8.0e8 to 8.6e7 toggles
a second. The SRAM read arcs are made combinational in a copy of their
Liberty, because with clocked arcs the cells behind the SRAM outputs came out
at no power at all.

Run 013's own activity file could not be applied directly, because it names
the pins of the final netlist. Only 255,486 of the ungated netlist's 365,090
single-net pins have a pin of the same name there, and 99,196 of the gated
netlist's 252,586. On the 19,591 flop outputs that match, our runs agree with
it within one toggle on 19,046 and on the summed rate within 0.2%
(``clock-gate-compare`` on run 013's activity file).

The clock network is the group of cells that drive a clock (root muxes,
divider buffers and gates) with the switching of their nets, plus the flops'
internal power from their clock pins alone, which is what the flops draw with
every other pin held still.

.. list-table::
   :header-rows: 1

   * - TT, workload test, ideal clocks
     - without gates
     - with gates
   * - cells
     - 110,579
     - 78,340
   * - flops / behind a gate
     - 19,610 / 0
     - 19,610 / 15,996
   * - clock gates
     - 0
     - 260
   * - standard-cell area (um2)
     - 13,933.8
     - 11,023.8
   * - clock drivers and nets (mW)
     - 2.28
     - 1.08
   * - flop clock pins (mW)
     - 9.94
     - 3.18
   * - clock network (mW)
     - 12.22
     - 4.26
   * - cells: internal / switching / leakage (mW)
     - 11.63 / 3.75 / 0.140
     - 5.08 / 2.06 / 0.108
   * - cells total (mW)
     - 15.52
     - 7.25
   * - SRAMs (mW)
     - 50.53
     - 50.53
   * - total: internal / switching / leakage (mW)
     - 59.05 / 3.77 / 3.23
     - 52.49 / 2.08 / 3.20
   * - total (mW)
     - 66.06
     - 57.78

Without the gates the standard cells draw 8.27 mW more, over twice as much,
and the whole block 8.28 mW (14%) more. Of that, 7.96 mW is in the clock
network, which makes up 79% of the cells' power without gates against 59%
with them. The enable multiplexers add 0.65 mW of combinational power
(2.59 against 1.94 mW). With gates the flops' data pins toggle 2.9 times as
often, because nothing holds them between loads, which gives 0.35 mW of the
saving back.

These figures are not run 013's. Its 121.2 mW hold 44.0 mW that the limits
file states for the SRAMs (8 x 3, 8 x 1.5 and 8 x 1 mW), and its 77.2 mW from
Liberty include a routed tree (10.7 mW), scan flops and wires. Only the
difference between the two columns here is meant to be used.

Not checked
-----------

- The tree. Neither column has clock buffers, and run 013's tree alone drew
  10.7 mW. With gates the tree has 260 more branches but carries less clock
  behind them. Neither the power of that tree nor whether it can meet the
  80 ps skew, the reason the gates were removed, was estimated.
- Wires, and real clock slews. The 0 ps clock edges keep the flop clock
  power low in both columns.
- Timing of the gate enables, and scan. ``SE`` is tied low in synthesis, and
  no scan step was run on either netlist, so both have plain flops where the
  flow has scan flops.
- Equivalence of the gated netlist with the RTL. Only the workload test was
  run on it, and it passed.
- Other tests, seeds and corners. Glitch power is left out, because the
  simulation has no cell delays, as at sign-off. The SRAM figures rest on
  their typical-only models and are estimates.
