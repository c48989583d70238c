030 repaired RTL to global route
================================

Run 030 takes the RTL repairs after run 028 (commits d1aa2b1 to 8b75f8b) through
``make flow-grt``: synthesis, floorplan, placement, clock trees and global
routing with its repairs at SS and FF. It was run on commit e8cffd2, whose RTL
is that of 8b75f8b. The later refinements of 986eb0e (a read dropped at a reset
through a flag set at its pop, constant indexes in the ingress) were not in it.
Detailed routing, the ECO and the sign-off run were not run, so the run shows
only that the repaired RTL fits the outline and closes timing at global route.

.. image:: 030-repaired-rtl.png

The picture is the placed block: standard cells in blue, macros in red, the M7
straps in grey. The macro floorplan is that of run 028.

Outline
-------

Two earlier starts of this RTL decided the core sizing. At the 14% growth
allowance of run 028 the netlist of 8041ce3 gave a die of 65,009 um2, over the
specification's 64,000, and at 10% the netlist with the command repairs gave
64,382 um2::

  core sizing: cells 16878.0 um2 with growth (19451 flops as scan flops), taps 180.5 um2, macros 15917.4 um2 (24)
  core sizing: 284.364 x 218.700 um at 53%, die 0.000 0.000 288.684 223.020

Run 028's repairs added 9.5% to its netlist, so at 53% no core that holds
this netlist fits 64,000 um2 of die with that growth. ``core_area.tcl`` now
sizes for 8% (fa7ffa7 and e8cffd2), and run 030's outline is run 028's::

  core sizing: cells 16571.1 um2 with growth (19451 flops as scan flops), taps 179.6 um2, macros 15917.4 um2 (24)
  core sizing: 282.960 x 217.620 um at 53%, die 0.000 0.000 287.280 221.940

At 9.5% of growth the routed block would read about 53.4%, inside the band
of 53% +/- 1. ``make check-floorplan`` on the placed database passes every
item, with a placed utilization of 51.22% (band -4 / +1 points while placed)
and 19,451 scan flops on 16 chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     -
     - 110,063 cells, 19,457 flops, 13,926 um2 (``scripts/unit_size.py``,
       table in ``doc/plan.rst``), against 104,034 cells for the RTL of
       run 028
   * - global placement
     - 6.5 min
     - final overflow 0.194
   * - detailed placement
     -
     - 108,200 cells, 15,308.7 um2; ideal-clock estimate at SS -54.5 ps
       on clk_800 (``u_sched.s4_len[0]`` to ``hold_cells[8]``, 83
       endpoints), +342.7 ps on clk_400, +495.2 ps on clk_200
   * - clock trees, trims, crossing leaves, repair
     - 6.7 min
     - means after the fine trims 415.4 / 481.6 / 490.0 ps (aims 415.6 /
       464.9 / 467.9 ps); clk_400 and clk_200 had no root stage to remove;
       setup +1.54 ps and hold +20.0 ps at SS after repair, 2,147 hold
       buffers
   * - global routing and repair at SS
     - 14.9 min
     - no overflow after 9 extra passes, 1,107,547 um; 215 slew misses
       mended with 398 buffers; setup +0.45 ps at SS after repair, 103
       hold buffers

The worst paths at placement are those of runs 025 to 029, the scheduler's
decision stage into the hold-cell count and the budgets. The divided trees
came out 17 and 22 ps over their aims, so their routed means should land
about 15 to 20 ps above 420 ps, inside the 40 ps tolerance. Clock skew,
crossing pairs and routed utilization were not measured.
