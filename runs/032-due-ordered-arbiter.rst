032 due-ordered arbiter to global route
=======================================

Run 032 is ``make signoff`` on the RTL with the payload arbiter that orders
reads by the cycles left until each cell is due (824324c). It was started
from a clean clone of b387c16 and stopped in its floorplan's clock trees,
because ``core_area.tcl``, sized for 8% growth, made the die 288.252 x
222.750 um (64,208 um2), over the specification's 64,000 um2. The same
checkout was pulled to a95e6a5, which sizes for 6.5%, and ``make signoff``
started again: synthesis found its inputs unchanged, and every later stage
ran on a95e6a5. Detailed routing was stopped 35 minutes in, first held and
then ended, because it ran beside run 031's last ECO routing and the two
routers together left 6.6 GB of the 48 GB free. Detailed routing, the ECO
and the sign-off run of this RTL were not run. The flow ran on 8 threads.

Outline
-------

::

  core sizing: cells 16547.5 um2 with growth (19612 flops as scan flops), taps 179.6 um2, macros 15917.4 um2 (24)
  core sizing: 282.960 x 217.620 um at 53%, die 0.000 0.000 287.280 221.940

The outline is that of runs 028 and 030 (die 63,759 um2); run 031's, sized
for 8%, is one row taller and six sites wider (63,908 um2). The netlist has
160 scan flops more than run 031's (19,612 against 19,452).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.4 min
     - 110,957 cells, 29,702 um2 with the macros (run 031: 110,927 and
       29,584)
   * - global placement
     - 7.1 min
     - final overflow 0.193; 31,804 um2 placed with the macros, 52%
       (run 031: 31,675 um2, 51%)
   * - clock trees, trims, crossing leaves, repair
     - 8.6 min
     - means after the fine trims 415.5 / 483.8 / 477.2 ps (aims 415.6 /
       464.9 / 467.9 ps); 202 buffers for 1,098 of 2,079 crossing flops
   * - global routing and repair at SS
     - 19.3 min
     - no overflow after the extra passes, 1,117,414 um; 320 buffers on
       156 nets for slew; setup +0.005 ps at SS after repair, 129 hold
       buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     -
     - 3 slew misses mended; hold -31.0 ps and 1,314 endpoints before,
       +10.0 ps and none after

At global routing the arbiter change costs no timing that the repairs could
not recover: setup at SS ends at +0.005 ps, against +0.256 ps for run 031's
RTL in the same outline. The clock trees' means are within 7 ps of run
031's. The stages' databases are kept in the run's build folder, so a
``make signoff`` there starts again at detailed routing.
