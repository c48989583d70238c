Verification
============

The top-level testbench checks Waterton-DTM at its ports against the interface
(``interface.rst``). It was written from that page and the plan, without the
RTL units, and it never looks inside the design. A Python reference model
predicts the outcome of short directed cases, and the bench compares those runs
exactly. Random and sustained runs are checked by a scoreboard that knows every
frame it sent. Each run is selected by ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL`` after a summary line for every named check.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``tb/waterton_dtm_tb.sv``
     - top: ``clk_800`` from ``+period_ns``, ``scan_clk`` at 100 MHz with
       ``scan_mode`` low, the design as ``dut``, the bench units and a watchdog
       of 150 us of simulated time
   * - ``tb/dtm_tb_pkg.sv``
     - shared state: clock phase, frame table, bench accounts, checks and the
       frame data pattern
   * - ``tb/dtm_tb_ingress.sv``
     - ingress driver for frames and configuration packets, ``in_tready`` rules,
       ingress rate
   * - ``tb/dtm_tb_egress.sv``
     - one framer per wavelength: ``tready`` patterns, stream rules, frame
       checks, line rate and first-beat latency
   * - ``tb/dtm_tb_response.sv``
     - response port: ``rsp_tready`` patterns, responses against the reads in
       command order
   * - ``tb/dtm_tb_phase.sv``
     - edge watcher: on which ``clk_800`` edges the divided-clock outputs change
   * - ``tb/dtm_tb_tests.sv``
     - resets, align, frame tick, configuration helpers, traffic generator,
       directed-case player and the runs
   * - ``model/dtm_model.py``
     - reference model of frames and registers
   * - ``model/dtm_cases.py``
     - directed cases; runs them through the model and writes
       ``tests/cases/*.hex``
   * - ``model/test_dtm_model.py``
     - hand-worked cases of the model (pytest)

The divided clocks are not ports, so the bench keeps its own account of their
edges. It pulses ``align`` at the start of every run and takes, from the
interface, that both divided clocks rise at the fourth ``clk_800`` rising edge
after the edge E that samples it, then every second and fourth edge. Between E
and that edge only a clk_400 edge of the old phase at E+1 or E+2 may still come,
because any other edge would shorten a pulse. Every output is sampled at the
falling edge of ``clk_800`` just before a divided rising edge, and every input
of that domain changes at the falling edge just after one, so the bench never
races the design.

The resets are driven a quarter period after a rising edge. The bench times
the port rules from the pins: every port is closed from 20 ns after the first
pin falls until the flush ends. The flush must end on a clk_200 edge between 31
and 36 ns after the last pin rises, and with the pins off the clock edges
exactly one clk_200 edge lies in that window, so the bench knows the edge.

Every frame carries its serial number in bytes 0 to 3 and a hash of serial and
byte index in the rest, so the egress side identifies a frame from its first
beat and checks every byte. Bytes of the last ingress beat beyond the length,
``in_tuser`` on later beats and ``in_tdata[255:50]`` of commands carry random
values, which the block must ignore.

What every run checks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - rule
   * - ``scoreboard``
     - every frame that leaves was sent and has not left or been flushed
       before; ONU in ``tuser[9:0]`` on every beat; ``ceil(L/8)`` beats, ``tlast``
       on the last only; ``tkeep`` all ones except ``L mod 8`` bytes on the last;
       every kept byte equal to the sent one, zero after an early ``in_tlast``;
       a frame that meets a reset may end with the closing beat
   * - ``wavelength in the ONU's set``
     - the wavelength is in the set written for the ONU
   * - ``per-ONU order on a wavelength``
     - the frames of one ONU leave each wavelength in the order sent
   * - ``tuser[10] on the last beat of aborted frames``
     - 0 on every beat but the last; on the last beat set exactly for a frame
       with early or late ``in_tlast`` (a frame that meets a reset may carry it
       there too)
   * - ``AXI4-Stream valid held until ready``
     - on every egress port and the response port, a beat offered without
       ready is offered again unchanged, also across a flush from another
       domain's reset
   * - ``in_tready falls only between packets``
     - ``in_tready`` stays high inside a frame outside a reset
   * - ``configuration responses``
     - two beats per read, header ``{16'h0001, address}`` or ``{16'h00EE,
       address}`` for an unknown one, ``rsp_tlast`` on the second, in command
       order
   * - ``align: outputs change on divided edges``, ``align: divided pulses never shortened``
     - ``in_tready`` changes only after a clk_400 edge and every clk_200 output
       only after a clk_200 edge of the bench's account, also when a reset pin
       moves; two changes are never closer than two or four ``clk_800`` cycles
   * - ``align: first divided edge after align``
     - with a reset timed so that the flush can end only through the first
       common edge after an align sampled on edge E, ``in_tready`` rises on
       E+8, which holds only if the first ``clk_200`` edge is E+4
   * - ``align: reset levels on divided edges``
     - ``in_tready`` falls (``close_400``), ``eg1_tvalid`` falls with a held
       beat (``own_200``) and ``in_tready`` rises at the flush end on exactly
       the edges of ``doc/plan.rst``, for every reset slot and an align shift
       of 0 to 3 edges
   * - ``R5 in_tready low in reset``
     - ``in_tready`` low at every clk_400 edge from 20 ns after the first reset
       pin falls up to and including the flush-end edge; a beat offered there
       does not move. Before those 20 ns the port may still take beats, and a
       frame whose first beat is not offered when the ports close is flushed.
   * - ``R5 no frame starts in reset``, ``R5 no response starts in reset``, ``R5 closing beat after the flush``
     - in the same window no first beat, response header or closing beat moves,
       except a beat that was already offered 20 ns after the fall of a reset
       without ``rst_200_n``
   * - ``R5 egress tvalid low in rst_200_n``, ``R5 rsp_tvalid low in rst_200_n``
     - in that window of a reset that includes ``rst_200_n``, ``egN_tvalid`` and
       ``rsp_tvalid`` are low; an offered beat may be taken back only then
   * - ``R5 flush ends 31 to 36 ns after reset``
     - ``in_tready`` is high at the first clk_400 edge after the flush-end edge
   * - conservation checks (``* conservation`` and the R1 to R5 ones)
     - at the end of a phase every frame sent has left exactly once, or is
       missing and counted in DROP_COUNT; where no drop is possible none may
       be missing

Runs
----

Runs are short (22 to 136 us of simulated time, against a watchdog of 150 us)
and together take about 10 s on one core. Each named check fails its run. The directed cases come from the
model. The bench resets all three domains before each case, and waits until
the block is quiet (nothing left to send, no framer offered a beat for 32
clk_200 cycles) before every step that is not marked as a burst.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - plusargs
     - what it does
     - review
     - checks
   * - ``+test=workload +seed=1``
     - 48 single-wavelength ONUs, all eight framers ready 7 of every 9
       cycles (9.95 of 12.8 Gb/s), 64- to 1,518-byte frames for 5 us, a
       frame tick every 2 us; then eight queues filled with 65-byte frames
       while the framers are stalled, released together and fed for 2.5 us;
       then 65-byte frames at the full ingress rate for 5 us with
       BUDGET_RELOAD 0x3FFFF, BACKLOG_THRESHOLD 1000 and each backlog under
       84 cells, where every ready cycle with a beat owed must carry one;
       last, with every framer holding ``tready`` high, frames of 64 to 72
       bytes for 10 us and then 30 us of such frames and 1,518-byte frames
       with equal chance, each backlog under 84 cells and 40 frames, from a
       random stream of its own
     - R8
     - ``line rate at least 100%``, ``ingress rate at least 100%``, ``R8 65-byte
       frames at line rate``, ``R8 no ready cycle lost at 65-byte frames``,
       ``no idle cycle between back-to-back frames``
   * - ``+test=latency +seed=2``
     - wavelengths 0 to 6 saturated with 1,000- to 1,518-byte frames, framers
       always ready; 24 single frames for the idle wavelength 7; then each of
       wavelengths 0 to 6 idle in turn with the other seven saturated, four
       single frames each, the second followed by a back-to-back pair, so that
       frames also arrive on an idle wavelength after a prefetched one; then
       each of the eight idle in turn while the other seven take 64-byte
       frames, whose head reads compete with the idle one's, eight 64-byte
       frames each; then on each wavelength in turn a 100-byte frame right
       behind a packet of 12 channel-map reads, the response stream always
       ready; last, six frames of 64 to 320 bytes for each wavelength of an
       otherwise idle block, each sent when the block is quiet, in both phases
       of clk_400 against clk_200
     - R7
     - ``R7 first beat within 60 ns``, ``R7 first beat within 60 ns behind
       configuration reads``, ``first beat within 45 ns on an idle block``
   * - ``+test=tuning``
     - model cases ``hold_order`` (the ONU 7 case below), ``tuning`` (tuning
       ONUs, state 3, software ending a retune, the timer across the wrap of
       FRAME_COUNT, a timer long passed, the sweep before the compare wraps),
       ``bonded``, ``retune``, ``drops`` (ring full, hold quota, wavelength
       quota at its boundary), ``held_prefetch`` (below) and ``reset_retune``
       (BACKLOG_THRESHOLD 90, about 80 cells held on wavelength 2, and
       ``rst_800_n`` falling in the ``clk_800`` cycle after the edge that
       takes a 64-byte frame's first beat)
     - R6, R2, R5
     - one check per case, ``R6 tuning timer across the wrap``, ``held head
       prefetched beside a cut-through read``, ``no retune mark from reset
       register values``
   * - ``+test=budget``
     - model case ``budget_tick``; a frame tick swept over 24 positions from 32
       ``clk_800`` cycles before a frame's first beat to 14 after it, with the
       old budget above and below the frame length; every BUDGET[w] read after
       a 64- and a 65-byte debit with BUDGET_RELOAD at 2^17, so that the budget
       left differs from the reload in all 18 bits; a budget spent to zero
       holds the next frame in the ring until the tick; the five sweep
       positions around the debit again with BUDGET_RELOAD (500) below the
       frame length (1,000); last, model case ``held_prefetch_first_body``
       (below), which failed on the RTL before the arbiter fix
     -
     - ``budget_tick``, ``tick in the cycle of a debit``, ``budgets between
       ticks``, ``budget below the frame at the tick``, ``held head prefetched
       before a first body read``
   * - ``+test=config``
     - model cases ``frames`` (lengths 64 to 1,518 and their boundaries, length
       errors, early and late ``in_tlast``, back-to-back frames) and ``config``
       (reset values, widths, read-only and unknown addresses, the quota sum,
       two writes and reads in one packet, ignored opcodes); a channel-map
       write 0 to 9 cycles behind a frame whose lookup writes back (retune mark,
       return to stable), both to the frame's own ONU and to another ONU, whose
       write must leave the write-back in place; FRAME_COUNT written near a
       tick; 64 reads with the response stream stalled, then 48 with it ready
       a quarter of the time; two packets of reads in flight; 128 entries
       written as tuning with a passed timer and read back while the sweep
       writes them back; a retried frame's retune mark among 24 channel-map
       writes, in two sets of eight rounds (below)
     - R4, R6
     - ``frames, R4 early and late tlast``, ``config``, ``configuration write
       meets a write-back``, ``configuration write beside a write-back``,
       ``FRAME_COUNT write meets a tick``, ``reads wait for
       the response stream``, ``two reads in flight``, ``map commands meet
       sweep write-backs``, ``configuration write beside a retried mark``,
       ``configuration write meets a retried mark``
   * - ``+test=resets +seed=3``
     - random traffic with random framers and 5% early or late ``in_tlast``;
       each reset alone with its fall swept over the four ``clk_800`` cycles of
       a clk_200 period (20 ns, 45 ns at the last slot), all three together at
       20 ns, four resets of random kind and length at random times, some with
       a response half taken; a read offered in the first cycle after each
       reset; a packet of 16 reads and a channel-map write with the response
       stream ready 3% of the time, and each pin alone low for 20 ns 200, 300
       and 400 ``clk_800`` cycles after its last beat; model case
       ``reset_commands`` (writes still in the ingress or the command queue
       when the flush begins); each reset alone and all three together in
       each slot with two frames offered from the flush on (below); then a
       clean epoch and the whole-buffer check
     - R5
     - ``R5 ...`` checks, ``R5 access right after reset``, ``R5 registers after
       reset``, ``R5 commands taken before a reset carried out``, ``R5 writes
       in flight at a reset carried out``, ``R5 frames right after reset back
       to back``
   * - ``+test=align +seed=4``
     - traffic; an align in the present phase under traffic; three aligns that
       move the divided clocks by 1, 2 and 3 ``clk_800`` cycles while
       wavelength 0 streams a frame; resets of all domains and of
       ``rst_800_n`` without align; four align-and-reset
       rounds with every reset slot and align shifts of 0 to 3, with 520
       one-beat packets of bad length before the first and 600 before the
       third
     -
     - ``align: ...`` checks, ``LENGTH_ERROR_COUNT past 512 and through
       aligned resets``
   * - ``+test=backpressure +seed=5``
     - ONU 300 tuning and framer 1 stalled under line-rate traffic on
       wavelengths 2 to 7; then framers 2, 5 and 7 stalled with reads during
       the traffic
     - R2
     - ``R2 free wavelengths keep line rate``, ``R2 ingress not blocked by held
       frames``, ``R2 held frames are dropped and counted``, ``three stalled
       framers, five at line rate``, ``configuration with three framers
       stalled``
   * - ``+test=oversubscribe +seed=6``
     - WL_QUOTA[0] at 400 cells, eight ONUs of wavelength 0 sending 64-byte
       frames at the full ingress rate for 3 us to a framer ready half the time,
       so the queue stays almost full and the ring retries in consecutive slots;
       then the hold ring filled with 32 frames of a tuning ONU, and 300 frames
       of 64 bytes and 100 each of 65, 96, 97 and 160 bytes of a second tuning
       ONU back to back, every one dropped, where no first beat may wait for
       ``in_tready``; then eight frames of 64 to 96 bytes of a stable ONU, each
       right behind 8 to 40 such drops, on its idle wavelength
     - R1, R7
     - ``R1 no frame lost at almost full``, ``R1 no cell leaks``, ``frames
       dropped at a full ring at the full ingress rate``, ``R7 first beat
       within 60 ns behind dropped frames``
   * - ``+test=buffer +seed=7``
     - pauses of ``in_tvalid`` inside frames on idle wavelengths (200 ns after
       6 beats, random pauses), early and late ``in_tlast``; twice, 6 frames
       of 64 to 200 bytes per wavelength queued behind stalled framers, once
       back to back and once with 3 to 40 idle ingress cycles before each, read
       500 ns later; then twice: quotas and ring filled with every framer
       stalled, all eight released at once while small frames keep the last
       free cells in use; then twice the ring filled to HOLD_QUOTA and two
       or three frames with ``in_tvalid`` pauses dropped while they are still
       being written, before the whole-buffer check; last, 20 frames of 64
       and 65 bytes queued per wavelength behind stalled framers, then every
       framer ready while more such frames come at the full ingress rate
     - R3, R4
     - ``R4 cut-through behind a paused writer``, ``R4 early and late tlast``,
       ``R4 short frames back to back``, ``R3 last free cells with eight
       readers``, ``R4 frames dropped while written``, ``R3 R4 whole buffer free
       afterwards``, ``no idle cycle between back-to-back frames``
   * - ``+test=random +seed=8``
     - every pair of wavelengths as a bonded set, one frame each after a frame
       that leaves the pointer at each of the eight wavelengths; then 16 single
       and 4 bonded ONUs, framers ready 40 to 100%, budgets of 2,500 bytes
       reloaded every 1 us, 5% early or late ``in_tlast``, pauses,
       configuration writes and reads in the traffic
     -
     - ``rotating pick over bonded sets``, ``random conservation``, ``random
       configuration``
   * - ``+test=overlap +seed=9``
     - four frames of one ONU queued behind a packet of reads that waits for
       the stalled response stream, so that the scheduler decides them in
       consecutive cycles, once with a retune mark and once with a passed
       timer; then each wavelength in turn takes 100-byte frames back to back
       for 3 us while the other seven take 64- to 160-byte frames, every
       framer ready; then wavelengths 1 to 6 take 65-byte frames with
       ``in_tvalid`` pauses while 100 single 64-byte frames come for
       wavelengths 0 and 7 (below); then 1,036 frames with early or late
       ``in_tlast`` in four batches, with a reset of one domain alone between
       batches (below); last, the case ``first_body_before_head`` and six
       rounds of two to five frames of ONU 700 queued behind stalled framer
       0, released at 70% ready, followed by a frame whose ``in_tvalid`` is
       low for 8 to 100 cycles after its first or second beat
     -
     - ``back-to-back decisions of one ONU``, ``four-cell frames back to
       back``, ``prefetched heads beside busy head reads``, ``ABORT_COUNT past
       1,024 and through resets``, ``cells read after they are written, first
       body read before its head``

The hold-ring order case is the one of the review: ONU 7 has only wavelength 1,
which has 600 bytes of budget left (BUDGET_RELOAD 2,118, one 1,518-byte frame
of ONU 3 sent). Its frame A of 1,518 bytes goes to the ring and its frame B of
64 bytes, which would fit, joins the ring behind A. Nothing of ONU 7 leaves,
HOLD_ENTRIES reads 2 and HOLD_CELLS 50, a frame of ONU 9 passes them, and after
the tick A leaves before B. The case is repeated with B offered in the cycle
after A.

In the retried-mark rounds ONU 81 has only wavelength 3, whose framer is
stalled behind a 640-byte frame, and BACKLOG_THRESHOLD is 0. With
BUDGET_RELOAD at 700 its 100-byte frame waits in the ring for the tick. The
tick comes in the middle of a packet of 24 channel-map writes, which starts one
clk_400 cycle later in each of eight rounds. When the writes go to another
ONU, every round must end with ONU 81 marked for retune and RETUNE_COUNT one
higher. When they rewrite ONU 81 itself, the entry must end as written and
RETUNE_COUNT may rise by at most one, and at least one round must leave it
unchanged, which shows that a write met the retry between its lookup and its
write-back.

The back-to-back decisions check that only the first of the four frames sets
the retune mark (RETUNE_COUNT one higher, entry marked) or returns a passed
timer to stable (entry stable with its timer, RETUNE_COUNT unchanged), and that
all four leave on the ONU's wavelength.

The two held-prefetch cases put a frame from the hold ring on an engine that
reads a frame behind its paused writer. Only a frame from the ring can reach a
wavelength after the frame being written, because every other frame was
decided before that frame's first beat. The scheduler prefetches its head as
soon as the engine has sent the head cell of the frame it reads, so this is
the one way in which the read arbiter sees a next head while the current
frame is still being written.

In each of the eleven rounds of ``held_prefetch`` a 64-byte frame of the
tuning ONU 600 waits in the ring, four other wavelengths read 640-byte frames,
and the 320-byte frame of ONU 601 is sent for wavelength 1 with ``in_tvalid``
low for 100 clk_400 cycles before its fifth beat. A frame tick 20 to 70 ns
after that frame's first beat (5 ns steps) releases ONU 600's frame to
wavelength 1. Both frames must leave whole, ONU 601's first. On the RTL
before the arbiter fix, the arbiter mutant below showed only when the prefetch
came after the frame's second body read and before its third body request.
Run alone, the rounds with delays of 35, 40 and 45 ns failed with that mutant
and the others passed.

``held_prefetch_first_body`` pauses the writer of a 1,518-byte frame after its
first beat for 400 cycles, and the tick comes 150 ns after that beat. The
engine has then sent the head cell, and its first body read waits for the
writer when the released head is prefetched.

ABORT_COUNT is added up in the configuration block from the two low bits of
the ingress count, so each of its higher bits has only its own adder behind
it. The overlap run ends with 64-byte frames for the eight wavelengths, early
``in_tlast`` on the first beat and late ``in_tlast`` one beat after the length
in turn, in batches of 300, 301, 430 and 5 frames. These take the register
past 512 and 1,024. Between the batches ``rst_400_n``, ``rst_200_n`` and
``rst_800_n`` are pulsed alone for 20 ns with the block quiet. ABORT_COUNT
must read the number of aborted frames after every batch, keep its value
through the first two resets and read 0 after the third.

After each reset of ``frames right after reset back to back`` a 256-byte
frame is offered while the datapath is still in flush, so the port takes its
first beat as it opens, and a 64-byte frame follows it. Nothing holds the
port between them, since no command was taken before the reset and the
buffer is empty, so the second frame's first beat must be taken on the
clk_400 cycle after the first frame's last beat (20 ns after its first).
The ingress takes the held cell, the head of the first frame, from the
allocation FIFO exactly when that frame reaches the write stage, so a cell
that shows one cycle late makes the first frame wait there, and the beat
that then waits in the skid buffer holds ``in_tready`` low for a cycle
before the second frame.

In the prefetch phase of the overlap run ONUs 951 to 956 get 65-byte frames
from the generator, with a 30% chance of an ``in_tvalid`` pause before each
later beat, and every framer is ready. Their engines keep a backlog, so they
fetch their own heads, and their short frames make many body reads critical.
The bench sends 100 frames of 64 bytes to wavelengths 0 and 7 in turn, each
when its wavelength is idle, so the scheduler prefetches their heads, and the
pauses move the ingress writes against the prefetches, which then meet a
write in their own bank in some cycles. The prefetched head then waits one
cycle, in which heads and critical body reads of the busy engines can take
both reads. The frames count as R7 probes, and every frame must leave.

The idle-block check holds the first beats of the latency run's last 48
frames to the 45 ns of the plan's latency table, which counts on the head
cell being prefetched at dispatch. An engine that fetches a head itself
starts the frame one cell read later, and every engine prefetches several
times in this phase, so a prefetch lost after the first frame shows here.

The align run reads LENGTH_ERROR_COUNT and ABORT_COUNT after every
align-and-reset round. Each round sets the align inside the flush, which
stretches the flush by the shift, so the rounds with shifts of 1 and 3 give
flushes of an odd number of ``clk_800`` cycles. A counter must keep its value
through the resets without ``rst_800_n`` and read 0 after those with it, and
LENGTH_ERROR_COUNT must read the number of bad packets sent, past 512 in both
batches.

The whole-buffer check stalls every framer, fills the eight quotas (two
1,518-byte frames each, 768 cells) and the hold ring (four frames of a tuning
ONU, 192 cells), and then sends a 1,518-byte and a 512-byte frame that the ring
must drop. No first beat may wait for ``in_tready``, which leaves room for at
most 16 lost cells. Cells that the stalled engines have already read (up to
three each) are free again, so a leak below about 40 cells can pass this check. CELLS_HELD and
HOLD_CELLS must also read zero afterwards.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - figure
     - definition
     - required
   * - ``line_rate_pct``
     - workload run, lowest wavelength: beats sent over ``clk_200`` cycles with
       the framer ready while a frame of that wavelength was in progress or
       waiting. A frame counts as waiting from 60 ns after its first ingress
       beat was accepted until its last beat leaves. The workload has only
       single-wavelength ONUs, so the bench knows every frame's wavelength.
       Both phases count, the 65-byte phase also on its own.
     - at least 100, else the run fails
   * - ``ingress_rate_pct``
     - workload run: beats accepted over ``clk_400`` cycles with ``in_tvalid``
       high on a frame while the buffer had room. Room is the bench's own
       account: cells of frames accepted and not yet left, against 1,024. The
       generator keeps each wavelength's own account within its quota and
       below 48 frames, so the quotas and the ring never hold a frame back.
     - at least 100, else the run fails
   * - ``first_beat_ns``
     - latency run: worst time from the ``clk_400`` edge that accepts a frame's
       first beat to the ``clk_200`` edge after which its first egress beat is
       valid, over the 52 single frames for an idle wavelength
     - at most 60, else the run fails
   * - ``lost_ready_cycles``
     - workload run: ready cycles on any wavelength with a frame in progress or
       waiting, as for ``line_rate_pct``, and no beat valid
     - 0 in the sustained 65-byte phase, else the run fails
   * - ``cycles``
     - ``clk_800`` cycles of the run
     -

Assumptions
-----------

Where the interface is silent the bench assumes the following.

* A frame accepted before the ports close never leaves unless its first beat
  is offered on its egress port by then, because the flush discards it. In a
  reset without ``rst_200_n`` that offered beat stays until the framer takes
  it, so the frame may still leave after the ports have closed.
* A reset of all three domains counts when all three pins are low at one
  time. The bench resets either one domain or all three at once.
* The sweep turns a passed tuning entry stable within 8 us of an idle block.
* The retune mark compares CELLS_HELD before the frame's own cells. The cases
  stay clear of that boundary.
* A write-back to stable changes only the state field of the entry.
* The model retries the hold ring oldest entry first. The cases are arranged so
  that the order of retries does not change the outcome.
* Commands with opcode 0 or 3 give no response and are not counted in
  CONFIG_ERROR_COUNT.
* FRAME_COUNT keeps 16 and BUDGET_RELOAD 18 bits of a write.
* A retune mark that a configuration write cancels is not counted in
  RETUNE_COUNT. Where the bench can't tell whether the write came before or
  after the write-back, it accepts both counts.
* When BUDGET_RELOAD is below the length of a frame that is charged in the
  cycle of a tick, the interface gives no budget. The bench only requires
  that it is not above BUDGET_RELOAD.

Model and cases
---------------

The model decides frames in arrival order with the rotating pointer and the
hold-ring rule of the Scheduling section. It has no cycle timing: a frame that
is not a burst arrives after every ready framer has taken its queue, and the
model refuses a burst frame whose outcome (wavelength, hold, drop or retune
mark) would change if the queues had drained. Its register reads give the
value and, for CELLS_HELD of a stalled wavelength, a tolerance of six cells,
the most that a stalled engine reads ahead of its port (the interface allows
five at ``SKID_DEPTH`` 2 to 4 and six at 5 to 8).

.. code-block:: sh

   python3 model/dtm_cases.py            # rewrites tests/cases/*.hex
   python3 -m pytest -q model            # hand-worked model cases

A case file holds one 64-bit word per step (opcode in bits [63:56]): frame,
write, read with the expected value, tick, wait for quiet, framer stall mask,
expected frame per wavelength, compare, command packet bounds, poll, an
``in_tvalid`` pause for the next frame (before which beat, for how many
clk_400 cycles), and a tick a given time after the first beat of the last
frame, without waiting for quiet. The bench plays it and compares the frames
that left each wavelength, in order, with the model's lists at every compare
step.

Each named check was seen to fail once: on the RTL (below), on a stand-in
whose outputs are all zero, or in a local copy of the bench with wrong
expectations (an expected frame changed in every case file, wrong register
values, inverted rules, tighter bounds) and with a missing case file. The reset
window rules failed with the closing time set to 2 ns, the phase checks with
align taken at E+2, and the abort and closing-beat rules with their
expectations inverted. ``held head prefetched beside a cut-through read``
failed with an expected frame changed. The scoreboard fails in
``held_prefetch`` with the arbiter mutant below in a local copy of the RTL
(the round with a 35 ns delay), and in ``held_prefetch_first_body`` on the RTL
before the arbiter fix. ``ABORT_COUNT past 1,024 and through resets`` failed on local copies
of the configuration block with bit 9 of ABORT_COUNT held at 0 (601 read as
89) and with the count cleared in every flush (0 after the reset of
``rst_400_n``). ``first beat within 45 ns on an idle block`` and ``LENGTH_ERROR_COUNT
past 512 and through aligned resets`` failed in the mutant run on mutants 25
and 7, and ``R5 frames right after reset back to back`` and ``prefetched
heads beside busy head reads`` on mutants 24 and 104 (see Mutants).

Status
------

All twelve runs pass on this commit at ``SKID_DEPTH`` 2, 4 and 8
(``signoff run signoff/waterton_dtm.toml --only design,bench``, 111 s with
the build on three cores, and ``make bench-depths``), and ``make
bench-order`` gives the same beats in both capture orders at all three
depths. The figures are met:
``line_rate_pct`` 100, ``ingress_rate_pct`` 100, ``lost_ready_cycles`` 0 and
``first_beat_ns`` 40. The worst first beat on an idle block is 37.5 ns,
against the 45 ns of the plan.

A cell of the frame being written is read only after the writer has written
it. Until a frame's head is read, its head cell names that frame alone, so the
arbiter holds any read of it while it is the open frame. Once the head is
granted, the cell may be reused for the next frame, and the arbiter goes by
whether the frame was the open one at its head's grant, noted by frame
number. An engine's first body read of a frame can be granted before or after
that frame's head, so heads and first body reads are counted apart, and a
frame's head has been granted when more heads than first body reads have
been granted up to it. Two cases test the order: ``held_prefetch_first_body``
(budget run), a prefetched head granted while a first body read waits, and
``first_body_before_head`` (overlap run), frames back to back whose first body
reads go ahead of their heads, each round ended by a frame whose writer
pauses after its first or second beat. On the RTL of eb7954b, which paired
the flags with frames in the order of grants, the case sent the 168-byte
frame's second cell before it was written::

   51678.750 ns ERROR [scoreboard] wl 0 frame 4278 byte 32: 26, expected 66
   [51991000] %Error: dtm_free_list.sv:113: Assertion failed in
   waterton_dtm_tb.dut.u_links.g_bank[2].u_free_list.list_size

The assertions ``two_heads_ahead`` and ``firsts_ahead`` bound an engine's
heads ahead of its first body reads to two, and its first body reads ahead of
its heads to two.

After a frame of 8 or 9 beats the next frame's head is asked for only once
the head before it has left its one-place FIFO, which leaves two or three
clk_400 cycles for its grant. The engine ranks a head three beats nearer its
due beat than it is, so that the arbiter serves it ahead of body reads asked
for early. Within a class the arbiter serves body cells ahead of heads,
because with the lead a head there is usually due after them. The
busy-payload phase of the workload run checks the lead. On the RTL of eb7954b
that phase failed (wavelength 1, 34,748.75 ns, after an 8-beat frame, the
next frame waiting 447.5 ns). With streams of the phase in a local build of
the bench (the stream's seed as a plusarg, not in the tree), 6 of the first
12 failed on that RTL, and on this commit none of streams 1 to 60 fails at
depth 2 and none of 1 to 24 at depths 4 and 8.

The five checks added with 35fe14b (workload, latency, resets, tuning and
buffer runs above) each failed on the RTL of 5eb2e1b, in the RTL's own order.

The drain walks dropped frames with four walkers, and a frame's settling
time runs from its arrival in the drain's queue. On the RTL of 6c44c73, with
two walkers that each waited seven ``clk_800`` cycles after taking a frame,
``frames dropped at a full ring at the full ingress rate`` (oversubscribe
run) failed: first beats waited 481, 97, 97, 74 and 43 clk_400 cycles for
``in_tready`` in the 300 frames of 64 bytes and the 100 each of 65, 96, 97
and 160 bytes. ``R7 first beat within 60 ns behind dropped frames`` failed
there on 7 of 8 frames (67.5 to 85.0 ns). The model has no cycle timing, so
neither check has a model case.

In the chip a clk_400 or clk_200 register that captures a clk_800 register on
a common edge takes the value from before the edge, while zero-delay
simulation, with the divided clocks made by the divider's flops, gives it the
new one. ``make bench-order`` runs the bench at ``SKID_DEPTH`` 2, 4 and 8 both
on the RTL and on a copy whose divided clocks are ``clk_800`` gated by the
divider's predictions, so that every clock rises in one evaluation, and
compares a digest of every egress and response beat with its ``clk_800``
cycle. On 35fe14b all 36 runs give the same digests. On 5eb2e1b at depth 2 all
12 differed, which is the target's failing case.

The bench runs at the default ``SKID_DEPTH`` of 2. ``make bench-depths``
builds copies of the top with 4 and 8 and runs the same twelve runs on each,
and it fails when any run at any depth fails. All pass at the three depths
with the same figures (run 015, and again on this commit, where the worst
first beat on an idle block is 37.5 ns at every depth). With the skid buffer's index one bit short at
depth 8 it failed ten runs there, while depth 4 passed. The runs have fixed
seeds. At seeds 1 to 60 of the workload run on the RTL of 986eb0e, with the
bench binaries of ``make bench`` and ``make bench-depths``, 9 seeds fail at
depth 2 and one each at depths 4 and 8, every one with a single lost ready
cycle. At depth 2 eight of them lose it in the mixed-frame phase (line rate
99.91% on one wavelength) and seed 10 in the sustained 65-byte phase; at
depth 4 seed 31 and at depth 8 seed 34 lose it in the sustained 65-byte
phase, each at the first beat of a frame (``R8 no ready cycle lost at
65-byte frames``). Those were misses of that RTL. On the RTL
of 5eb2e1b, run 015 had seen one or two lost cycles on 11, 2 and 1 of the 60
seeds.

We traced two of these seeds at depth 2 with a local copy of the bench that
prints the engine's and the payload arbiter's state each cycle (not in the
tree). Both losses wait on the arbiter, whose second read in a clk_400
cycle must be in another bank than the first:

* Seed 10, 65-byte phase, wavelength 5, frame 1162 (18,810 ns): the frame's
  queue word was popped at 18,739.4 ns, and its head request then waited in
  ``u_head_req_fifo`` for the current head to leave the one-place head cell
  FIFO (18,754.4 ns). From 18,761.9 ns the request was eligible in every
  clk_400 cycle but the ones whose write used its bank; the first read went
  to critical body reads and heads of other engines, and the second to
  other heads or to none (the bank rule), until 18,791.9 ns (12 cycles).
  The head cell arrived at 18,809.4 ns, three clk_200 cycles after the
  previous frame's last beat.
* Seed 6, mixed phase, wavelength 4, beat 40 of a 119-beat frame (1,610 ns):
  the body request for beats 36 to 39 waited four clk_400 cycles for a grant
  (1,584.4 to 1,594.4 ns, no second read granted in any of them), so that
  cell's link, which the next request needs, came back at 1,609.4 ns, and
  the next request went out in the cycle that its first beat was due.

Counted in the same build over clk_400 cycles (seed 10, 13.3 to 20.2 us,
the 65-byte phase): 2,760 cycles, 1,738 first and 743 second grants; in 971
cycles two or more engines had an eligible request, and in 228 of them no
second read was granted, since every other eligible request was in the
first one's bank. In the mixed phase (1.0 to 6.3 us) the share was 185 of
534 cycles at seed 10 and 280 of 611 at seed 6. Two local trials of the RTL
did not remove the losses at seeds 1 to 60: the engines' heads ahead of
critical body reads in the arbiter lost a cycle on 25, 16 and 8 seeds at
depths 2, 4 and 8 (in place of 9, 1 and 1), and a two-place head cell FIFO
on 8, 0 and 2 (the mixed-phase seeds at depth 2 unchanged). Neither is in
the tree.

The cause is the arbiter's order, not its number of reads. In both traces the
waiting request shared its bank with most other engines' requests in the same
few cycles (ten requests of the eight engines in bank 3 at seed 10, six in
bank 0 at seed 6), so one read a cycle was all that any order could grant
there. The fixed classes then decided who waited: in the 65-byte phase every
body request is critical, so every head waited behind all of them, and within
a class the rotation ignored how close each cell was to its beat. Bank-aware
pairing of the two grants cannot help, because the second read already goes to
any request outside the first one's bank, and when none is left every request
sits in that bank.

The arbiter now orders heads and body cells together by the cycles left until
each cell is due at the port, counting the beats already in the skid buffer
(Waterton-DTM plan, "Egress engine"), and an engine promises a body place in
the cycle in which a beat frees it. This adds 160 flops: two 5-bit counters
and two flags per engine in the arbiter, 2 bits more in each entry of the body
request FIFOs and 4 in the head request FIFOs. With it, on 824324c, no
workload seed from 1 to 60 lost a ready cycle at depths 2, 4 and 8, with the
binaries of ``make bench``, ``make bench-depths`` and the chip-order copies of
``make bench-order``, and none from 61 to 200 at depth 2. The buffer run, whose
back-to-back check lost a cycle after a frame of 8 or 9 beats at 11 of seeds 1
to 20 at depth 2 before, passed at all 20 at each depth.

On this commit no workload seed from 1 to 60 loses a ready cycle at depths 2,
4 and 8, also in the chip's order at depth 2, and none from 61 to 200 at
depth 2. The buffer and overlap runs pass at seeds 1 to 20 at every depth.
Seed 58 lost one at depth 2 on the RTL of 797c2b7, which served a head ahead
of the body cells of its class (wavelength 6, line rate 99.74% in the phase
of eight queues of 65-byte frames released together). ``make bench-seeds``
runs these sweeps, workload seeds 1 to 60 and buffer and overlap seeds 1 to
20 at depths 2, 4 and 8, on the binaries of ``make bench`` and ``make
bench-depths``, and fails when any run fails. It passes on this commit (300
runs) and fails on the RTL of 96b8aae at workload seed 58. The trials of
824324c, as failing workload seeds of 1 to 60 at depths 2, 4 and 8 (buffer
seeds of 1 to 20 at depth 2):

.. list-table::
   :header-rows: 1

   * - RTL
     - workload seeds
     - buffer seeds
   * - before
     - 9, 1, 1
     - 11
   * - allocation from a pseudo-random first bank
     - seed 1 fails (6 cycles)
     - fails seed 7
   * - allocation in a shuffled order, each bank once in four cells
     - 14 at depth 2
     - fails seed 7
   * - body place promised in the cycle that frees it
     - 0, 1, 0
     - 9, seed 7 among them
   * - order by due count alone
     - 0, 0, 0
     - 5
   * - both, as committed
     - 0, 0, 0
     - 0

The allocation trials were meant to stop engines from meeting in one bank at
every cell, since the ingress writes a frame's cells in bank order. Bursts
stayed as frequent: in 15 to 33% of the cycles with two or more requests
waiting (seeds 3, 6 and 10, both phases), all of them were in one bank, about
as often before as with the shuffled order. The pseudo-random first bank also
wrote runs of three and four cells to one bank.

Synthesized alone (yosys and ABC onto the ASAP7 RVT cells at SS, without
placement, with 350 ps of input and 300 ps of output delay), the arbiter has
2,409 cells against 2,011 before, and its longest path, which ends at the
second grant's cell, misses 2.5 ns by 881 ps against 1,178 ps before. The same
order written as nine chained priority loops, as first tried, missed by 3,279
ps, so the arbiter picks the level and the engine in parallel. The block's
synthesis and timing have not been run on this change.

The resets run failed at seeds 7, 13, 21 and 28 of 1 to 30, at every depth,
with one scoreboard error each, for example::

  7853.750 ns ERROR [scoreboard] wl 0: frame 141 leaves in state 5 (4 left before, 5 flushed, 6 bad length)

The fault was the bench's. In each case a reset without ``rst_200_n`` fell
while a stalled framer held a first beat that was already offered (frame 141
offered from 7830.0 ns, the pin fell at 7830.94 ns, the framer took it at
7855 ns). The interface keeps such a beat until the framer takes it, and ``R5
no frame starts in reset`` already accepted it, but the flush model voided the
frame, so the scoreboard failed it when it left. The flush model now lets a
frame voided by the current flush leave when its first beat was offered
before the ports closed. Seeds 1 to 30 then pass at depths 2, 4 and 8 with
the same figures. We have not seen the narrowed scoreboard check fail on a
faulty design: three local RTL faults around the close (the skid buffer not
held, ``close_200`` late, the queue flush removed) did not make a flushed
frame leave. The ingress, egress and response monitors draw from one random
generator on the same edge, so which seed shows a case depends on the
simulator's process order, and these seeds may not show it in another build.

An earlier version of the RTL also failed ``R5 flush ends 31 to 36 ns after
reset`` in every run, with ``in_tready`` rising one clk_200 period after the
flush-end edge (38.4 ns after the pins rose at the first release).

Coverage
--------

``signoff run signoff/waterton_dtm.toml --only coverage`` measures this bench,
all twelve runs together, on the RTL (98 s on three cores). One point is
excluded in ``signoff/waterton_dtm.toml``: the ``default`` arm of the
configuration state machine, because its three state bits only ever hold the
seven codes of the state type. The last column is this commit, with the
held-prefetch and ABORT_COUNT tests and the arbiter fix.

.. list-table::
   :header-rows: 1

   * - measure
     - eleven runs
     - twelve runs
     - this commit
   * - lines
     - 99.78% (1,332 of 1,335)
     - 100% (1,333 of 1,333)
     - 100% (1,364 of 1,364)
   * - branches
     - 98.55% (610 of 619)
     - 99.84% (617 of 618)
     - 99.84% (628 of 629)
   * - worst file, branches
     - ``dtm_sched.sv``, 4 of 60 points missed
     - ``dtm_links.sv``, 1 of 42 points missed
     - ``dtm_links.sv``, its one point missed (line 107)

The worst files are counted from the command's per-run data. The points
closed are the unknown addresses 0x1050, 0x1064 and 0x10F0 (model case
``config``), a response header that waits for a full response FIFO, a
channel-map command that waits for a write-back, the write-back forwarding
between decisions of one ONU in consecutive cycles, and a tick in the cycle of
a debit larger than BUDGET_RELOAD. The point still missed is the allocator
finding a bank with no cell ready. That needs every cell of a bank taken since
the last flush while a frame is written, which the quotas (960 cells) and the
read-ahead of the stalled engines keep out of reach of a short run.

Mutants
-------

``signoff run signoff/waterton_dtm.toml --only mutants`` passes its bars on
this commit. It needs every run to pass with no mutant on, so before the
arbiter fix it could only run with ``held_prefetch_first_body`` left out of
the budget run. The figures below come from seven runs: the mutant run of
caf5530 (5 min 12 s), the mutant run of caf5530 plus the new tests without
that case (4 min 49 s), the same again on the RTL before the fix (6 min 11 s),
the arbiter fix (5 min 33 s), d3ad477, d4cabd6 (8 min 26 s on three cores)
and the tests of 52fc38b on the RTL of 131b813, before the due-ordered
arbiter (8 min 39 s on three cores).

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - caf5530
     - plus the new tests
     - the same, again
     - arbiter fix
     - d3ad477
     - d4cabd6
     - 52fc38b's tests
   * - all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 28 of 30
     - 24 of 30
     - 26 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 18 of 20
     - 18 of 20
     - 19 of 20

The runs of d3ad477, d4cabd6 and 52fc38b's tests drew the same 52 mutants
(numbers 0 to 31 and 90 to 109, with two of the first list proved
equivalent), which differ from the lists of the earlier runs. The checks
added in d4cabd6 catch mutants 7 and 25, those of 57767ae and 016c222
catch mutants 104 and 24, and every other verdict is the same in the three
runs. The mutant
numbers below are those of this draw. A survivor is a miss of the
bench until a test catches it or it is shown to change no port. The first
four rows were killed before caf5530.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - status
   * - ``dtm_sched.sv``: ``s1_onu == s4_onu`` stuck at 1 in the write-back cancel
     - killed by ``configuration write beside a retried mark`` (config run).
       A new frame can't be in S4 while a configuration write is in S1,
       because a waiting command holds new descriptors back, so the rounds
       use a retried frame, whose retry does not wait for commands.
   * - ``dtm_sched.sv``: ``~cancel`` stuck at 1 in the retune mark
     - killed by ``configuration write meets a retried mark`` (config run),
       where a cancelled mark raises RETUNE_COUNT in every round
   * - ``dtm_egress.sv``: ``tag_count`` bit 1 stuck at 0 in the decrement on
       engine 2
     - killed by ``four-cell frames back to back`` (overlap run), where
       engine 2 hangs. The count goes wrong only when a second chain starts
       while two body requests were in flight just before, which needs
       frames of four cells back to back under load.
   * - ``dtm_egress.sv``: ``prefetch_done`` stuck at 1 on engine 2
       (mutant 25)
     - killed by ``first beat within 45 ns on an idle block`` (latency run).
       The scheduler then prefetches only the first head for engine 2, and
       the engine fetches every later head itself. On an idle block three
       of its six first beats, those in one phase of clk_400 against
       clk_200, came 47.5 ns after entry, against 37.5 ns at worst on the
       RTL. ``R7 first beat within 60 ns`` did not catch it at d3ad477.
   * - ``dtm_config.sv``: bit 9 of LENGTH_ERROR_COUNT inverted where the
       count holds through a flush (mutant 7)
     - killed by ``LENGTH_ERROR_COUNT past 512 and through aligned resets``
       (align run), which read 8 where 520 were sent after a reset of
       ``rst_200_n`` with an align shift of 1, and 88 where 600 were sent
       after a shift of 3. The bit toggles on every ``clk_800`` edge of a
       flush. A flush lasts a multiple of four edges unless an align
       stretches it, so the reads after plain resets do not show it.
   * - ``dtm_read_arbiter.sv``: bit 2 of the engine of the second grant
       inverted where a prefetched head wins it (mutant 10)
     - survives. By our reading of the RTL that assignment is never reached.
       Only the engine named by the prefetch can take a head from it, and
       the first grant takes that head whenever the engine may take it,
       because prefetched heads are its highest class. So the second grant
       never grants a prefetched head. The mutant run left it a survivor
       rather than proved equivalent, and we have not proved this.
   * - ``dtm_read_arbiter.sv``: ``head_from_prefetch[second_wl]`` stuck at
       1 in the prefetch pop (mutant 104, control draw)
     - killed by ``prefetched heads beside busy head reads`` (overlap run),
       and the scoreboard fails in the same phase. The mutant pops the
       prefetch whenever the second read of a clk_400 cycle grants an
       engine's own head, so a prefetched head that waits a cycle for the
       bank of the ingress write is lost. The first grant always takes a
       prefetched head that it may take, so a prefetch waits beside the two
       grants only when the write blocks its bank. A monitor in a local
       build saw no such cycle with a second grant of an own head in the
       runs before this phase, and 4 in it at seed 9, where the ``in_tvalid``
       pauses in the frames of six busy wavelengths move the writes against
       the prefetches. In the mutant run wavelength 5 sent frame 2648 with
       wrong bytes from byte 32 on (scoreboard at 32.7 us), wavelength 0
       kept a frame for 2 us, and two frames never left.

       On afa8ce3 it survived (number 101). Heads rank three beats nearer
       their due beat, and there a head also went ahead of the body cells of
       its class, so an own head took the first grant, and a local monitor
       counted 120 cycles with a waiting prefetch in the overlap run and
       none with a second grant of an own head. On 907bb7c, where a body cell
       goes ahead of a head within a class, the overlap run catches it again
       (number 101).
   * - ``dtm_xfifo.sv``: bit 0 of the allocation FIFO's shown write pointer
       stuck at 0 (mutant 24, number 1 on this commit)
     - killed by ``R5 frames right after reset back to back`` (resets run).
       The clk_400 side sees the write pointer rounded down to an even
       value. After a flush the links push the first cell on a ``clk_800``
       edge where the pointer is shown, so it shows one clk_400 cycle late.
       A frame taken as the port opens then waits a cycle for its head cell
       at the write stage, and the beat that backs up in the skid buffer
       holds ``in_tready`` low for a cycle before the next frame. All 16
       checks of the run read 22.5 ns where 20 ns are required. On a local
       copy of the RTL with the mutant, ten runs gave the same beat digests
       as the RTL, and the resets and align runs gave other digests but
       passed before this check.
   * - ``dtm_read_arbiter.sv``: ``first_wl == w`` stuck at 1 for engine 1
       (mutant 98)
     - killed by ``held head prefetched beside a cut-through read`` (tuning
       run, model case ``held_prefetch``), and by no other run. The engine
       then takes any body grant on the first grant port for its own first
       body grant while its request FIFO shows a first body request, which
       an empty FIFO does with the stale word of an earlier frame. Before the
       fix ``head_open`` still held the current frame's flag at that point,
       so only a head prefetched from the hold ring in between could clear
       it. With the fix, ``head_open`` holds the flag of the next head from
       the real first body grant on, which is clear. In the round that fails,
       the frame of ONU 601 is prefetched into the idle engine while it is
       written, its first body read is granted with four cells written, and
       the stale word clears ``body_open`` 5 ns later. The rest of its body
       reads no longer wait for the paused writer, and wavelength 1 sends
       cells that are not yet written.
   * - ``dtm_read_arbiter.sv``: the test for a granted head inverted where
       the flag of the frame before the first body read is worked out for the
       cycle after a first body grant, engine 3 (mutant 27 of afa8ce3)
     - survived on afa8ce3, and the draw of 907bb7c does not hold it. By
       our reading no input shows it. The flag is worked out
       again from the counts in every cycle without a grant, so the mutant
       changes it for one cycle only, the one after the first body grant.
       Only a body read of that frame past its first could read the flag, and
       such a request needs the link of the first body cell, which comes back
       several cycles after its grant. We have not proved this.
   * - ``dtm_read_arbiter.sv``: ``flush`` stuck at 1 in the open-flag
       registers (mutant 31 of afa8ce3, number 30 on 907bb7c)
     - survives. The mutant keeps every count and flag at its flush value, so
       every read of the open frame waits behind its writer, also where the
       frame's head cell was reused by a newer open frame: only the pace
       changes. A test would need an old frame read while a new frame with
       its freed head cell is being written slowly, and the free lists give
       that cell back only after the other free cells of its bank. No run
       makes it.
   * - ``dtm_clocks.sv``: ``close_divided`` inverted (mutant 16)
     - survives, and no zero-delay simulation in functional mode can show
       it. The mutant inverts the register's output and also the value it
       keeps, so the register toggles on each ``clk_800`` edge where
       clk_400 rises instead of holding. The divided clocks rise only on
       such edges, and the edge before each of them is one where the
       register loads. In zero-delay simulation ``close_400`` and
       ``close_200`` take the register's value after the edge, which is
       the unmutated one. In silicon they take the value before it, which
       is inverted, so the ports on clk_400 and clk_200 would stay closed
       while the block runs.

       We ran ``dtm_clocks`` beside a local copy with the mutant and
       compared all their outputs every 50 ps, with three seeds of about
       2,200 resets (random pins, 20 to 45 ns) and 2,200 align pulses
       each, some within 6 ns after a pin falls and some up to 40 ns after
       the release. No output differed. With a 20 ps clock-to-output on
       that register in both copies, ``close_400`` and ``close_200``
       differed at every sample. They also differ with ``scan_mode`` high,
       where all leaves run on ``scan_clk``, but the interface gives no
       port behaviour for capture.
       The twelve runs on a local copy of the RTL with the mutant pass
       with the same cycle counts as without it. Only a simulation with
       delays could catch it. Its equivalence proof in the mutant run ends
       with an empty log.
   * - ``dtm_payload_bank.sv``: ``write_q`` stuck at 1 in bank 0 (mutant 17)
     - survives, and no legal input sequence shows it. Every read of bank 0
       then writes the bank's last written data over the cell it reads,
       after the macro has returned the old data. A port could show that
       only if the cell were read again before it is written again. A cell
       is read only on a grant, once for the frame that wrote it, and the
       grant frees it, so its next read is for a frame that has written it
       since. A flush frees every cell and discards the reads in flight. A
       second read without a write between would be a fault of its own,
       with one frame's data in another frame, which the scoreboard fails
       with or without the mutant. The held-prefetch cases break the timing
       of cell reuse in the two ways we found, a next head taken while a
       frame is read behind its writer, and a read ahead of the writer.
       Neither shows this mutant, and the second failed on the RTL before
       the arbiter fix.

       A monitor in a local copy of the bank counted reads of a cell whose
       last access was a read. The twelve runs made 66,216 reads in the
       four banks and none of them. With the mutant on in that copy the
       twelve runs pass with the same cycle counts. It changed the cell in
       15,608 of the 16,583 reads of bank 0, and every such cell was
       written again before its next read.
   * - ``dtm_drain.sv``: ``write_pointer == 2'(i)`` inverted in the age of
       the queue places (mutant 2 on 5122ae7)
     - survives. The place just written keeps the age of its earlier frame,
       mostly the full settling time, and every other place starts again at
       zero. So a new frame may be walked before the delayed progress is
       younger than its arrival, and queued frames settle from their start
       as before 5122ae7. The first matters only for a frame that reaches the
       drain within six ``clk_800`` cycles of its first beat. A probe in a
       local copy of the drain (not in the tree) measured the cycles from a
       head's first appearance as the open frame to its frame's arrival in
       the drain over the twelve runs: at least 6, so the walker's first
       read, one cycle after the start, sees the frame open in the delayed
       progress by a margin of one cycle. The second leaves each walker
       fifteen cycles for a two-cell frame, and four walkers then still keep
       up with drops at the full ingress rate: ``frames dropped at a full
       ring at the full ingress rate`` passes with the mutant. We have not
       found a test that shows it.
   * - ``dtm_drain.sv``: the turn of the drain's port never moves, stuck at
       walker 0 (mutant 90, control draw)
     - survives. The port then goes to the lowest-numbered walker that asks,
       in place of the next in turn. Each walker asks at most once in three
       cycles, so three walkers can keep the fourth waiting until one of
       them finishes its frame, but the port carries a read in every cycle
       that one is asked for, as without the mutant. Only the order in which
       cells return to the free lists changes. No run shows it, and we have
       not found a test that does.
   * - ``dtm_ingress.sv``: bit 9 of the ingress abort count held at 0
       (mutant 93, control draw)
     - survives, and no bench can catch it. The configuration block adds up
       ABORT_COUNT from the two low bits of the ingress count
       (``abort_step``), so bits 15 to 2 of that count reach no port. Their
       only reader is the simulation assertion ``abort_rate``, and synthesis
       removes them (run 013's synthesized netlist keeps ``abort_count[1:0]``
       alone). The ingress count of length errors is built the same way.
       ABORT_COUNT itself is tested at its port by ``ABORT_COUNT past 1,024
       and through resets`` (overlap run).

On the arbiter that orders reads by due count the mutant run meets both bars,
27 of 30 and 18 of 20 (8 min 38 s on three cores). The change moves the draw.
The second grant's engine bit (mutant 10 above) is no longer drawn, and the
other survivors are those of the table, mutant 104 under the number 102. A run
on an earlier form of the change drew bit 1 of engine 2's body due count stuck
at 1 where the count stops at zero (``body_left_now != 5'd0``), and it
survived. A request that waits past its due beat then counts on from 31 and
drops to the lowest class. No run keeps a request waiting that long, and we
have not written a test for it.

On afa8ce3 the mutant run caught 26 of 30 and 18 of 20 (942 s on two
cores), with survivors 16, 17, 27, 31 and 93 of the table and 101, the
prefetch pop above. On 907bb7c it catches 27 of 30 and 19 of 20 (680 s on
three cores), against bars of 26 and 14. The arbiter's lines moved, so the
draw differs: its survivors are 16, 17 and 93 of the table and 30, the
``flush`` mutant of the open-flag registers.

On 5122ae7, whose drain has four walkers, it catches 26 of 30 (three proved
equivalent) and 18 of 20 (395 s on six cores). The drain's lines moved the
draw again: the survivors are 16, 17 and 94 (93 above) of the table, 31
(the ``flush`` mutant of the open-flag registers) and two in the drain,
numbers 2 and 90 of the table.

The divided edges after ``align`` are checked by the align run (``+test=align
+seed=4``) with its four ``align:`` checks above. It passes on the RTL in
``make bench`` and on the synthesized and the final netlist in the sign-off
run's gate-level step, which runs every run without cell delays (run 025,
``gatesim`` 24 of 24 items). Being zero-delay, that step shows the edges but
not the hold of the falling-edge flops, which is timed by sign-off.

Checks on the netlist and layout
--------------------------------

The sign-off command judges the netlist and layout. What it does not measure
is covered by the project's own scripts, each of which was seen to fail on a
case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - command
     - what it holds
     - failing case
   * - ``make four-state``
     - Icarus run of the RTL from unknown flop contents through reset: no
       control output is unknown after reset
     - ``four_state_no_skid_reset.sed``
   * - ``make scan-shift``
     - the 16 chains traced in the final netlist from ``scan_in`` through the
       SI pins to ``scan_out``, then a pattern shifted through all of them in
       Icarus with ``scan_mode`` and ``scan_en`` high: each chain shows it after
       exactly its traced length, with its traced inversion, and never unknown
     - ``scan_shift_broken_link.sed``, ``scan_shift_stopped_clock.sed``
   * - ``make check-floorplan``, ``make check-final``
     - utilization (cells, taps and macros over the core), aspect, SLVT share,
       macro count, orientation and keep-outs, pin sides and order, pin and
       wire layers, and the scan chains (one domain each, none ending on a
       synchronizer's first stage)
     - ``floorplan_square_config.mk``, ``floorplan_all_slvt.py``
   * - ``make clock-skew``
     - clock arrival at SS from the ``clk_800`` pin for every register: mean
       insertion and skew per domain, and the difference for every crossing
       flop pair, against 80 ps
     - ``clock_skew_late_flop.tcl``, ``clock_skew_bare.spef``

The scan shift simulation is zero-delay apart from a 20 ps clock-to-output on
flops, so shift-mode hold is left to timing. On the final netlist of run 013
every chain passed (19,603 scan flops, 1,275 to 1,316 a chain, 164 s).
``make clock-skew`` failed on that run (``runs/013-first-full-pass.rst``).
