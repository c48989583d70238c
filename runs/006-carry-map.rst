006 Kogge-Stone carry map
=========================

Run 006 gave the synthesis script the Kogge-Stone map for carry chains
(``lcu_kogge_stone.v``, which the stock ORFS script passes and ours had left
out). Everything else was as in run 005. The gain was small, and the two
RTL paths of run 005 still fail.

.. image:: 006-carry-map.png
   :alt: run 006 after detailed placement

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 005
     - 006
   * - cells after synthesis
     - 76,658
     - 76,694
   * - cells after placement, taps aside
     - 77,217
     - 77,247
   * - standard-cell area
     - 12,288 um2
     - 12,298 um2
   * - clk_800 worst, failing endpoints
     - -147.4 ps, 10
     - -139.1 ps, 12
   * - clk_400 worst, failing endpoints
     - -132.5 ps, 125
     - -126.3 ps, 125
   * - clk_200 worst
     - 508.3 ps
     - 508.5 ps
   * - hold, before repair
     - -3.2 ps
     - -4.8 ps
   * - SLVT share
     - 3.3%
     - 3.2%

Diagnosis
---------

ABC rebuilds the carry logic after the map, and the worst clk_800 path is
again a ripple of majority gates::

  u_sched.u_chmap.g_bank[2].u_sram.u_macro/rd_out[16] (fakeram7_256x32)  239.80
  _074039_/Y (MAJx2_ASAP7_75t_SL)                                          629.09
  ...
  _074102_/Y (MAJx2_ASAP7_75t_SL)                                         1102.20
  u_sched.s3_set[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                        1335.82
  slack (VIOLATED)                                                        -139.1

In ``dtm_sched`` the S2 stage takes the entry straight from the channel-map
macro (``entry = map_data``), subtracts ``frame_count`` from its timer
(``timer_left``), tests the sign and zero (``timer_passed``) and decodes the
wavelength set, all behind the macro's 240 ps clock to output. Registering
the read entry before the compare, or comparing against a timer value held
in flops, takes the macro out of this cycle; that is a change to the RTL.

The clk_400 endpoints are all reached from ``u_prefetch_fifo.storage`` (34
to 36 cells), as in run 005: the payload's read arbitration uses the head
word of that ``dtm_xfifo`` directly, and the read is timed from the clk_800
edge that wrote it, so it has 1.25 ns. Registering the prefetch word in the
clk_400 domain before the arbiter gives it the full clk_400 cycle.
