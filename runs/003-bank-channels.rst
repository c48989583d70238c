003 wider bank channels
=======================

Run 003 widened the bank channels from 12 to 20 um and took their
blockages away, keeping the 50% partial blockages over the link, channel-map
and queue channels. Detailed placement failed again, on far fewer cells.

.. image:: 003-bank-channels.png
   :alt: run 003 at the failed detailed placement

Failure
-------

::

  [INFO DPL-0034] Detailed placement failed on the following 51 instances:
  [INFO DPL-0035]  g_wl\[7\].u_egress.credit\[0\]$_SDFFE_PP0P_
  [INFO DPL-0035]  g_wl\[7\].u_bcell_fifo.rd_ptr\[1\]$_SDFFE_PP0P_
  [INFO DPL-0035]  g_wl\[7\].u_hcell_fifo.rd_ptr$_SDFFE_PP0P_

All 51 cells lay between x = 170 and 178 um and y = 119 and 125 um, in the
10 um channel east of the third queue column, halfway up the two stacked
queue macros. The channel keeps 6 um of rows after the halos, half of it
behind the blockage, and its middle lies 28 um from the macros' ends, just
past the legalizer's reach of 100 rows.

Fix
---

The queue channels became 14 um wide and lost their blockages, since they
hold the queues' own write registers and the engines' read logic (run 004).

.. list-table::
   :header-rows: 1

   * - figure
     - 002
     - 003
   * - bank channel
     - 12 um, 50% blockage
     - 20 um, open
   * - queue channel
     - 10 um, 50% blockage
     - 10 um, 50% blockage
   * - cells after repair
     - 87,173
     - 87,074
   * - detailed placement
     - failed, 2,468 cells
     - failed, 51 cells
