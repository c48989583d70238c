019 release run
===============

Run 019 is ``make signoff`` from a clean clone of the repository with an
empty build folder. It started at commit 2507ca7 and was restarted three
times in the same clone, each time after pulling the commits that fixed what
the run had shown. A stage reruns only when the content of what it reads
changes (``flow/flow.mk``), so each restart went on from the stage that had
changed, and every earlier stage reported its inputs unchanged. The flow ran
on 8 threads and detailed routing on 6.

Starts
------

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what it showed
   * - 1
     - 2507ca7
     - The clock rule of double spacing alone routed globally without
       overflow after 14 extra passes. Repair after global routing had both
       corners loaded, and hold repair found 14,811 endpoints under its
       margin, against 656 with SS alone in the third start. Stopped in hold
       repair.
   * - 2
     - 5a6bbc2
     - FF hold in a session of its own (``flow/scripts/hold_fast.tcl``). The
       global route now ended its 30 extra passes with an overflow of 2 on
       M6, in two gcells between the payload macros, and the stage failed.
   * - 3
     - 6b4f2e7
     - Up to 50 extra passes. The global route cleared after 31.

The first start's hold repair after global routing began::

  [INFO RSZ-0046] Found 14811 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -197.933 | -76759.406 | g_wl[4].u_queue.u_wr_sync.stage[6]$_DFF_P_/D

and the second start's global route ended::

  M6             1003378        213935           21.32%             1 /  0 /  2
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
