Integration
===========

Waterton-DTM is handed over as one hard block, ``waterton_dtm``, of 287.28 by
221.94 um, routed on M1 to M7, with its supply on M7 straps. The chip carries
two of them, one per TWDM port. The block takes one functional clock,
``clk_800``, and makes clk_400 and clk_200 itself, so a neighbour that talks to
a divided port must divide the same ``clk_800`` with the same ``align`` pulse.
What is seen at the ports and registers is specified in ``interface.rst``,
and the clocking and floorplan are derived in ``plan.rst``. Figures on this
page come from run 025 (``runs/025-release-run.rst``), the release run,
which is not signed off, and ``make views`` and ``make views-check`` on its
database, unless another run is named.

Clock connection
----------------

``clk_800`` on the north edge is the root of all three functional clocks.
Inside the block it feeds the divider on its own early branch and the
clk_800 register tree through a root mux, and the divider outputs feed the
clk_400 and clk_200 trees through root muxes of their own. The chip tree
should deliver ``clk_800`` to this pin at the same time as to the clock pins
of the neighbours on the same root. The block is built to the insertion that
those neighbours are built to, measured from its pin to its registers:

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - measured, SS mean
     - measured skew, SS
   * - clk_800
     - 350 ps
     - 435.6 ps
     - 58.9 ps
   * - clk_400
     - 420 ps
     - 594.6 ps
     - 125.8 ps
   * - clk_200
     - 420 ps
     - 590.0 ps
     - 126.2 ps

The measured figures are those of ``make clock-skew`` on run 025 with the
routed wires read (dbb66e0's script), so the block lands 86 to 175 ps after
its neighbours' targets, and its divided domains miss their skew. Up to
c81d964 the script timed the routed block without its wires and gave
346.7 / 423.2 / 422.5 ps, which this note first quoted; run 028 reads 433.8 /
519.1 / 530.3 ps (``runs/028-release-candidate.rst``). The Liberty models
carry the measured insertion in every arc, so a chip timed with them sees the
difference at the ports (see Timing with the models). Their
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_800`` are the
earliest and latest nominal arrivals at clk_800 registers, as
``write_timing_model`` finds them: 58.1 and 468.2 ps at SS and 45.1 and
307.5 ps at FF (rising), where the early end is the divider. They are not
the figure to balance against, which is the mean in the table.

The divided clocks need ``align``. The pulse is one ``clk_800`` cycle long
and is sampled by a register on the ``clk_800`` leaves (``align_fast``), which
the divider reads. Both divided clocks rise 4 edges of ``clk_800`` after the
edge E that samples ``align`` high (E+4), then clk_400 on every second and
clk_200 on every fourth edge. Between E and E+4 the only divided edge that can
come is one of clk_400 on E+2. The divider reaches that phase by holding its state, so a divided pulse
is stretched and never shortened, and a pulse that finds the phase already set
changes nothing. Every block that divides ``clk_800`` must see the same
``align`` edge, so the chip routes ``align`` from one clk_800 register to all
of them with the input budget of the table below. The divider has no reset,
so the divided clocks run and keep their phase through every reset.

In the integration constraints the divided clocks appear as the neighbours'
clocks ``clk_400_neighbour`` and ``clk_200_neighbour``: virtual clocks whose
time 0 is a ``clk_800`` edge on which both rise, which ``align`` makes true in
silicon. Inside the block they are generated clocks on the buffers after the
divider registers, ``u_clocks.u_divider.u_div2_buf/Y`` and
``u_clocks.u_divider.u_div4_buf/Y``, as the netlist constraints show.

Port budgets
------------

In the integration constraints a budget counts from the clock at the
neighbour's register, which is at the insertion target. The block's own
sign-off counts it from the mean arrival at its own registers, which is the
same point once the block meets its targets. The neighbour's driver is a
``BUFx4_ASAP7_75t_R`` and its load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``in_tvalid``, ``in_tlast``, ``in_tuser``, ``in_tdata``, ``in_tready``
     - clk_400
     - 1.1 / 0 ns
     - 1.25 / 0 ns (``in_tready``)
   * - ``egN_tready``, ``rsp_tready``, ``frame_tick``, and the egress and response outputs
     - clk_200
     - 2.25 / 0 ns
     - 2.0 / 0 ns
   * - ``align``
     - clk_800
     - 0.6 / 0 ns
     -
   * - ``scan_in``, ``scan_out`` in functional mode (held)
     - clk_800
     - 0.5 / 0 ns
     - 0.5 / 0 ns
   * - ``rst_800_n``, ``rst_400_n``, ``rst_200_n``
     - none
     - wire of at most 1.25 ns to the synchronizer, no hold relation
     -

Resets
------

The three reset pins are active low and asserted asynchronously. Each is
released through a two-flop synchronizer on ``clk_800``, and each must stay
low for at least 20 ns. A reset of any domain closes every port and flushes
the whole datapath. Only the domain's own registers return to their reset
values, so ``rst_800_n`` alone resets the configuration registers, counters,
budgets and FRAME_COUNT, and the channel map is never reset. Every port is
closed within 20 ns of the first falling pin, and the flush ends on one
clk_200 edge 31 to 36 ns after the last pin rises. No port takes a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - port
     - during reset or flush
     - after it
   * - ingress
     - ``in_tready`` low
     - beats up to the ``in_tlast`` of an open packet are discarded, then ``in_tready`` rises
   * - egress, reset of another domain
     - a valid beat stays until taken, no new frame starts
     - an open frame ends with one closing beat (``tlast``, ``tuser`` 0x400, ``tkeep`` 0x01, zero data)
   * - egress, ``rst_200_n``
     - ``egN_tvalid`` low
     - the same closing beat, if a frame was open
   * - responses
     - as egress, ``rsp_tvalid`` low during ``rst_200_n``
     - an open response ends with one zero beat with ``rsp_tlast``; pending responses are discarded

A port's open-packet state is cleared only when all three pins are low
together, which is the reset for power-up.

Power
-----

The block is fed on two nets, ``VDD`` and ``VSS``, over its M7 straps. There
are 26 straps of ``VDD`` and 27 of ``VSS`` (run 025's LEF), 0.544 um wide and running north to south over the
core, in VDD and VSS pairs 0.4 um apart on a 10.8 um pitch. The
chip grid must reach them from M8. Below them the block has M5 and M6 stripes
and M1 and M2 rails, and the SRAMs join the grid from M4 to M5.

The block holds its static drop to 3% of the supply on each rail, measured
from its M7 pins. The chip grid above the straps is a level of its own whose
drop adds to the block's, so the chip's budget must leave the block its 3%
and hold its own grid to the rest. The block's figure counts the logic's power from the bench's
workload run and the SRAMs at 3 mW per 256x128, 1.5 mW per 256x32 and 1 mW
per 64x64 (44 mW for the 24 macros). The sign-off run on run 025 passed its
static IR check with a drop of 0.92%, with 124.3 mW of power in all. The flow's own analysis
found a drop of 0.94% on run 013.

Pins
----

Every signal pin is a 0.1 by 0.024 um shape on the die edge. The pin order
file gives every port with its side, layer and centre.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - order
   * - west
     - M4
     - north to south from 1 um below the core top to 4 um above the payload
       row: ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser[21:0]``,
       ``in_tdata[255:0]``, ``rsp_tvalid``, ``rsp_tready``, ``rsp_tlast``,
       ``rsp_tdata[31:0]``
   * - east
     - M4
     - north to south over the whole core height: ``frame_tick``, then for
       N = 0 to 7 ``egN_tvalid``, ``egN_tready``, ``egN_tlast``,
       ``egN_tuser[10:0]``, ``egN_tkeep[7:0]``, ``egN_tdata[63:0]``
   * - north
     - M5
     - west to east from the core's centre line, 2 um apart: ``clk_800``,
       ``rst_800_n``, ``rst_400_n``, ``rst_200_n``, ``align``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The south edge has no pins. It lies along the payload row.

Views
-----

``make views`` writes every view from the routed database into
``build/views``, and ``make views-check`` compares the models with the flat
block. The slow corner is SS (0.63 V, 100 C) and the fast corner FF; both use
the platform's NLDM libraries of the flow.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
   * - ``waterton_dtm.gds``
     - layout, with fill
     -
   * - ``waterton_dtm.lef``
     - abstract: signal pins, ``VDD`` and ``VSS`` as the M7 straps, and an
       obstruction over the whole block on each layer from M1 to M7
     -
   * - ``waterton_dtm.v``
     - netlist without taps, fill and decap
     -
   * - ``waterton_dtm.spef``
     - parasitics of every routed net
     - both; ASAP7 has one set of extraction rules
   * - ``waterton_dtm_ss.lib``, ``waterton_dtm_ss_min.lib``
     - timing models, functional mode, latest and earliest delays
     - SS
   * - ``waterton_dtm_ff.lib``, ``waterton_dtm_ff_min.lib``
     - timing models, functional mode, latest and earliest delays
     - FF
   * - ``waterton_dtm_func_models.sdc``
     - functional constraints at the ports, for the models
     -
   * - ``waterton_dtm_func.sdc``, ``waterton_dtm_shift.sdc``
     - the block's own constraints of both modes, for the netlist
     -
   * - ``waterton_dtm_pins.csv``
     - pin order: port, direction, side, layer, centre
     -

Timing with the models
----------------------

Each model relates every port to ``clk_800``. OpenSTA's ``write_timing_model``
writes arcs only for clocks defined on ports, so it gives none for the ports
behind the divider, and it leaves the derates out. ``make views`` therefore
keeps the tool's model for the pins, their capacitance and the clock pin, and
replaces every arc with one measured on the flat block at that corner, with
its generated clocks and the same parasitics. A divided port is thus timed
at the ``clk_800`` edges, and the constraints give its phase: a clk_400 input
is captured two ``clk_800`` cycles after its launch and a clk_200 input four,
with hold on the launch edge, and the outputs alike. The multicycle paths of
``waterton_dtm_func_models.sdc`` say this, each with its reason, and carry
the uncertainty of the divided clocks (60 and 120 ps) from the neighbour to
``clk_800``.

The constraints are written with the block as the top, as the wrapper of
``make views-check`` uses them, so a chip moves them to the pins of its
instance. A chip that uses the models must also note four things.

* Read each corner's pair as max and min libraries (OpenSTA:
  ``read_liberty -max waterton_dtm_ss.lib``, ``read_liberty -min
  waterton_dtm_ss_min.lib``). An output arc has one delay per transition, and
  an output such as ``eg0_tvalid`` has an early path from its skid register
  and a late one from the reset capture, 665 and 1,057 ps from the pin at SS
  on run 013.
* Propagate ``clk_800``. With an ideal clock OpenSTA subtracts the clock tree
  path from every arc of the model.
* Derate as usual. The delay arcs are nominal and take the chip's 5%, while
  the setup and hold arcs already hold the block's own derates, which a
  delay derate does not change.
* Input checks are scalars written with no input slew, and the output
  capacitance is zero because the delay tables hold the block's own wire.

``make views-check`` times both sides at the boundary of
``waterton_dtm_func_models.sdc``: the flat block with its own clocks and the
SPEF, and the models in a wrapper netlist, at a 7 fF load that lies between
the table points. Uncertainty is left out of that comparison, since the
models have no inner clock to take it from. Every port check must agree
within 5 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - port checks compared
     - largest difference
   * - SS
     - 2,079
     - 0.3 ps
   * - FF
     - 2,079
     - 0.1 ps

With the neighbours at their insertion targets and the uncertainty of the
specification, the SS models give these worst boundary slacks on run 025.
The block's domain means stand 86 to 175 ps after the targets (above), and
the figures below were taken with the neighbours at the targets. We have not
traced the hold misses below to their paths. The targets
are set at SS only, so the constraints give the neighbours the same
insertion at FF, and the FF figures of ``make views-check`` at the budgets
are not a chip-level result.

.. list-table::
   :header-rows: 1

   * - ports
     - worst setup slack
     - worst hold slack
   * - ingress
     - 855.0 ps (``in_tready``)
     - -11.4 ps (``in_tdata[132]``)
   * - egress
     - 1,798.0 ps (``eg2_tready``)
     - -19.2 ps (``eg7_tready``)
   * - responses
     - 1,919.7 ps (``rsp_tready``)
     - 45.2 ps (``rsp_tready``)
   * - ``frame_tick``
     - 2,514.0 ps
     - -22.6 ps
   * - ``align``
     - 521.4 ps
     - -10.0 ps
   * - test ports, held
     - 128.7 ps (``scan_out[7]``)
     - 6.8 ps (``scan_in[3]``)
   * - resets
     - 1,199.3 ps (``rst_400_n``)
     - no hold relation

Test mode
---------

``scan_mode`` is static: 0 in functional mode, 1 in test, where it selects
``scan_clk`` at the three root muxes and bypasses the divider. ``scan_en``
high shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``, on
``scan_clk`` at 100 MHz, while the tester holds ``clk_800`` low and the
functional inputs steady. Each chain holds registers of one functional
domain, so no chain needs a lockup latch. Run 013 has 19,603 scan flops,
1,275 to 1,316 a chain. The shift budgets are 2 ns in and out against
``scan_clk`` for every port. Shift mode has no Liberty model. It is timed on
the netlist and SPEF with ``waterton_dtm_shift.sdc``.

What was not checked
--------------------

* Run 025 is not signed off. Its sign-off run ends open on clock slew at one
  register clock pin (140.05 ps at TT against 60 ps) and on signal slew at SS
  on 15 pins (up to 0.3608 ns against 0.32 ns), in both modes, and every other
  class passes. ``make clock-skew`` fails on it (see Clock connection). The
  views are written from it.
* The models were read back by OpenSTA only, against its own flat timing.
  No other reader was tried.
* The LEF obstructs M1 to M7 over the whole block, as ORFS writes abstracts.
  It was tried once, by hand, in a scratch top level in OpenROAD with run
  013's LEF: ten nets to pins on the west, east and north edges routed with
  no DRC marker, and ``pdngen`` joined M8 stripes to the M7 straps with 286
  via arrays for each net. No other router was tried, and the GDS was not
  merged into a chip.
* The scan inputs of the clk_400 and clk_200 chains take 120 ps of setup
  uncertainty in functional mode, where the block's own constraints give
  them 60 and 120 ps. They are held in that mode.
* Every timing figure of the block rests on the typical-only models of the
  SRAMs, derated by 10%, and is an estimate.
