013 first full pass
===================

Run 013 is the first run to GDS and through the whole sign-off run, in both
modes, at SS, TT and FF. It is the RTL of commit 1880ed6 (prefetch register)
with ``scan_en`` and ``scan_mode`` buffered in placement repair, and it has no
timing repair at all: setup and hold repair after the tree and repair after
global routing are off, and detailed routing stops after three passes. The
point of the run is to see every sign-off item once. Commands:
``make flow-final``, then ``signoff run signoff/waterton_dtm.toml --record``,
``make check-final``, ``make scan-shift`` and ``make clock-skew`` with the
flow's SPEF.

.. image:: 013-first-full-pass.png
   :alt: run 013, routed, with fill

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - clock tree
     - 3 min
     - root delays: clk_800 7 stages, clk_400 1, clk_200 0; 32 SRAM clock
       pins hung on register leaves
   * - global routing
     - 14 min
     - overflow cleared after 17 extra iterations; 24.4% of the derated
       resources used, 1,260,615 um of wire
   * - detailed routing
     - 55 min, 43 GB peak
     - 37,242 violations after the first pass, 4,136 after the second,
       2,743 after the third
   * - final report and GDS
     - 6 min
     - static drop in the flow's own analysis 0.94%

The database holds 112,641 standard cells besides taps, fill and decap (3.2%
SLVT); utilization is 54.53% on a 277.99 x 213.84 um core, aspect 1.300. The
floorplan and scan check passes on the routed database.

Sign-off
--------

The whole run (``build/signoff/full``) gave these failures; every other check
passed, among them equivalence, crossings, gate simulation of the bench on the
final netlist, coverage, mutants, power, IR drop, placement, macros and grid::

  setup/func/SS: -0.037576 ns, u_sched.s4_len[0]$_DFF_P_/QN to u_sched.cells_held[61]$_SDFF_PP0_/D; 82 of 40935 endpoints miss
  hold/func/SS: -0.30633 ns, u_clocks.u_divider.div4$_DFFE_PN_/QN to u_clocks.own_fast$_DFFE_PN_/D; 574 of 40932 endpoints miss
  hold/func/FF: -0.20222 ns, u_clocks.u_divider.div4$_DFFE_PN_/QN to u_clocks.stage[1]$_DFFE_PP_/D; 2002 of 40932 endpoints miss
  hold/shift/FF: -0.15038 ns, u_payload.g_bank[3].u_bank.data_q[12]$_DFFE_PP_/QN to ...data_q[6]$_DFFE_PP_/SI; 2132 of 60530 endpoints miss
  slew/func/SS: 2509 pins over; worst place17725/A 1.496 ns (at most 0.32)
  capacitance/func/SS: 57 pins over; worst u_payload.port_data[437]$_DFFE_PP_/QN 66.02 fF (at most 46.08)
  lvs shorts: 91 shorts
  drc: 66 markers in six rules that stock blocks do not break (M4.AUX.3, M4.S.1, M4.S.2, V4, V5, V6 spacing)

With those items in ``signoff/pending`` a second whole run ended::

  SIGNOFF OPEN waterton_dtm (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` wrote every hand-off view from this database in about 9
minutes (GDS 165 MB, SPEF 207 MB, Liberty at SS and FF, LEF, netlist, SDC for
both modes, 1,045 pins in the pin order file).

Setup misses by only 37.6 ps without any repair, on the decision's length
into ``u_sched.cells_held``. The hold misses follow from the clock plan. The
divider's outputs are used as enables by clk_800 registers, and the divider
runs about 430 ps ahead of them on its early branch. The crossing offset and
the tree's skew make up the rest. Hold repair must run, and at 15 minutes for
380 moves it needs the crossing leaves first. The slew and capacitance misses
come from skipping repair after global routing, and the shorts and DRC markers
from the routing passes that were cut.

Clocks
------

``make clock-skew`` with the flow's SPEF, SS, mean insertion and skew (ps)::

  clk_800  flop      4426    484.8    461.6    576.1  114.6
  clk_400  flop     10015    571.7    533.6    718.4  184.7
  clk_200  flop      5162    546.9    513.8    672.5  158.7
  FAIL 1179 crossing pairs over 80.0 ps

The worst pairs are the queue pointers into their synchronizers (up to
207.7 ps), whose clk_200 side sits on late leaves, and the ingress progress
flags into the drain (-132.3 ps). On the same tree before routing, with
placement parasitics, the script read 46 to 67 ps of skew per domain, so the
routed clock wires spread it 2.4 to 4 times. Insertion is 485 to 572 ps
against the plan's 350 and 420 ps.

``make scan-shift`` passed on the final netlist: 16 chains, 19,603 scan flops,
1,275 to 1,316 flops a chain, 164 s.

Next
----

Hold and setup repair after the tree and after global routing, with the
crossing-leaf hook ahead of them; detailed routing to completion; and the
crowding on M4 that the listed DRC markers show between x 137 and 235 um,
y 76 and 165 um, around the queue macro columns.
