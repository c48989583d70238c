020 tree buffer trials
======================

Run 020 is two trials of the clock tree on run 019's placed database
(``3_place.odb``, the same netlist and placement as run 018), made to see
whether stronger tree buffers take a level off the divided trees and bring the
insertion within 40 ps of 350 and 420 ps. Each trial is the flow's own tree
stage (``do-4_1_cts`` with ``cts_pre.tcl`` and ``cts_post.tcl``) in a scratch
build with 4 threads, and only ``CTS_ARGS`` differs. Neither was routed.

The first attempt at a trial with ``BUFx16f_ASAP7_75t_SL`` in the buffer list
built no tree at all::

  [WARNING CTS-0105] Net "clk_fast" already has clock buffer u_clocks_u_mux_fast_u_mux_trunk19370. Skipping...
  [WARNING CTS-0083] No clock nets have been found.

The trunk buffers that ``cts_pre.tcl`` puts after the pin and the root muxes
are BUFx16f, and the tree builder takes a net driven by a buffer of its own
list as built. So the trials use BUFx24, which is not among the trunk cells.

Placement estimate at SS, after the root trims and the crossing leaves (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion ``clk_800`` / ``clk_400`` / ``clk_200``
     - skew per domain
   * - flow (run 018): BUFx12, default clusters
     - 413.0 / 475.3 / 473.3
     - 54.6 / 53.1 / 83.3
   * - BUFx24, default clusters
     - 409.3 / 464.8 / 467.1
     - 55.4 / 77.6 / 119.0
   * - BUFx24, clusters of 30 within 80 um
     - 393.7 / 466.7 / 475.9
     - 59.9 / 62.3 / 75.7
   * - target
     - 350 / 420 / 420, each within 40
     - 80 at most

Before the trims, the divided trees came out at 464.8 and 466.0 ps with BUFx24
against 475.4 and 472.7 ps with BUFx12 (run 018). The stronger buffer saves
about 10 ps, a third of a level, and the skew of ``clk_200`` grows to 119 ps
with the default clusters. With clusters of 30 the ``clk_200`` tree came out
at 453.8 ps, but the trim matches it to the later ``clk_400`` tree and its
one stage overshoots to 474.3 ps.

So neither change brings the divided trees to 460 ps, and the flow keeps its
BUFx12 tree. With larger clusters (run 014) and the clock row at the centroid
(runs 017 and 018) this is the third change that has not closed the
insertion targets. What stands in the way is the divider's own 105 ps
(register and clock buffer) in front of trees of about seven levels, while
``clk_800``, with five levels, must then land 70 ps ahead of them.
