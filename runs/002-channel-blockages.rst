002 partial blockages in every macro channel
=============================================

Run 002 put a partial blockage of 50% over each of the twelve macro
channels: the four 12 um bank channels, the four link and channel-map pair
channels and the four queue channels. It failed in detailed placement.

.. image:: 002-channel-blockages.png
   :alt: run 002 at the failed detailed placement, blockages hatched

Failure
-------

Global placement and repair passed (overflow 0.099, 87,173 instances after
repair), and detailed placement then stopped after nine minutes::

  [INFO DPL-0034] Detailed placement failed on the following 2468 instances:
  [INFO DPL-0035]  g_wl\[2\].u_req_fifo.storage\[0\]\[24\]$_DFFE_PP_
  [INFO DPL-0035]  u_payload.g_bank\[2\].u_bank.data_q\[165\]$_DFFE_PP_
  [ERROR DPL-0036] Detailed placement failed.

Nearly all of the first thousand named cells sat in or next to the four
bank channels, below the top of the payload row. A bank channel of 12 um
keeps 8 um of rows after the 2 um halos, and the 256 write-data flops,
the address registers and the read-port logic that the pins pull in need
more than half of it. Cells that do not fit must move more than 27 um,
the legalizer's limit, because the macros beside them are 84 um tall.

Fix
---

The bank channels became 20 um wide (16 um of rows, enough for a tap in
every row) and lost their blockages. The blockages stay on the link,
channel-map and queue channels, which carry few registers and many buses.
The payload row grew from 182 to 214 um, and the east strip narrowed from
81 to 50 um above the payload row's end (run 003).

.. list-table::
   :header-rows: 1

   * - figure
     - 001
     - 002
   * - bank channel
     - 12 um, open
     - 12 um, 50% blockage
   * - global placement overflow
     - 0.099
     - 0.099
   * - detailed placement
     - not run
     - failed, 2,468 cells
