023 release start at b565ecf, stopped in detailed routing
==========================================================

Run 023 is ``make signoff`` from a clean clone of commit b565ecf with an
empty build folder, meant as the release run. It was stopped 21 minutes into
detailed routing, when run 022 and its trial (``runs/022-eco-both-modes.rst``)
had shown that this commit's ECO would put in about 14,000 hold buffers at FF
(20 ps margin) and route the whole block again, and that slew misses on
detoured nets came from the global routes already. The stages before
detailed routing stand as they ran, and run 024 continues from them with the
ECO and the slew repair that followed.

What changed since run 021, each from run 021's figures:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - after the crossing leaves the root stage next to each mux takes the
       size and threshold voltage that brings its domain's mean nearest to
       the aim (``cts_post.tcl``), aims counted from the estimate after the
       crossing leaves
     - ``clk_800`` and ``clk_200`` means 81.4 ps apart routed, against 70
   * - crossing-leaf groups hold flops within 10 um of their first flop
     - one buffer drove two flops 35 um apart, the farther at 120.3 ps of
       clock slew at TT
   * - ``scan_enable.tcl`` also ahead of global placement
     - ``port_buffers`` failed on ``scan_en``
   * - ECO in shift mode too, hold margin 20 ps, slew margin 20%
     - shift hold -46.2 ps; hold moved 18.8 ps in the ECO's routing

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 33 min
     - port buffering put in 297 input buffers (295 in run 021):
       ``scan_en`` and ``scan_mode`` have theirs
   * - clock trees, trims, crossing leaves, repair
     - 7.3 min
     - means after the tree 338.8 / 476.8 / 472.8 ps; root stages to 491.2 /
       562.5 / 580.6 ps (aims 501.3 / 564.3 / 572.0); crossing leaves: 210
       buffers for 1,158 of 2,081 crossing flops, means then 497.9 / 562.9 /
       585.7 ps; fine trims: ``clk_800`` BUFx4 LVT (499.0), ``clk_400``
       BUFx4 LVT (564.0), ``clk_200`` BUFx6f LVT (578.8); setup +1.33 ps,
       hold +20.0 ps
   * - global routing and repair at SS
     - 61.5 min (run 022's routing beside it)
     - pin access 332 s; router 456 s, 16 extra passes; slew and capacitance
       repair 1,422 s (823 slew and 36 capacitance misses, 1,877 buffers);
       hold repair 437 buffers, 1,267 s
   * - hold at FF
     - 10 min
     - -63.3 ps and 1,531 endpoints before; two rounds and ``hold_last``:
       +10.0 ps, none missing
   * - detailed routing
     - stopped after 21 min
     -

The fine trims brought ``clk_800`` and ``clk_400`` within 2.3 and 0.3 ps
of their aims. ``clk_200``'s fifth coarse stage had put its mean 8.6 ps over
the aim, and the sizes only brought it to 6.8 ps over: the trims now also try
the root without that stage (5d3bcda), which this run does not have. The
tree's estimate of ``clk_200`` came out wider than run 021's: skew 130.5 ps
before the crossing leaves (92.8 in run 021) and the ``clk_800`` to
``clk_200`` pairs from 21.8 to 184.5 ps after them (11.2 to 145.5). We have
not traced why; run 024 measures the routed tree.

Nothing of this run went through sign-off. Its logs through global routing
were kept outside the repository.
