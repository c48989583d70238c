018 release run
===============

Run 018 is ``make signoff`` from a clean clone of the repository, with an
empty build folder, started at commit dfd4534 (the read arbiter fix). Commit
521429e, which adds ``align`` to the inputs of the shift-mode SDC, was pulled
into the clone while synthesis ran; it changes no input of the flow's stages
before sign-off, only the stamp of the floorplan stage. The run is on 8
threads, detailed routing on 6.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 104,058 cells, 28,732 um2
   * - floorplan
     - 1 min
     - core 278.32 x 214.11 um, die 282.64 x 218.43 um (61,736 um2)
   * - placement
     - 6 min
     - clock row of 14 SLVT cells at 179.1, 119.9 um
   * - clock tree and repair
     - 5 min
     - see below
   * - global routing and repair
     - 32 min
     - overflow cleared after 14 extra iterations (router 289 s, pin access
       251 s); slew and capacitance repair 865 s; timing repair 399 s
   * - detailed routing
     - see below
     - 6 threads, 19.3 GB at most in the passes seen

Clock tree, placement estimate at SS (ps)::

  cts_post: mean insertion after the tree: clk_800 341.4, clk_400 475.4, clk_200 472.7 ps
  cts_post: clk_800 root delayed by 3 stages to 406.3 ps (aim 405.4)
  crossing_leaves: after  clk_800 late arrival mean  433.7  min  415.9  max  470.5  skew  54.6 ps
  crossing_leaves: after  clk_400 late arrival mean  499.0  min  468.7  max  521.8  skew  53.1 ps
  crossing_leaves: after  clk_200 late arrival mean  497.0  min  457.9  max  541.2  skew  83.3 ps
  cts_post: mean insertion after the crossing leaves: clk_800 413.0, clk_400 475.3, clk_200 473.3 ps

Repair, slow corner alone:

.. list-table::
   :header-rows: 1

   * - step
     - setup before
     - setup after
     - hold before
     - hold after
   * - after the tree
     - 37 endpoints
     - +1.4 ps
     - 1,261 endpoints
     - +20.0 ps, 1,605 buffers
   * - after global routing
     - 186 endpoints
     - +1.3 ps
     - 429 endpoints
     - +20.0 ps, 552 buffers

Detailed routing, violations after each pass::

  47154, 8787, 7084, 2059, 1453, 1170, 1029, 937, 837, 735, 675, 596, 533, 500, 491, 482, 469, 708

The first two passes took about 20 minutes each, the later ones about 3.5
minutes; from the twelfth pass on each took off only about 2%, and the
seventeenth went back up to 708. The
router's report after the fifteenth pass holds 482 markers, and 480 of them
are of one kind, on 106 nets, all of them clock nets above the leaves::

  violation type: Rect Only
  	srcs: net:clknet_7_31__leaf_clk_mid
  	bbox = (167.2800, 98.3840) - (167.3040, 98.4110) on Layer M5

M4 and M5 take rectangles only in this kit, and the double width of the
clock rule (``flow/scripts/grt_pre.tcl``) gives wires of two widths that meet
in non-rectangular shapes there (262 markers on M5, 220 on M4). The leaves,
without the rule, have none. The fix for the next run is to keep the double
width to M6 and M7 and give M4 and M5 double spacing alone; it was not tried
in this session.

Not checked
-----------

The run was still in detailed routing when the session ended, so nothing
after it (fill, GDS, the sign-off run, the own scripts on the routed
database and the views) ran, and ``make signoff`` has not finished in one
piece. The README and ``signoff/pending`` say how
far it got.
