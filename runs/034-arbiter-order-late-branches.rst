034 arbiter order, late clock branches and the die bound, to routing
===================================================================

Run 034 is the flow from a clean clone with an empty build folder, of the
RTL at 907bb7c (a body cell ahead of a head within a due class in the read
arbiter) with the late clock branches of d61a459. Its floorplan came out
at 287.928 x 222.480 um, 64,058 um2, over the specification's 64,000, so
the flow stopped after global routing, and from b47979d (the core loses
whole rows while the die is over the bound) the same build folder ran
again from the floorplan at 11:54, synthesis reading its inputs unchanged.
Detailed routing waited for run 033's ECO to end, started at 12:43 and
ended with no violation at 14:30. The ECO, the final stage and the sign-off
run were not started in this session. The flow ran on 8 threads and detailed routing on 6, beside run
033's ECO and sign-off run.

.. image:: 034-arbiter-order-late-branches.png

The picture is the detailed-routed block before any ECO (``5_route.odb``,
with fill), drawn as run 033's: standard cells in blue, macros in red, the
M7 straps in grey and the clock nets in orange. The macro floorplan is that
of runs 028 to 033, and the die that of runs 031 and 033.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.7 min
     - 113,083 cells, 29,838 um2 with the macros
   * - floorplan
     - 1 min
     - cells 16,697.6 um2 with 6.5% growth: 283.284 x 217.890 um, die
       287.604 x 222.210 um (63,908 um2), 53.13% of the core after one row
       came off
   * - global and detailed placement
     - 10 min
     - final overflow 0.195
   * - clock trees, trims, late branches, crossing leaves, repair
     - 11 min
     - two clk_200 branches moved up (below); 220 crossing-leaf buffers for
       1,182 of 2,079 crossing flops; means after the fine trims 415.7 /
       482.2 / 482.4 ps; 12 register clock pins moved to a nearer leaf
   * - global routing and repair at SS
     - 25 min
     - 1,188,732 um, no overflow; setup -48.5 ps before and +3.8 ps after
       repair at SS (178 endpoints), 132 hold buffers
   * - slew and hold at FF (``hold_fast.tcl``)
     - 4 min
     - hold -47.6 ps and 1,168 endpoints before, +10.0 ps and none after;
       no slew or capacitance miss at FF
   * - detailed routing
     - 97 min, 12:43 to 14:30
     - violations per pass 26793, 3589, 2258, 45, 7, 7, 0; peak 21.7 GB

The late branches on this placement::

  late_branches: clkbuf_6_0__f_clk_slow (clk_200, 99 sinks) from clknet_5_0_0_clk_slow to clknet_2_0_1_clk_slow, sink mean 539.3 -> 490.7 ps, domain mean 498.7 ps
  late_branches: clkbuf_6_16__f_clk_slow (clk_200, 127 sinks) from clknet_5_8_0_clk_slow to clknet_2_1_1_clk_slow, sink mean 532.2 -> 491.5 ps, domain mean 498.7 ps
  late_branches: clkbuf_leaf_18_clk_slow (clk_200, 3 sinks) from clknet_6_21__leaf_clk_slow to clknet_6_21__leaf_clk_slow, sink mean 532.7 -> 532.7 ps, domain mean 498.7 ps
  crossing_leaves: before clk_200 late arrival mean  500.1  min  448.4  max  546.4  skew  98.0 ps
  crossing_leaves: after  clk_200 late arrival mean  506.5  min  448.4  max  578.6  skew 130.2 ps

The latest clk_200 sink arrived 32 ps later after the crossing leaves than
before them. The crossing leaves' buffers tap tree nets above the leaves,
which loads those nets; we have not traced which tap moved that sink. So on
this placement the clk_200 skew of the tree estimate stays over 80 ps, and
the late-branch step alone does not close it.

``make clock-skew`` on the tree stage's database (``4_cts.odb``, placement
estimate with clock wires on M5, SS, mid-way arrivals), against the same on
run 033's tree::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4860    408.6    388.3    444.3   56.0      35.6
  clk_400  flop     10296    472.6    443.0    493.4   50.4      29.6
  clk_200  flop      4522    472.9    417.3    530.3  113.0      57.4
  FAIL 167 crossing pairs over 80.0 ps

  run 033:
  clk_200  flop      4522    463.9    426.8    552.4  125.7      88.5
  FAIL 262 crossing pairs over 80.0 ps

The mean insertions of the estimate run 50 to 65 ps ahead of the routed
ones by design (Waterton-DTM plan, "Clocks, resets and modes"), so their failures here
say nothing of the routed block.

A trial of the tree stage on this placement, not in the tree, ran the
late-branch step a second time after the crossing leaves (crossing-leaf
buffers left out of its candidates). It found ``clkbuf_6_16__f_clk_slow``,
moved up by the first pass to ``clknet_2_1_1_clk_slow`` at 491.5 ps, back at
537.2 ps after the crossing leaves, and moved ``clkbuf_3_2_0_clk_slow`` (572
sinks) from 540.2 to 478.6 ps and six clk_800 leaves up a level. ``make
clock-skew`` on its tree read 124.3 ps of clk_200 skew and 394 crossing
pairs over 80 ps, and setup -0.69 ps after the stage's repair, so it was
dropped. The crossing leaves and the late branches act on the same tree
nets and will have to be balanced together.

A second trial of the tree stage on this placement, not in the tree, let
the crossing leaves tap only the leaf's parent net (``deepest`` 1 in
``crossing_leaves.tcl`` in place of 2), with the late branches as in the
tree. The crossing leaves then moved 973 of 2,079 crossing flops with 163
buffers, none on the divided side earlier, and ``make clock-skew`` on its
tree estimate read::

  clk_800  flop      4860    408.6    388.3    444.3   56.0      35.6
  clk_400  flop     10296    472.0    462.1    489.8   27.7      17.8
  clk_200  flop      4522    466.8    417.3    507.1   89.8      49.5
  FAIL clk_200 skew 89.8 ps over 80.0
  FAIL 3 crossing pairs over 80.0 ps

against 113.0 ps and 167 pairs with the tree's setting; setup after the
stage's repair read -0.69 ps. It was not taken into the tree, since a change
of the tree stage would route run 034 again.
