029 tree aims from the routed means with wires
==============================================

Run 029 is a trial of commit bbd941a, which sets the insertion aims of
``cts_post.tcl`` from run 028's routed means with the wires read
(``runs/028-release-candidate.rst``). It attacks the insertion targets,
domain skew and crossing pairs that ``make clock-skew`` holds. It is
``make flow-route`` in a copy of run 028's build: the stages up to detailed
placement kept their results, and the clock trees, global routing, FF
repair and detailed routing ran again. The ECO and the sign-off run were
not run, so this is no candidate for release.

The aims are the targets plus the amount by which the estimate after the
fine trims ran ahead of the routed means in run 028:

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - estimate ahead (up to run 028)
     - estimate ahead (bbd941a)
     - aim
   * - clk_800
     - 350 ps
     - 151.3 ps
     - 65.6 ps
     - 415.6 ps
   * - clk_400
     - 420 ps
     - 144.3 ps
     - 44.9 ps
     - 464.9 ps
   * - clk_200
     - 420 ps
     - 152.0 ps
     - 47.9 ps
     - 467.9 ps

The tree stage read::

  cts_post: mean insertion after the tree: clk_800 339.0, clk_400 476.8, clk_200 472.0 ps
  cts_post: clk_400 root delayed by 0 stages to 476.8 ps (aim 464.9)
  cts_post: clk_200 root delayed by 0 stages to 472.0 ps (aim 467.9)
  cts_post: clk_800 root delayed by 4 stages to 424.7 ps (aim 415.6)
  cts_post: mean insertion after the crossing leaves: clk_800 430.6, clk_400 477.2, clk_200 477.1 ps
  cts_post: clk_800 root stage root_delay_clk_800_319746 removed, mean 430.6 -> 408.4 ps (aim 415.6)
  cts_post: mean insertion after the fine trims: clk_800 408.4, clk_400 477.2, clk_200 477.1 ps

The divided trees now have no root stage, and their means after the tree
already stand over their aims by 9 to 12 ps, so they cannot come nearer.
clk_800 keeps three of its four stages. Run 028 had seven, four and five
stages on clk_800, clk_400 and clk_200 (499.4 / 564.0 / 578.2 ps after the
fine trims).

Global routing and its repair took 14.8 minutes (306 slew and 8
capacitance misses, 669 buffers; setup +0.05 ps after repair), with no
overflow after 12 extra passes. Hold at FF before ``hold_fast`` was -34.8
ps on 1,176 endpoints (run 028: -26.7 ps, 1,341), and +10.0 ps after it.

Detailed routing took 55 minutes to zero violations (35206, 4175, 2453,
60, 7, 7, then 2 for seven passes, 0; peak 20.5 GB). ``make clock-skew``
(dbb66e0's script, wires read) on its routed database ``5_route.odb``,
before any ECO, at SS (excerpt)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    343.5    328.8    372.1   43.3      28.6
  clk_400  flop     10039    431.8    399.7    472.5   72.7      40.7
  clk_200  flop      3794    428.9    386.4    476.0   89.6      47.1

  launch   capture    pairs  launch capture      min      max     mean
  clk_800  clk_400      210     170      59     33.1     76.2     66.4
  clk_800  clk_200      912     608     321     22.4    112.2     76.8
  clk_400  clk_800      585     585     186    -76.2    -32.0    -59.7
  clk_200  clk_800       77      77      77   -101.5    -27.8    -68.5
  clk_200  clk_400   110664     472     398    -56.1     41.8    -13.9

  FAIL clk_200 skew 89.6 ps over 80.0
  FAIL 467 crossing pairs over 80.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 028 (routed, after the ECO)
     - run 029 (routed, before the ECO)
   * - mean insertion clk_800 / clk_400 / clk_200
     - 433.8 / 519.1 / 530.3 ps
     - 343.5 / 431.8 / 428.9 ps
   * - skew per domain
     - 61.3 / 82.2 / 86.4 ps
     - 43.3 / 72.7 / 89.6 ps
   * - crossing pairs over 80 ps
     - 618 (worst 123.9 ps)
     - 467 (worst 112.2 ps)
   * - routed utilization (``check_floorplan.py --routed``)
     - 51.94%
     - 51.74%

The insertion of every domain now lands within 8.5 ps of its target, and
clk_400's skew passes. clk_200's skew and the crossing pairs do not. The
twenty widest pairs are all the response FIFO's storage (clk_800) into
``u_rsp_port.tdata`` (clk_200), whose registers are the latest clk_200
flops (476.0 ps against a mean of 428.9).

One such register was traced up its tree on the same database and SPEF.
``u_rsp_port.tdata[22]`` hangs on ``clknet_leaf_18_clk_slow``, whose buffer
stands at (27.9, 146.6) um, near the responses' pins on the west edge. That
leaf buffer hangs on ``clknet_5_8_0_clk_slow``, driven from (149.5, 146.6)
um, 121.6 um east, with 26.0 fF of wire: 107.1 ps of slew at its loads, and
the leaf buffer's input arrives at 470.0 ps late (SS). The storage flop on
the other side, ``u_rsp_fifo.storage[3][22]``, sits on a crossing leaf at
(22.5, 146.1) um and arrives at 389.5 ps. So the few clk_200 registers at
the west edge take a level of the tree that spans most of the block.
The routed utilization is still under its band; the ECO adds a
few cells to it (run 028: 51.94% after it).
