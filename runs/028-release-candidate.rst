028 release candidate at 167db96
================================

Run 028 is ``make signoff`` from a clean clone of commit 167db96 with an
empty build folder, started at 18:15. It carries the two changes that run
027 led to (``runs/027-tree-detours.rst``): a global-route derate of 10% on
M6 and M7 in place of 25%, and the ECO's slew buffers ahead of its
``repair_design``, with a margin of 10%. The flow ran on 8 threads,
detailed routing and the ECO on 6.

The run is not in one piece. Its ECO stopped in its first session, 88
minutes in, with::

  [ERROR FLW-0926] eco: slew report pin scan_out[1] not found on a net

The margin report sets its limit on the design, which reaches the output
ports, and ``scan_out[1]`` read 402 ps there. Ports carry no Liberty limit
and sign-off sets none. Commit c81d964 leaves ports out of that report, and
``make signoff`` was started again at 20:05 in the same checkout, pulled
to c81d964. The stages up to detailed routing found their inputs unchanged
and kept their results, so synthesis to routing are 167db96's and the ECO
onward c81d964's. The changes between the two commits are the ECO script
and the records.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 8 min
     -
   * - clock trees, trims, crossing leaves, repair
     - 6 min
     - as run 026: 13 registers moved to a nearer leaf; means after the
       fine trims 499.4 / 564.0 / 578.2 ps (aims 501.3 / 564.3 / 572.0)
   * - global routing and repair at SS
     - 12.5 min (run 026: 57)
     - 306 slew and 4 capacitance misses, 637 buffers (run 026: 792, 27
       and 1,765); global-route wire 1,080,682 um (1,204,413); no overflow
       after 11 extra passes (15)
   * - slew and hold at FF (``hold_fast.tcl``)
     - 5 min
     - no slew miss; hold -26.7 ps and 1,341 endpoints before, +10.0 ps and
       none after (run 026: -50.4 ps, 1,572)
   * - detailed routing
     - 52 min (run 026: 82)
     - violations per pass 35901, 4040, 2415, 50, 5, 5, 0; peak 20.6 GB
   * - ECO round 1, first start
     - 2 min
     - stopped with FLW-0926 (above)
   * - ECO round 1, four extractions and three repairs
     - 9 min
     - below
   * - ECO round 1, routing
     - 31 and 54 min in two starts
     - the first stopped with DRT-1231 on
       ``g_wl[0].u_egress.u_skid.storage[1][27]/SI`` in its second pass
       (11773, 1054); the second routed every signal net again, 113,714
       nets, to zero (35736, 4056, 2412, 66, 5, 5, 0)
   * - ECO round 2, two extractions and one repair
     - 7 min
     - below

The clock tree and trims are those of run 026, since nothing before the
global route changed. At global route the tree nets read as in run 027's
trial with the same setting: on run 028's ``5_1_grt.odb`` with its
global-route parasitics at SS, 6 clock nets over 100 ps of slew at a load
and none over 150 ps (worst ``clknet_7_64__leaf_clk_mid``, 136.2 ps);
``clknet_5_17__leaf_clk_fast``, 241.8 ps in the same measure on run 026,
is no longer among them.

The ECO's first round read::

  eco: routed at slow in func, setup 16.6 ps, hold 7.5 ps, 3 slew and 0 capacitance misses
  eco: 17 nets over the slew limit less 10% on the extracted parasitics, 17 buffers halfway
  eco: 71 new or resized cells legalized, 113195 held
  eco: routed at fast in func, setup 438.8 ps, hold -10.3 ps, 0 slew and 0 capacitance misses
  eco: 512 new or resized cells legalized, 113266 held
  eco: routed at fast in shift, setup 1209.4 ps, hold -48.9 ps, 0 slew and 0 capacitance misses
  eco: 635 new or resized cells legalized, 113778 held
  eco: routed at slow in shift, setup 1173.6 ps, hold 12.4 ps, 0 slew and 0 capacitance misses
  eco: nothing to repair at slow in shift

Its routing stopped once with DRT-1231 on a scan input of a net that no
session had changed, and the second start, which routes every signal net
(fcdd6c1), routed clean in 54 minutes. That start moved every wire, and
the round read after it::

  eco: after the ECO at slow in func, setup 17.5 ps, hold 28.1 ps, 9 slew and 0 capacitance misses

The second round found those 9 nets over 288 ps and put a buffer halfway on
each; FF hold stood at +6.0 ps in both modes, with nothing to repair::

  eco: 9 nets over the slew limit less 10% on the extracted parasitics, 9 buffers halfway
  eco: 26 new or resized cells legalized, 114413 held
  eco: wires removed from 24 changed nets
  eco: routed at fast in func, setup 437.6 ps, hold 6.0 ps, 0 slew and 0 capacitance misses
  eco: routed at fast in shift, setup 1210.1 ps, hold 6.0 ps, 0 slew and 0 capacitance misses

The round's routing routed 468 nets (418 of them the ``scan_en`` tree) at
its first start (9682, 918, 292, 0) and read::

  eco: after the ECO at slow in func, setup 17.5 ps, hold 27.9 ps, 0 slew and 0 capacitance misses

The final stage and the sign-off step followed. ``make signoff``'s flow
part ended at 22:17 (8,220 s from its second start).

Sign-off
--------

``signoff run signoff/waterton_dtm.toml --record`` in the ``make signoff``
step, with the pending rows of c81d964, which carried run 025's figures::

  FAIL  electrical   13 of 14 items passed, 344 s
          fail pending/*: nothing fails under the pending row waterton_dtm:electrical: remove the row
  FAIL  clocks       16 of 17 items passed, 1030 s
          fail pending/*: nothing fails under the pending row waterton_dtm:clocks: remove the row
  SIGNOFF FAIL waterton_dtm (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of both classes passed, and each failed only on its stale row.
Setup +17.5 ps at SS, hold +6.0 ps at FF (both modes), slew within its
limit at every corner, clock slew at the pins 35.7 ps at TT, port skew
passing (sign-off's figure 47.9 ps), routing, DRC and LVS clean, IR 0.92%, power 123.6
mW, cell area 15,751 um2, die 63,759 um2. The pending rows were then set
to this run's figures (dbb66e0: the clocks and electrical rows removed),
and the sign-off run was repeated on the same database with them (below).

Own scripts of the same step: ``four-state``, ``scan-shift`` and their
failing cases pass. ``make check-final`` fails one item::

  FAIL utilization: 51.94% (target 53.0%, -1.0/+1.0)

The repairs put in fewer cells than in run 026 (637 buffers at global
route against 1,765), on the same core; run 026 read 52.61%.

``make clock-skew`` passed in the step with the figures of run 026's trial
(346.8 / 423.2 / 422.2 ps, domain skew 58.6 / 27.6 / 34.6 ps, no pair over
80 ps), equal to the tenth of a picosecond although the routing of the
tree nets had changed. The script extracted the routed database and never
read the result into the timer: there ``clknet_5_17__leaf_clk_fast`` had
0 fF of wire, and 12.6 fF once the extraction was written and read back,
and the clock arrival at ``g_wl[2].u_queue.u_rd_sync.q[5]`` went from
362.2 to 462.3 ps (late, SS). From dbb66e0 the script writes and reads
the SPEF, and stops when a routed clock net has no wire capacitance (its
new failing case gives it a SPEF of no nets). Run on run 028's database,
it reads (excerpt)::

  domain   kind     count     mean      min      max   skew   max dev
  clk_800  flop      4429    433.8    418.3    479.5   61.3      45.8
  clk_400  flop     10039    519.1    485.4    567.6   82.2      48.5
  clk_200  flop      3794    530.3    490.2    576.6   86.4      46.3

  launch   capture    pairs  launch capture      min      max     mean
  clk_800  clk_400      210     170      59     28.1     79.9     61.2
  clk_800  clk_200      912     608     321     28.0    123.9     82.1
  clk_400  clk_800      585     585     186    -79.4    -22.4    -58.8
  clk_200  clk_800       77      77      77   -121.5    -28.2    -77.1
  clk_200  clk_400   110664     472     398    -72.1     40.3    -25.9

  FAIL clk_800 mean insertion 433.8 ps, target 350.0 +/- 40.0
  FAIL clk_400 skew 82.2 ps over 80.0
  FAIL clk_400 mean insertion 519.1 ps, target 420.0 +/- 40.0
  FAIL clk_200 skew 86.4 ps over 80.0
  FAIL clk_200 mean insertion 530.3 ps, target 420.0 +/- 40.0
  FAIL 618 crossing pairs over 80.0 ps

The means equal sign-off's own clock arrivals at SS (0.4334, 0.5191 and
0.5303 ns). So the insertion targets, two domain skews and the crossing
pairs are missed, on this database and, by the same error, on every routed
database since the script's first routed use without a SPEF: the figures
that runs 019 to 026 gave for them are timed without wires.
``cts_post.tcl`` sets its insertion aims from those figures, which is why
every tree stands 85 to 110 ps late. The widest pairs are the response
FIFO's storage (clk_800) into ``u_rsp_port.tdata`` (clk_200), 123.9 ps.

``make views``, ``views-check`` (2,079 port checks at SS and at FF within
5 ps) and ``views-check-bad`` passed. The pull to dbb66e0 came while the
step was writing the views; the view scripts are the same in both commits.
``make signoff``'s second start ended at 22:45 with ``signoff: 9 passed, 2
failed, 1396 s``, the two being the sign-off run (stale rows) and
``check-final``.

Sign-off with the rows at its figures
-------------------------------------

``signoff run signoff/waterton_dtm.toml --record`` again on the same
database, from the checkout at dbb66e0, whose pending rows hold only the
project's own scripts (``clock_skew`` and ``check_final``)::

  PASS  electrical   13 of 13 items passed, 354 s
  PASS  slack        36 of 36 items passed, 361 s
  PASS  drc          3 of 3 items passed, 732 s
  PASS  routing      6 of 6 items passed, 839 s
  PASS  clocks       16 of 16 items passed, 985 s
  SIGNOFF PASS waterton_dtm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The block is still not signed
off, because ``make clock-skew`` and ``make check-final`` fail on this
database (above).
