009 registered channel-map entry
================================

Runs 005 to 007 failed clk_800 on one RTL path: the channel-map macro's read
data (240 ps clock to output, derated 10%) went through the timer compare and
the wavelength-set decode into ``u_sched.s3_set`` in one cycle, 28 cells deep.
Commit d78bb87 registers the entry straight after the bank select and does the
preparation one stage later; the bench still passes all eleven runs, with
``first_beat_ns`` at 40 instead of 35. Run 009 is the same flow on that RTL,
through detailed placement, at SS with ideal clocks and placement parasitics
(``make flow-place flow-paths``).

.. image:: 009-registered-entry.png
   :alt: run 009 after detailed placement

.. list-table::
   :header-rows: 1

   * - figure
     - 007
     - 009
     - bound of this step
   * - clk_800 worst, failing endpoints
     - -212.5 ps, 10
     - -48.0 ps, 10
     - about -62 ps
   * - clk_400 worst, failing endpoints
     - -151.0 ps, 126
     - -97.4 ps, 140
     - about -125 ps
   * - clk_200 worst
     - +515.4 ps
     - +507.9 ps
     - about -250 ps
   * - hold, before repair
     - 0.0 ps
     - -0.5 ps
     -
   * - cells, SLVT share
     - 77,870, 3.6%
     - 78,236, 3.7%
     -
   * - utilization, aspect
     - 53.3%, 1.300
     - 53.23%, 1.300
     - 53%, 1.3

Both clocks are now within the step's 5% bound. The worst paths left::

  -48.0 clk_800>clk_800 29 u_sched.s4_len[0]$_DFF_P_/QN u_sched.cm_rsp_rdata[14]$_DFFE_PP_/D
  -43.3 clk_800>clk_800 29 u_sched.s4_len[0]$_DFF_P_/QN u_sched.s5_writeback$_SDFF_PP0_/D
  -22.0 clk_800>clk_800 21 u_links.g_bank[1].u_free_list.length[3]$_SDFF_PP0_/QN u_links.g_bank[3].u_free_list.length[8]$_SDFF_PP0_/D
  -97.4 clk_800>clk_400 34 u_prefetch_fifo.storage[6][12]$_DFFE_PP_/QN u_prefetch_fifo.rd_ptr[3]$_SDFFE_PP0P_/D
  -93.0 clk_800>clk_400 37 u_prefetch_fifo.storage[6][12]$_DFFE_PP_/QN u_batch_fifo.storage[0][44]$_DFFE_PP_/D

The clk_400 misses are the second path of run 007: the prefetch FIFO's words,
written at clk_800, feed the payload arbitration directly, so the path gets the
1.25 ns of a clk_800 to clk_400 crossing through 34 to 37 cells. Registering the
prefetch word at clk_400 before the arbitration is the fix, not yet made. The
clk_800 misses run from the decision's frame length through the write-back and
configuration read paths and through the free-list length counters; both are
next for the RTL. The floorplan check passes on this database.
