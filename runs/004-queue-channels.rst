004 open queue channels
=======================

Run 004 widened the queue channels from 10 to 14 um and left only the
link and channel-map pair channels under 50% partial blockages. Detailed
placement then legalized every cell, and the placement check afterwards
failed.

.. image:: 004-queue-channels.png
   :alt: run 004 at the failed placement check, pair channels hatched

Failure
-------

::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  Total Placement Failures:          0
  [WARNING DPL-0004] Placed in rows check failed (1256).
   PHY_EDGE_ROW_675_2_Left_7379
  [ERROR DPL-0033] detailed placement checks failed.

The 1,256 cells named are the tap cells at the row ends inside the four
pair channels (rows 340 to 681, row segments 2 and 4). The legalizer takes
a partial blockage as a hard one, so it saw those rows as gone and their
tap cells as off their rows. It also left the pair channels empty, which
the picture shows.

Fix
---

The pair channels got soft blockages, which keep global placement from
crowding them and leave the legalizer free to use them (run 005). The
timing of this database, for comparison, with ideal clocks at SS::

  clock clk_800: worst -372.7 ps, 11 failing endpoints, tns -3606.6 ps
  clock clk_400: worst -113.9 ps, 121 failing endpoints, tns -9890.2 ps
  clock clk_200: worst 519.1 ps, 0 failing endpoints, tns 0.0 ps
