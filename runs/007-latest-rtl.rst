007 placement of the current RTL
=================================

Run 007 is run 006's flow on the RTL as it stood after the clocking,
scheduler, ingress and drain changes that followed (one reset
synchronizer in ``dtm_clocks`` instead of two). Between the two runs the
stamps reran synthesis twice, each time because RTL files had changed,
and a third ``make flow-place`` then printed::

  flow synth: inputs unchanged
  flow floorplan: inputs unchanged
  flow global-place: inputs unchanged
  flow place: inputs unchanged

.. image:: 007-latest-rtl.png
   :alt: run 007 after detailed placement

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 006
     - 007
   * - cells after synthesis
     - 76,694
     - 77,325
   * - flops, clock gates
     - 19,306, 255
     - 19,454, 259
   * - cells after placement, taps aside
     - 77,247
     - 77,870 (5,205 buffers, 19,449 scan flops)
   * - core
     - 263.63 x 202.77 um
     - 263.95 x 203.04 um
   * - standard-cell area
     - 12,298 um2
     - 12,397 um2
   * - clk_800 worst, failing endpoints
     - -139.1 ps, 12
     - -212.5 ps, 10
   * - clk_400 worst, failing endpoints
     - -126.3 ps, 125
     - -151.0 ps, 126
   * - clk_200 worst
     - 508.5 ps
     - 515.4 ps
   * - SLVT share
     - 3.2%
     - 3.6%

The failing endpoints are the same two RTL paths as in runs 005 and 006:
the channel-map read into ``u_sched.s3_set`` (28 cells behind the macro's
240 ps clock to output) and the read of ``u_prefetch_fifo`` into the
payload arbitration, bank index registers, ``u_batch_fifo`` and
``read_count`` (34 to 36 cells in one clk_800 cycle). The worse clk_800
figure comes from where the placer put the scheduler against the channel
map in this run. Neither target of this step (about -62 ps on clk_800 and
-125 ps on clk_400) is met until those two paths change in the RTL.
