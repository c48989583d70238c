014 tree and repair trials
==========================

Run 014 is a set of trials on run 013's netlist and placement, made to find
why timing repair was so slow and why the trees missed their insertion
targets, before the next full run. Each trial loads a copy of a database in
its own OpenROAD session; none of them was routed.

Repair rate
-----------

Run 011 had stopped hold repair after 15 minutes, and setup repair in run 012
took about 15 s a move. We loaded run 013's tree database (``4_cts.odb``) with
both corners and with the slow corner alone, 4 threads each:

.. list-table::
   :header-rows: 1

   * - step
     - slow and fast corners
     - slow corner alone
   * - first full timing
     - 53 s
     - 17 s
   * - timing after one resized cell
     - 0.33 s
     - 0.29 s
   * - setup repair, 22 endpoints
     - not finished after 3 minutes, stopped
     - 21 s, 8 cells resized, WNS +4.0 ps
   * - hold repair
     - not reached
     - about 7 moves a second

So the cost is the second corner, not the incremental timing. The
``scan_en`` net was already buffered in this database. A further cost of two
corners in one session is known from the tools: a generated clock then takes
the slow corner's latency up to its divider at the fast corner as well, so
hold repair chases misses that a sign-off run, one corner at a time, does not
see. The flow now times the slow corner alone, with a hold margin of 20 ps,
because this block's hold misses come from clock skew, which is largest at SS
(run 013: -306.3 ps at SS against -202.2 ps at FF in ``func``). On the
placement of the trials below, setup and hold repair after the tree then took
91 s together: 11 cells resized for setup, 2,193 hold buffers, WNS +0.66 ps and
hold +20.0 ps at SS.

Clock trees
-----------

In run 013 the divider and root muxes sat in a corner of the clock logic at
the north edge, next to the ``clk_800`` pin, and every tree started with a
trunk to the middle of its sinks. A clock path of ``clk_400`` after the tree
showed where the time went::

     1   21.35  209.95  141.73  251.06 v u_clocks.u_divider.div2$_DFFE_PN_/QN (DFFHQNx1_ASAP7_75t_L)
     3   21.94  373.57  273.88  524.95 ^ _107575_/Y (INVx1_ASAP7_75t_R)
     1    8.03   33.27  114.72  639.66 ^ u_clocks.u_divider.u_div2_buf/Y (BUFx12_ASAP7_75t_L)
     1    1.31   28.52   42.06  681.72 ^ u_clocks.u_mux_mid.u_mux/Y (AO22x2_ASAP7_75t_R)

That trial had moved the divider's named cells after global placement, and
the synthesized inverter between the divider register and its clock buffer
stayed behind, driving 22 fF of wire. Repair does not touch clock nets, so
nothing sized it up. The fix places the whole cone from the divider registers
to the clock buffers, with the buffers and the muxes, as one fixed row of
strong SLVT cells before global placement, which then draws the rest of the
divider's logic to it (``flow/scripts/clock_root.tcl``). The next path showed
the muxes driving 13 to 20 fF of trunk (76 to 98 ps) and the ``clk_800`` pin
driving 25 fF (59 ps), and the tree builder adding two levels on the net from
the pin to the row. A BUFx16f now stands at the pin and after each mux, and
the two extra levels are taken off after the tree.

Mean insertion at SS after the tree, before the root trims, placement
estimate (ps):

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk_800``
     - ``clk_400``
     - ``clk_200``
   * - run 013, LVT tree, clock cells at the north edge
     - 363
     - 576
     - 591
   * - named cells moved after global placement
     - 363
     - 905
     - 956
   * - whole cone moved, strong cells, LVT tree
     - 503
     - 747
     - 729
   * - the same, SLVT tree
     - 446
     - 687
     - 671
   * - fixed row before global placement, SLVT tree
     - 406
     - 548
     - 588
   * - SLVT row, pin and trunk buffers, pin net bare, clusters of 30 within 80 um
     - 277
     - 441
     - 471
   * - the same, clusters of 40 within 100 um
     - 287
     - 440
     - 469
   * - the same, clusters of 50 within 120 um
     - 287
     - 429
     - 464

The flow takes the clusters of 30 within 80 um. After the root trims that
trial had 408, 461 and 471 ps against 350, 420 and 420 ps, and the
placement-estimate skew after the crossing leaves was 50, 78 and 77 ps per
domain. The divided trees are about one level (29 ps) too deep for the
targets, as ``doc/plan.rst`` derives. The first root trims had assumed 22 ps a
stage and put five stages on ``clk_800`` for 49 ps, so the trims now add one
stage at a time and measure.

Global routing
--------------

The trial placement (run 013's netlist on the new floorplan, with the clock
row and the clusters of 30 within 80 um) went through global routing twice.
With every clock net on M5 to M7 at double width and spacing, 28 gcells over
the payload macros still overflowed after 30 extra iterations::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the clock nets on M4 to M7 and only the 131 nets above the leaves at
double width and spacing, global routing converged after 13 extra iterations
(the router itself 297 s, pin access 471 s). Repair on the global-route
parasitics then fixed setup (160 endpoints, WNS +0.17 ps) and hold (485
endpoints, 861 buffers, +20.0 ps), in 673 s, after 605 s of slew and
capacitance repair. Before hold repair the worst hold was -240.5 ps on a scan
input inside clk_400: its capture leaf net of 30 sinks spread over the 80 um
cluster added 16 ps of wire, so the flow went back to the tool's default
clusters. On the full run's placement the defaults, with a second buffer at
the clock row, gave 346, 480 and 479 ps after the tree and a placement-estimate
skew of 60, 59 and 76 ps per domain after the crossing leaves.

Not checked
-----------

No trial was routed in detail, so skew and insertion with routed parasitics
wait for the next full run. The trials ran on
run 013's netlist, before the align register and the falling-edge flops.
