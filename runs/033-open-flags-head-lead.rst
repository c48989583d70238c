033 open-frame flags and head lead to routing
=============================================

Run 033 is ``make signoff`` from a clean clone with an empty build folder, of
the RTL at afa8ce3: the open-frame flags that follow their own frame and the
head lead of three beats (797c2b7), and the FIFO sides whose publish is tied
high showing the pointer itself (afa8ce3). The flow ran to detailed routing
at afa8ce3 (``make flow-route``, 00:49 to 03:31). The same build folder was
then pulled to 30bc6cf for the ECO of a2111a6 onward, and ``make signoff``
went on from the ECO, every stage before it reading its inputs unchanged.
Its first ECO session stopped at a fault of the new slew-buffer step (an
instance looked up by a name without its escapes, which the trial on run
031's block had not met), mended in c5b81f9, and ``make signoff`` started
again at c5b81f9 at 04:05. The flow ran on 8 threads, detailed routing and
the ECO on 6. An ECO trial on run 031's block ran beside it on 6 more
threads until 03:00, and a CI run from 03:38 to 04:10.

.. image:: 033-open-flags-head-lead.png

The picture is the detailed-routed block before the ECO (``5_route.odb``,
with fill): standard cells in blue, macros in red, the M7 straps in grey and
the clock nets in orange. The macro floorplan is that of runs 028 to 031.
The netlist is a little larger than run 031's, and the core sized for 6.5%
growth came out the same as run 031's::

  core sizing: cells 16645.4 um2 with growth (19676 flops as scan flops), taps 179.8 um2, macros 15917.4 um2 (24)
  core sizing: 283.284 x 217.890 um at 53%, die 0.000 0.000 287.604 222.210

The die is 63,908 um2, under the specification's 64,000.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.8 min
     - 112,026 cells, 29,789 um2 with the macros; 19,676 scan flops in 16
       chains
   * - global placement, detailed placement
     - 12 min
     - final overflow 0.195
   * - clock trees, trims, crossing leaves, repair
     - 10 min
     - means after the fine trims 415.5 / 481.8 / 474.6 ps; 11 register
       clock pins moved to a nearer leaf
   * - global routing and repair at SS
     - 24 min
     - 1,126,874 um; setup -49.7 ps before and +0.409 ps after repair at SS
       (245 endpoints), 121 hold buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 4 min
     - hold -37.5 ps and 1,219 endpoints before, +10.0 ps and none after;
       no slew or capacitance miss at FF
   * - detailed routing
     - 93 min
     - violations per pass 37905, 4076, 2168, 54, 15, 15, 0; peak 20.8 GB
   * - ECO round 1, four sessions
     - 21 min
     - below
   * - ECO round 1, routing of 2,230 nets
     - 3 starts from 04:28
     - the first stopped with DRT-1231 on
       ``g_wl[2].u_egress.next_onu[6]$_DFFE_PP_/SE`` after 18 minutes,
       the second, with that net's wires removed too, on
       ``u_sched.push_history[17]$_SDFF_PP0_/SE`` after 50 minutes (passes
       3991, 232); the third started at 05:35 with both nets removed

The ECO's first round read::

  eco: routed at slow in func, setup 9.5 ps, hold 10.5 ps, 7 slew and 0 capacitance misses
  eco: 19 nets over the slew limit less 10% on the extracted parasitics, 19 buffers halfway, 0 on clock nets
  eco: 106 new or resized cells legalized, 121241 held
  eco: routed at fast in func, setup 368.9 ps, hold -14.7 ps, 0 slew and 0 capacitance misses
  eco: 493 new or resized cells legalized, 121347 held
  eco: routed at fast in shift, setup 1217.7 ps, hold -42.5 ps, 0 slew and 0 capacitance misses
  eco: 648 new or resized cells legalized, 121840 held
  eco: routed at slow in shift, setup 1188.8 ps, hold 8.4 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

The FF figures of the second and third sessions count the nets of the
sessions before them without wires, which is why they read worse than the
routed block. Both routing stops came at the ``SE`` pin of a scan flop on a
``scan_en`` tree net that no repair had changed. Up to run 031 the ECO's
routing removed the whole ``scan_en`` tree's wires for that reason; a2111a6
keeps them, to leave wires that were timed in place, and the stops came back.
