015 skid depth two
==================

Run 008 kept ``SKID_DEPTH`` at 4 after a latency run at depth 2 failed with
``first_beat_ns`` 612.5. This run looked for the cause, set the default to 2
and added ``make bench-depths``, which runs the bench at 4 and 8 as well.

The failure did not come back. We ran ``signoff run --only design,bench`` at
depth 2 on the RTL of 1880ed6 and on copies of b09de6f, 9179c3a, d78bb87 and
d814be2, each with the top's default changed. Every run passed, with
``first_beat_ns`` 42.5 on 1880ed6 and 35, 35, 40 and 42.5 on the four copies.
The lines quoted in run 008 name probes on wavelengths 1, 3 and 6, but the
latency run of b09de6f probes only wavelength 7 (24 probes). The rounds with other idle wavelengths came in with
9179c3a. Those lines therefore cannot have come from the bench of b09de6f, and
we could not tell which bench and RTL gave them.

The skid depth cannot change the latency run. Every framer holds ``tready``
high there, so each beat goes straight into the port register. Counters bound
to ``dtm_skid`` in a debug build of the bench saw no beat held and no stalled
port over the whole run at depth 2::

  SKID waterton_dtm_tb.dut.g_wl[0].u_egress.u_skid.u_watch held 0 stalled 0 pushes 12766
  ...
  SKID waterton_dtm_tb.dut.g_wl[7].u_egress.u_skid.u_watch held 0 stalled 0 pushes 11426

The latency run's output at seeds 1, 2, 3, 20, 40 and 60 was identical at
depths 2, 4 and 8. We found no cause in the RTL, so the RTL is unchanged apart
from the default.

Depth does matter where framers stall. We ran the workload, latency,
backpressure and random runs at seeds 1 to 60, and the other runs with
``+seed`` at 1 to 12, at each depth. Only the workload run failed on depth.
It lost one or two ready cycles (``line_rate_pct`` 99.90 or 99.91) on 11 of
60 seeds at depth 2, 2 of 60 at depth 4 and 1 of 60 at depth 8. At depth 2,
seed 5::

  13037.500 ns ERROR [R8 65-byte frames at line rate] lowest line rate with 65-byte frames 99.74%
  13037.500 ns ERROR [line rate at least 100%] lowest line rate 99.91% on wl 0

A trace of wavelength 0 shows the last cell of a 65-byte frame coming back
late. Its request left at 12844 ns, once the link of the first body cell was
back, and the cell arrived at 12884 ns, so the port ran dry for one ready
cycle::

  12844.375 ns  tvalid 1 tready 0 emit 1 beat 4 bcell_valid 1 req_push 1
  12869.375 ns  tvalid 1 tready 1 emit 0 beat 8 bcell_valid 0 req_push 1
  12879.375 ns  tvalid 1 tready 1 emit 0 beat 8 bcell_valid 0 req_push 0
  12884.375 ns  tvalid 0 tready 1 emit 1 beat 8 bcell_valid 1 req_push 0

The read arbiter shows why. Every waiting read was in bank 1, which gives
one read per clk_400 cycle and none while it is written, and heads go before
bodies. The body read of wavelength 0 was ready from 12850.6 ns and was
granted at 12868.1 ns, after the heads of wavelengths 1, 3 and 4 and the body
reads of 4 and 5::

  12850.625 write 1@b0 grant0 h1@b1 grant1 - | b0@b1 h1@b1 h3@b1 b4@b1 b5@b1
  12853.125 write 1@b1 grant0 - grant1 - |
  12855.625 write 1@b2 grant0 h3@b1 grant1 - | b0@b1 h3@b1 b4@b1 b5@b1
  12868.125 write 1@b3 grant0 h5@b2 grant1 b0@b1 | b0@b1 h5@b2

The skid buffer covers such a gap only with what it holds, and it fills only
while ``tready`` is low. Its ready is registered, so the engine stops for one
cycle each time it is full. In the workload run (seeds 1 and 5) the buffer
held ``SKID_DEPTH`` - 1 beats in about 78% of busy cycles and ``SKID_DEPTH``
in the rest, which is one beat most of the time at depth 2. In both losses we
traced (depth 2 at seed 5, depth 4 at seed 21) a body cell came back 30 to
40 ns after its request. The lost cycles come from the payload reads, and the
deeper buffers only hide them more often.

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - ``first_beat_ns``
     - ``line_rate_pct``
     - ``ingress_rate_pct``
     - ``bench_cycles``
     - bench
     - workload seeds 1 to 60 failing
   * - 2, before (copy of the top)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - 11
   * - 2, after (default)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - not rerun, same RTL
   * - 4, before (default)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - 2
   * - 4, after (``make bench-depths``)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - not rerun, same RTL
   * - 8, before (copy of the top)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - 1
   * - 8, after (``make bench-depths``)
     - 42.5
     - 100
     - 100
     - 12,360
     - 12 of 12 runs pass
     - not rerun, same RTL

Before and after, every run printed the same figures at each depth. The cycle
counts of five runs (backpressure, buffer, config, oversubscribe and random)
differ between depths, by at most 280 cycles.

``make bench-depths`` writes a copy of the top with the new default, a design
JSON and a sign-off configuration into ``build/bench_depths/N`` for each depth
in ``BENCH_DEPTHS`` (4 and 8), runs the design and bench checks on each, and
fails if any depth fails. It took 2 to 3 minutes on three cores. We saw
it fail once with ``INDEX_W`` of ``dtm_skid`` one bit short above depth 4.
Depth 4 passed, and depth 8 failed ten runs on the scoreboard::

  FAIL  bench        6 of 16 items passed, 73 s
          fail run/test=workload,seed=1: BENCH FAIL, after: 478.750 ns ERROR [scoreboard] wl 0 frame 2 byte 144: 3d, expected a5
  bench-depths: SKID_DEPTH 8 failed

A depth outside 2 to 8 (``BENCH_DEPTHS=9``) also fails, before any build.

At the new default, ``make lint`` and the coverage check passed, and the
mutants check caught 29 of 30 mutants and 18 of 20 in control logic.

Not checked: the cause of the failure recorded in run 008. The flow still
synthesizes at 4 (``VERILOG_TOP_PARAMS`` in ``flow/config.mk``), so there is
no cell count or timing at depth 2 beyond run 005's engine alone. Gate-level
simulation ran at no depth. The lost ready cycles at other seeds are not
fixed. The resets run at seed 7 fails the scoreboard at every depth (wl 0:
frame 141 leaves in state 5), which we did not look into. By reading the RTL,
an engine at depth 7 or 8 can hold five cells read but not sent (the head and
first body cell in its beats, two body cells in ``bcell_fifo`` and the next
frame's head), against the four that the interface states. No run has checked
that.
