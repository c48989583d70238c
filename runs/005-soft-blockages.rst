005 soft blockages, first detailed placement
=============================================

Run 005 replaced the partial blockages over the link and channel-map pair
channels by soft ones. It is the first run through detailed placement:
every cell legal, every check of ``make flow-checks check-floorplan`` clean.

.. image:: 005-soft-blockages.png
   :alt: run 005 after detailed placement, soft blockages hatched

Checks
------

::

  design checks in func mode on build/flow/results/asap7/waterton_dtm/base/3_place.odb
  design checks: 0 problems
  design checks in shift mode on build/flow/results/asap7/waterton_dtm/base/3_place.odb
  design checks: 0 problems
  PASS utilization: 53.31% (target 53.0%, -1.0/+4.0)
  PASS aspect: 263.63 x 202.77 um, 1.300 to 1
  PASS chain coverage: 19301 of 19301 scan flops on 16 chains
  floorplan check: 0 failed

The early sign-off run passed lock, placement, exceptions and constrained,
and failed sdc on the test ports in functional mode and on every port in
shift mode, which no ``[[timing.port]]`` entry budgets yet. A trial copy of
the configuration with those entries passed all 21 sdc items.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (``SKID_DEPTH`` 4)
     - 76,658
   * - cells after placement, taps aside
     - 77,217 (5,135 buffers, 19,301 scan flops, 255 clock gates)
   * - tap cells
     - 9,981
   * - standard-cell area
     - 12,288 um2
   * - SLVT share
     - 3.3% (LVT 25,921, RVT 48,778, SLVT 2,518)

One egress engine synthesized alone (RVT, SS) gives 2,191 cells with
``SKID_DEPTH`` 2, 3,008 with 4 and 4,550 with 8, so the eight engines hold
about 24,000 of the 76,658 cells at depth 4. Depth 2 saves about 6,500
cells, which still leaves the block near 70,000, well above 50,000.

Timing
------

At SS with ideal clocks, 5% derates and the specification's uncertainty::

  clock clk_800: worst -147.4 ps, 10 failing endpoints, tns -1354.4 ps
  clock clk_400: worst -132.5 ps, 125 failing endpoints, tns -12931.3 ps
  clock clk_200: worst 508.3 ps, 0 failing endpoints, tns 0.0 ps
  hold: -3.2 ps

Two RTL paths make up all failing endpoints:

- ``dtm_sched`` and ``dtm_chmap``, clk_800: the channel-map macro's
  ``rd_out`` (240 ps clock to output with its 10% derate) reaches
  ``u_sched.s3_set[*]``, ``s3_stable`` and ``s3_passed`` through 28 cells in
  the same cycle. Most of them are a ripple of majority gates, the signed
  compare of the entry's timer with ``frame_count``.
- ``dtm_payload`` with ``u_prefetch_fifo`` (a ``dtm_xfifo`` written at
  clk_800 and read at clk_400), clk_800 to clk_400: the FIFO's storage flops
  reach the bank ``index_q`` and ``enable_q`` registers, the clock gates of
  the bank registers, ``u_batch_fifo.storage``, ``read_count`` and the
  request FIFOs' read pointers through 35 to 40 cells. The read of a
  ``dtm_xfifo`` from the other domain starts at the writing clock, so
  between related clocks it gets one clk_800 cycle (1.25 ns), not a clk_400
  one, and here it feeds the whole read arbitration.

What followed
-------------

The synthesis script had left out the Kogge-Stone carry map that the stock
ORFS script passes, which made the majority-gate ripple in the first path
(run 006).
