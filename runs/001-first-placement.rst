001 first placement of the full RTL
====================================

The first synthesis of the complete RTL (``SKID_DEPTH`` 4) went through the
floorplan, the scan swap, timing-driven global placement and the stitching
of 16 chains. The bank channels were 12 um wide and had no blockages.

.. image:: 001-first-placement.png
   :alt: run 001 after global placement, macros red, cells blue, pins yellow

Synthesis and floorplan
-----------------------

Yosys gave 76,658 cells, 19,306 of them flops and 255 of them clock gates.
SLVT cells were 6.9% of the netlist. The outline came from the netlist as
the core sizing step printed it::

  core sizing: cells 12182.1 um2 (19301 flops as scan flops), taps 167.4 um2, macros 15917.4 um2 (24)
  core sizing: 263.304 x 202.500 um at 53%, die 0.000 0.000 267.624 206.820
  scan swap: 19301 flops to scan flops, 255 clock gates on scan_en
  scan swap: 5 flops kept: u_clocks.u_divider.align_seen$_DFF_P_ (port:clk_800), ...

The five kept flops are the divider, which is clocked from the ``clk_800``
pin ahead of the root muxes and so cannot shift on ``scan_clk``. The floor
plan check read 53.34% utilization before placement.

Global placement
----------------

The placer ended at an overflow of 0.099 with a weighted congestion of
1.059. The chains came out as four on clk_800 (1,052 to 1,070 flops), eight
on clk_400 (1,236 to 1,238) and four on clk_200 (1,275 to 1,334). Timing
at SS with ideal clocks, from ``flow/scripts/report_paths.tcl``::

  clock clk_800: worst -179.8 ps, 26 failing endpoints, tns -1770.9 ps
  clock clk_400: worst -176.3 ps, 129 failing endpoints, tns -17552.1 ps
  clock clk_200: worst 507.6 ps, 0 failing endpoints, tns 0.0 ps

The worst paths on clk_800 run from the channel-map macro's ``rd_out`` to the
scheduler's ``s3_set`` registers through 28 cells. The worst paths counted
on clk_400 start at flops of ``u_prefetch_fifo`` in the clk_800 domain and
end at the bank index registers and at ``u_batch_fifo`` through 35 to 37
cells. Because the clocks are related, a read of a ``dtm_xfifo`` from the
other domain gets one clk_800 cycle, not a clk_400 one.

An early sign-off run on this database passed lock, placement, exceptions
and constrained, and failed sdc only because the test ports in functional
mode and every port in shift mode have delays that no ``[[timing.port]]``
entry budgets. With those entries in a trial copy of the configuration
the sdc check passed 21 of 21 items.

What followed
-------------

Partial blockages went over every macro channel (run 002).
