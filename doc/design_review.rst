Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and requirements
alone. The rows C1 to C10 come from a review of the clocking change of commit
386e612 (the align port register and the falling-edge flops after the
divider), again from the requirements and the changed plan section alone. Each
row is a failing case that held for the plan, with its fix and the bench run
(by its plusargs) or flow run that covers it. Runs are listed in
``verification.rst`` and flow runs in ``runs/``. At release (run 025, commit
3b2c7b2) every bench run named below passed in the sign-off run's ``bench``
class and again on the final netlist in its ``gatesim`` class, and the rows
that name flow results give them as of that run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Queue full is seen two cycles late: a single-wavelength ONU retrying 64-byte frames from the hold ring in consecutive slots overwrites an unread descriptor.
     - high
     - Almost-full at 60 of 64 makes the wavelength ineligible; at most four decisions are in flight, so full is never reached. An assertion in ``dtm_queue`` checks it.
     - ``+test=oversubscribe``
   * - R2
     - A tuning ONU receiving 1,518-byte frames, or a stalled framer, takes all 1,024 cells and every wavelength goes idle.
     - high
     - Cells held per wavelength and in the hold ring are counted against quotas; a frame that would pass the ring's quota is dropped through the drain and counted. The drain frees dropped frames as fast as the ingress takes them, so drops never hold ``in_tready`` low.
     - ``+test=backpressure``, ``+test=oversubscribe`` (frames dropped at the full ingress rate)
   * - R3
     - The only free cells lie in the bank that an engine reads in the cycle of a write, so the beat or the read is lost.
     - high
     - The written bank is excluded from reads in its cycle, so a write never waits; reads wait instead.
     - ``+test=buffer``
   * - R4
     - An engine overtakes the writer during an ``in_tvalid`` pause and follows a stale link; an early ``in_tlast`` makes it walk foreign cells, a late one leaks cells.
     - high
     - The ingress publishes the open frame's write progress and a cell is read only once written; early ``in_tlast`` is padded, beats past the length are dropped, both frames leave aborted.
     - ``+test=buffer``
   * - R5
     - ``rst_400_n`` falls mid-frame and a beat is taken by logic in reset; ``rst_200_n`` leaves a frame on an egress port without ``tlast``.
     - high
     - Reset assertion is synchronized into each port's clock and every port closes at least two cycles before the flush; an open-packet bit survives the domain's reset, the ingress discards to the next ``in_tlast`` and outputs send a closing beat.
     - ``+test=resets``
   * - R6
     - The 16-bit tuning timer wraps after 8.19 s and a retuned ONU is seen as tuning again.
     - high
     - Signed-difference compare, write-back to stable on lookup, an idle-slot sweep of all 1,024 entries, and a configuration write that cancels a pending write-back.
     - ``+test=tuning``, ``+test=config``
   * - R7
     - With seven engines contending, the idle wavelength's first cell is read seventh and its first beat leaves at 67.5 ns.
     - high
     - The scheduler prefetches the head cell at dispatch into an empty queue; head cells are granted before body cells.
     - ``+test=latency`` (``first_beat_ns``)
   * - R8
     - One read per clk_400 cycle gives 65-byte frames only about 96.5% of line rate.
     - high
     - Two reads per cycle in banks other than the written one; each bank keeps its two link accesses.
     - ``+test=workload`` (``line_rate_pct``)
   * - R9
     - Two columns of four queue macros are 112 um tall, in a band of about 100 um.
     - medium
     - Four columns of two (56 um), pins facing the egress engines.
     - first placement run and ``scripts/check_floorplan.py``
   * - R10
     - Crossing skew spends 70 of its 80 ps on the difference of the domain means before any tree spread.
     - high
     - Crossing flops get their own leaf buffers after the tree, about 35 ps later on the clk_800 side and 35 ps earlier on the divided side.
     - ``make clock-skew``. Run 013's routed tree, without the leaf buffers, has 1,179 pairs over 80 ps (open). On a copy of its tree before routing the leaf-buffer hook left 2 of 2,097 crossing flops' pairs over 80 ps.
   * - S1
     - The engine pops descriptor A and empties its queue; the scheduler, which still sees the queue non-empty, writes B without a head read, and the engine waits for a held cell that never comes, or reads and frees a head twice.
     - high
     - The queue word carries a prefetched bit; the engine waits for the prefetched head only when it is set and fetches the head itself otherwise. The scheduler prefetches only when its write side sees the queue empty, no prefetch is outstanding and the engine's head place is free; the engine raises its busy flag in the cycle of the pop.
     - ``+test=latency``, ``+test=workload``
   * - S2
     - Three framers stall under 256-byte frames for all wavelengths: three queues of 256 cells and a ring of 256 cells take the whole buffer, and configuration packets behind the waiting frame are blocked too.
     - high
     - Default quotas of 96 cells per wavelength and 192 in the ring; a quota write that makes the nine quotas exceed 960 cells is ignored, which leaves room for a maximum frame.
     - ``+test=backpressure``
   * - S3
     - Hold-ring retry reorders one ONU's frames (a small frame fits the budget before a large one ahead of it), or, if only the oldest entry is retried, a long-tuning ONU blocks the ring and unrelated frames are dropped.
     - high
     - Every entry is retried in turn, an entry is skipped while an older entry of its ONU is in the ring or the pipeline, and a failed retry keeps its place.
     - ``+test=tuning``
   * - S4
     - Resetting all three domains restarts the divider on an arbitrary clk_800 edge, so clk_400 is 1.25 ns off its neighbours, and the divided clocks stop while the open-packet bits need an edge to clear.
     - high
     - The divider has no functional reset; only ``align`` changes its phase, and all clocks run during reset.
     - ``+test=align``, ``+test=resets``
   * - S5
     - Asynchronous gating of ready and valid breaks the handshake: the processor takes a last beat that the gated ingress does not count, and a flush drops ``egN_tvalid`` while ``egN_tready`` is low.
     - high
     - Reset assertion is synchronized into each port's clock, ``in_tready`` comes from a register, a valid beat stays until taken (except during the port's own reset), and the logic behind a port is flushed only after the port has closed.
     - ``+test=resets``
   * - C1
     - The align register on the leaves and the falling-edge flops after the divider form clk_800 paths across a built-in tree offset of about 410 ps, far over the 80 ps skew of a domain.
     - medium
     - The offset is by design: the divider must run early. The divider's registers are a kind of their own in ``make clock-skew`` and stay out of the domain skew, and sign-off's port-skew check sees only ``align_fast``, a leaf register.
     - ``make clock-skew`` and the sign-off ``clocks`` class. At release (run 025), with the routed wires read (dbb66e0's script): domain skew 58.9 / 125.8 / 126.2 ps and insertion 435.6 / 594.6 / 590.0 ps miss their targets, 6,333 crossing pairs are over 80 ps; port skew passes, and ``clocks`` stays open on clock slew at one register far from its leaf. Run 028: skew 61.3 / 82.2 / 86.4 ps, insertion 433.8 / 519.1 / 530.3 ps, 618 pairs over 80 ps, ``clocks`` passes. The divider's registers stay out of the domain skew in both.
   * - C2
     - The half-cycle margins assume a 50% duty cycle and leave out OCV and the hold uncertainty.
     - medium
     - STA times both halves with the 5% derate and the SDC's uncertainty; the margins stated in the plan are figures to be checked, not limits.
     - Setup and hold through ``mid_rise_fast``, ``slow_rise_fast`` and ``align_fast`` in the sign-off ``slack`` class at SS, TT and FF. At release (run 025) setup and hold are met at every corner in both modes. A duty cycle other than 50% is not analysed.
   * - C3
     - The margins are quoted from run 013's tree, which missed its insertion targets, and do not bound the falling-edge flops' own position.
     - low
     - The flops stand with the divider's cluster, and the tree of run 018 is built to new insertion targets.
     - Sign-off ``slack``. At release (run 025) the same as C2; the domain means stand 86 to 175 ps after their targets (``make clock-skew`` with the routed wires read).
   * - C4
     - An align pulse during reset could be lost if ``align_fast`` were reset or gated.
     - medium
     - ``align_fast`` has no reset and no gating.
     - ``+test=align`` (the align run pulses align with every reset slot).
   * - C5
     - The divider has no reset, so four-state simulation could keep the sequencer unknown until the first align.
     - medium
     - The divider's registers and ``align_fast`` start from an initial value in simulation only.
     - ``make four-state`` passes (35 control outputs defined).
   * - C6
     - The prediction for edge E+1 might miss an align sampled at E and announce a divided edge that the hold removes.
     - medium
     - The predictions are formed from the divider state and ``align_fast`` together, so the hold is in them.
     - ``+test=align``: the enables fire on the divided edges at every align phase (4 of 4 and 12 of 12 checks).
   * - C7
     - An align near a reset edge stretches divided pulses, which moves the port close and the flush end off the stated edges.
     - low
     - The interface states the edges for an align that is not near a reset edge.
     - Not covered: no run places align at every offset around a reset edge.
   * - C8
     - The falling-edge flops and the divider are outside the scan chains, so in capture the sequencer's enables are not controlled.
     - low
     - Accepted: the sequencer is covered by the functional bench, not by scan capture.
     - Not covered: no capture simulation.
   * - C9
     - In shift mode the leaves run on scan_clk while the divider stays on clk_800, so align_fast to the divider and the divider to the falling-edge flops cross between the two.
     - medium
     - The shift SDC has no clk_800; those paths are untimed in shift mode and an align is needed after test.
     - Sign-off ``slack``, ``constrained`` and ``design`` in shift mode. At release (run 025) ``constrained`` and ``design`` pass, and shift setup and hold are met at every corner.
   * - C10
     - Same edges as before and hold met without buffers cannot be shown by zero-delay RTL simulation.
     - medium
     - The align run is repeated on the final netlist by the sign-off bench's gate-level step.
     - Gate-level bench of the sign-off run. At release (run 025) ``gatesim`` passes all 24 items, the align run among them, on the synthesized and the final netlist.
