017 repaired tree, stopped in detailed routing
==============================================

Run 017 is the first full run with the flow of commit dc67b93 (clock row,
clock layers, repair at one corner, channels from pin counts) on the RTL of
commit f40f083: the align register and falling-edge flops, ``SKID_DEPTH`` 2,
and the read arbiter before its fix. It ran ``make flow-final`` in the working
checkout. Detailed routing was stopped in its third pass, on purpose, to free
the memory for the release run (run 018) on the fixed arbiter; the machine
cannot hold two detailed routes at once.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads, routing 6)
     - result
   * - synthesis
     - 3 min
     - 103,648 cells, 28,676 um2
   * - floorplan
     - 1 min
     - core 277.99 x 213.84 um, die 282.31 x 218.16 um (61,589 um2); queue
       channels 20.0 um, pair channels 8.0 um
   * - placement
     - 7 min
     - global placement 4 min; clock row of 14 SLVT cells at 178.9, 119.6 um;
       51.6% after detailed placement
   * - clock tree and repair
     - 5 min
     - see below
   * - global routing and repair
     - 36 min
     - overflow cleared after 15 extra iterations (router 356 s, pin access
       283 s); slew and capacitance repair about 17 min, timing repair 517 s
   * - detailed routing
     - 50 min, then stopped
     - 44,918 violations after the first pass, 7,932 after the second; 18.9 GB
       in the third pass

Clock tree, placement estimate at SS (ps)::

  cts_post: mean insertion after the tree: clk_800 339.4, clk_400 475.7, clk_200 459.3 ps
  cts_post: clk_800 root delayed by 3 stages to 404.3 ps (aim 405.7)
  crossing_leaves: after  clk_800 late arrival mean  430.0  min  411.4  max  466.1  skew  54.7 ps
  crossing_leaves: after  clk_400 late arrival mean  499.4  min  463.2  max  532.2  skew  69.0 ps
  crossing_leaves: after  clk_200 late arrival mean  504.1  min  465.1  max  541.6  skew  76.6 ps

Repair, slow corner alone:

.. list-table::
   :header-rows: 1

   * - step
     - setup before
     - setup after
     - hold before
     - hold after
   * - after the tree
     - 2 endpoints
     - +3.1 ps
     - 1,449 endpoints
     - +20.0 ps, 1,911 buffers
   * - after global routing
     - 169 endpoints
     - +0.7 ps
     - 332 endpoints
     - +20.0 ps, 645 buffers

The hold repair after the tree no longer chases the divider's outputs: the
falling-edge flops took the -306 ps misses of run 013 away, and what remained
were crossings and scan links. Insertion stays about 55 ps over the targets
in every domain, as the trials of run 014 had shown.

Not checked
-----------

The run has no routed database, so nothing was extracted and no sign-off
class beyond the flow's own repair figures was measured. Its netlist carries
the arbiter fault that commit dfd4534 fixed.
