Waterton-DTM plan
=================

Waterton-DTM is the downstream traffic manager of one TWDM port of the OLT
chip, which carries two of them. It takes frames from the packet processor on a
256-bit AXI4-Stream at 400 MHz, keeps them in a 32 KB cell buffer, and sends
each frame on one of eight 9.95 Gb/s wavelengths that its ONU can receive and
that still has budget in the current 125 us frame. The block is one flat level,
``waterton_dtm``, built in ASAP7 at 800 MHz with about 50,000 placed cells and
24 SRAM macros. What is seen at its ports and registers is specified in
``interface.rst``. This page gives the design behind it, the clocking and the
floorplan, and derives the main sizes and margins.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - cell
     - 32 bytes
     - one ingress beat of 256 bits
   * - buffer
     - 1,024 cells in four banks of 256
     - 32 KB in eight 256x128 macros, two per bank
   * - frame
     - 64 to 1,518 bytes, 2 to 48 cells
     - ``ceil(length / 32)``
   * - budget per wavelength and frame
     - 155,468 bytes, 18 bits
     - 9.95 Gb/s x 125 us / 8
   * - ingress peak
     - 102.4 Gb/s
     - 256 bits x 400 MHz
   * - egress raw, line
     - 8 x 12.8 Gb/s, 8 x 9.95 Gb/s
     - 64 bits x 200 MHz per port
   * - buffer accesses per 400 MHz cycle
     - one cell write and two cell reads, each in its own bank
     - see Throughput

Data flow
---------

A frame enters at the west edge. The ingress (clk_400) registers each beat,
reads the ONU-ID and length from ``in_tuser`` on the first beat, and diverts
configuration packets to the configuration registers. A frame is admitted at its
first beat only when the free lists hold all of its cells, and those cells are
reserved then, so ``in_tready`` falls only between frames. The first beat writes
the first cell and produces a descriptor (head cell, length, ONU-ID), so the
scheduler decides on a frame while the rest of it still arrives.

The payload buffer (clk_400) holds 1,024 cells in four banks. Every cycle it
takes one cell write and grants up to two cell reads in two other banks. The
cells of a frame are chained through the link macros (clk_800). Each link word
holds the next cell and, in the last cell, the frame's abort flag. The same
links chain the free list of each bank. Cells that were never used after a flush
are handed out by a counter per bank, so a flush needs no rebuild of the lists.

The scheduler (clk_800) looks the ONU up in the channel map, checks the budgets
of its wavelengths, picks one, debits it and writes the descriptor into that
wavelength's queue. Each egress engine (clk_200) pops its queue, fetches the
frame's cells, follows the links, and sends 64-bit beats to its TC framer
through a skid buffer. A cell is freed as soon as it is read. Frames that
cannot be sent or held are dropped, and the drain walks their cells and frees
them. Its four walkers share one link port, and a frame's settling time runs
from its arrival in the drain's queue, so two-cell frames dropped at the full
ingress rate, one every four clk_800 cycles, are freed as fast as they come
(each walker takes eight cycles for one).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``dtm_clocks``
     - clk_800
     - divide by 2 and 4, align, scan clock muxes, reset synchronizers, flush and close
   * - ``dtm_ingress``
     - clk_400
     - input register and skid, classify, divert configuration, admit and reserve, write cells, issue descriptors
   * - ``dtm_payload``
     - clk_400
     - eight 256x128 macros as four banks; one write and two reads per cycle; prefetch word register, read arbitration
   * - ``dtm_links``
     - clk_800
     - four 256x32 link macros, free lists, allocation, next-cell reads, frees
   * - ``dtm_drain``
     - clk_800
     - walks the cells of dropped frames and frees them
   * - ``dtm_sched``
     - clk_800
     - channel-map lookup, budgets, pick, debit, quotas, hold ring, retune marking, sweep, head-cell prefetch
   * - ``dtm_chmap``
     - clk_800
     - four 256x32 channel-map banks by ONU-ID (bank = ONU-ID[1:0])
   * - ``dtm_config``
     - clk_800
     - configuration commands, registers, counters, responses
   * - ``dtm_queue`` x8
     - write clk_800, read clk_200
     - one 64x64 two-clock macro each, Gray pointers, almost-full
   * - ``dtm_egress`` x8
     - clk_200
     - queue pop, cell fetch, 256-to-64 serializer, ``tkeep``, skid buffer of ``SKID_DEPTH`` entries
   * - ``dtm_rsp_port``, ``dtm_tick``
     - clk_200
     - response stream, frame tick capture

SRAMs, clock muxes and synchronizers sit behind wrappers (``dtm_sram_256x128``,
``dtm_sram_256x32``, ``dtm_regfile_64x64``, ``dtm_clock_mux``, ``dtm_sync``).
The block has no clock gates. Every register enable stays a multiplexer in front
of its flop, because behind the 259 gates that synthesis inferred the tree
builder left 300 to 400 ps of skew in each domain (run 010).

Crossings between rates
-----------------------

The three functional clocks come from one divider and are timed together, so no
crossing between them needs a synchronizer for metastability. Every path from
one domain to another starts and ends at a register and is timed by STA. We use
only these forms:

* ``dtm_xfifo``, a small flop FIFO whose storage and write pointer sit in the
  write domain and whose read pointer sits in the read domain. Each pointer is
  captured by one register on the other side, and a word crosses through the
  FIFO's read multiplexer once its pointer has crossed. The prefetch FIFO's
  word is loaded into a clk_400 register in the payload buffer before the read
  arbitration, because the path from its storage through the arbitration did
  not fit in the 1.25 ns of a clk_800 to clk_400 crossing.
* A running count in the source domain, captured by one register in the
  destination, which adds the difference. Cells freed, cells read per
  wavelength and the ingress error counters cross this way.
* A toggle captured by one register, for single events (frame tick, prefetch
  consumed).
* A level that changes slowly or only upward, captured by one register (the
  open frame's write progress, the head-cell busy flag, configuration values).
* The queue macros, with Gray pointers as in the reference documents
  ("Regarding asynchronous FIFO design, you must understand these 7 points",
  sections 2 to 5, and the FPGA FIFO overview, "The asynchronous FIFO"). The
  read pointer keeps their two synchronizer stages. The write pointer, whose
  delay every frame's first beat waits for, passes one register.

On a common edge the chip captures the value that a clk_800 register held
before that edge. In zero-delay simulation the divided clocks rise a delta
after the clk_800 edge, and a capture would take the new value. So every
clk_800 value that a divided clock captures (the FIFO and queue pointers and
the freed-cell count) is shown through a copy that changes only on clk_800
edges where that clock does not rise, enabled by the divider's falling-edge
predictions. The count of configuration writes done (below) crosses the same
way. The RTL bench and the gate-level runs then see each crossing one divided
cycle as the chip does, and ``make bench-order`` checks that the bench gives
the same trace with the divided clocks gated in the same evaluation as clk_800.

Scheduler
---------

One decision is made per clk_800 cycle. Its sources, in priority order, are a
new descriptor, a retry from the hold ring and a step of the channel-map sweep.
A configuration access to the channel map takes the macro in place of a lookup.
The pipeline is: source select, channel-map read, registered entry,
per-wavelength preparation (timer compare, set decode, hold-ring lookup, quota
room), decision, and queue write with the write-backs. The entry is registered
straight after the macro because the macro's 240 ps clock-to-output left no
room for the timer compare and set decode in the same cycle (run 007).

The decision is the critical loop, because the next decision needs the debit.
Budget check, pick and debit are one clk_800 cycle. Each wavelength keeps a flag,
registered with its budget, that the budget is at least 1,518 bytes, so the
common case needs no full compare. The exact compare runs in parallel and
decides only when the flag is clear. The quota check compares the cells held by
the wavelength plus the frame's cells against its quota. The pick is a rotating
priority over eight bits, and the debit is one 18-bit subtraction per
wavelength selected by the one-hot pick.

A frame whose ONU is tuning, or which finds no eligible wavelength, goes to the
hold ring of 32 entries. Entries have fixed places, and each entry knows whether
an older entry of its ONU is in the ring and which entry of its ONU follows it.
Idle decision slots retry entries in turn, skip entries with an older entry of
the same ONU and entries already in the pipeline, and leave an entry whose retry
fails in its place. A new frame of an ONU that has an entry in the ring joins
behind it, so one ONU's frames keep their order.

Quotas bound what a stalled framer or a tuning ONU can hold: 96 cells per
wavelength and 192 in the hold ring by default. The nine quotas may not add up
to more than 960 cells, which leaves 64 cells, more than one 48-cell frame, for
arrivals. Three stalled framers and a full ring then hold 480 cells, and the
other five wavelengths keep running.

The queue raises almost-full at 60 of 64 descriptors. Between the decision and
the write pointer there are at most four decisions in flight, so a queue never
fills, which an assertion checks.

Configuration commands
----------------------

``dtm_config`` takes one command at a time from the four-deep command queue and
spends four clk_800 cycles on it: pop, decode, quota check and execute. Frames
and commands share the ingress stream, and three pairs of running counts of
four bits keep their order. The two counts of a pair never differ by more than
nine, the commands that the ingress registers, the queue and ``dtm_config``
can hold.

* The ingress counts the writes that it passes to the command queue, and
  ``dtm_config`` the writes that it has done (a register written, or a
  channel-map access taken by the scheduler). The port takes a frame's first
  beat only while the two agree, so the frame is looked up after every write
  ahead of it, and its 60 ns start from the beat that the port took.
* The ingress counts the frames that it admits, and the scheduler the new
  frames that have read the channel map. A write waits in decode while the two
  differ. No frame behind a write that is not done is admitted, so these are
  the frames ahead of the write. A frame that reads the map in cycle t is
  counted in t+1, the write leaves decode in t+2 and executes in t+4, the cycle
  of that frame's decision, so a register write lands after the decision and a
  channel-map write meets the frame's write-back as any write does.
* A read waits only for the commands ahead of it. A read that waits for the
  response stream holds neither frames nor the scheduler.

A flush does not empty the command path. The ingress keeps the beats that it
took before the ports closed, skips the frames among them and passes the
commands on. When a packet was still open at the port, its youngest kept beat
is marked as its last and the rest of the packet is dropped at the port. The
ingress also counts the command beats that it takes, and ``dtm_config`` the
commands that it pops. From the request to close (``close_800``) until the
flush ends, every command not yet popped was taken before the close, so the
difference of the two counts is the number of commands to carry out without
answering a read. A read under way is dropped as well, because its response
could only leave after the reset. Writes go on through the flush, in which the
scheduler passes configuration accesses to the channel map, and it counts the
descriptors that the flush discards as read. Only the reset of all three
domains empties the command queue and clears the counts.

At most nine commands remain at the close, and eight writes behind a read that
the response stream holds take about 36 clk_800 cycles from ``close_800``. The
flush ends at least 39 cycles after ``close_800`` rises, so ``in_tready``
normally rises on the flush-end edge. A write can also wait for the frames
ahead of it or for a write-back slot before the flush, so at a packet boundary
the interface lets ``in_tready`` rise later, once the kept writes are done.

Egress engine
-------------

Each engine holds one head cell in ``hcell_fifo`` and up to two body cells in
``bcell_fifo``. The descriptor names the frame's head and second cell, so the
engine asks for the first body cell when it pops the descriptor, and each
later body cell once the link of the one before has come back. The descriptor
also carries a prefetched bit. With the bit set the engine waits for the head
cell that the scheduler prefetched. With it clear the engine asks for the head
itself, through a head request FIFO of its own, so a head never waits behind a
body request. The scheduler sends a prefetch only when the queue is empty as its
write side sees it, no prefetch is outstanding and the engine's head place is
free. The engine raises its busy flag in the cycle it pops a descriptor, so the
scheduler sees the flag before it sees the queue empty.

An engine pops the next descriptor as soon as the current frame's chain has
started. The next head then waits for the head place, which frees when the
current head's fourth beat leaves, and the next chain starts once the current
one has asked for its last cell and a body place is free. A body place that a
beat frees can be promised to a request in the same cycle.

Every head and body request carries the number of beats until its cell is due
at the port, up to 15. It counts the beats still to be sent ahead of the cell
and the beats already waiting in the skid buffer and port register. The payload
counts it down at two clk_400 cycles a beat from the cycle in which the request
reaches the front of its FIFO, and puts each request in one of four classes by
the cycles left: at most 6, at most 10, at most 16, and more. It grants the
scheduler's prefetched heads first and then the classes in that order, a body
cell ahead of a head within a class, and the engines take turns within each.

Beats leave through a skid buffer of ``SKID_DEPTH`` entries and the port
register. The buffer's ready is a register computed from its occupancy, so
``tready`` never reaches the engine combinationally. The specification
accepts 2 to 8 entries and the block is built with 2, the setting nearest the
planned 50,000 cells. One engine synthesized alone measured 2,191 cells at
depth 2 and 3,008 at depth 4 (run 005), so the eight engines are about 6,500
cells smaller than at 4. ``make bench-depths`` runs the bench at 4 and 8 as
well.

Latency
-------

The bound is 60 ns from the ingress beat to the first egress beat, on an idle
wavelength with budget. With the head cell prefetched at dispatch, the cell read
overlaps the queue pointer's synchronization.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
     - worst ns
   * - input register, classify, first cell written, descriptor pushed
     - 400
     - 2
     - 5.0
   * - descriptor FIFO into clk_800
     - 800
     - 2
     - 2.5
   * - channel-map read and registered entry
     - 800
     - 3
     - 3.75
   * - budget check, pick, debit
     - 800
     - 1
     - 1.25
   * - queue write and write pointer, prefetch pushed in parallel
     - 800
     - 2
     - 2.5
   * - pointer through one register, with the wait for a clk_200 edge
     - 200
     - 2
     - 10.0
   * - queue read (show-ahead)
     - 200
     - 1
     - 5.0
   * - descriptor matched to the held head cell
     - 200
     - 1
     - 5.0
   * - serializer, skid buffer and port register
     - 200
     - 2
     - 10.0
   * - total
     -
     -
     - 45.0

The prefetch needs about 17.5 ns from the decision (prefetch FIFO into clk_400,
word register, grant, macro read, read register, head FIFO into clk_200), while
the descriptor needs about 22.5 ns to reach the engine, so the cell is waiting
when the descriptor arrives. The bench reports the measured worst case as
``first_beat_ns`` (see ``verification.rst``).

Throughput
----------

Full rate on all eight ports needs one cell read per clk_400 cycle for full
cells. Short frames need more: a 65-byte frame is 3 cells in 9 beats, so eight
ports at 12.8 Gb/s need 4/3 reads per clk_400 cycle, and at 9.95 Gb/s 1.04.
One read port would fall short, so the buffer grants two reads per cycle in two
banks other than the written bank. A link macro does two accesses per clk_400
cycle (it runs at clk_800). A read bank uses both (next-cell read, then free-list
push), and the written bank uses one or two (link write of the written cell,
free-list refill). The drain uses a bank that is left free.

An engine's link round trip (body request, grant, macro read, link word back to
clk_200, next request) is four clk_200 cycles at the least, in the chip's
capture order, against 5.1 cycles to send a full cell at the line-rate pattern
(seven of nine cycles ready). Every cell after the second waits for it, so the
margin is about one cycle a cell, and arbitration must not take it. Reads also
come in bursts in one bank, and then only one can be granted each cycle, none
when the write takes that bank. In the workload run at seed 10, for example,
ten requests of the eight engines waited for one bank in the same 13 clk_400
cycles. The due count decides which of them waits. The cell that the port needs
first goes first, head or body cell, and an engine whose skid buffer holds
beats gives way to one whose buffer is empty. An order by fixed classes (body
cells due within six beats, then every head) made a head wait 12 cycles there,
and its frame started a cycle late. The skid buffer absorbs what is left. It
fills only while the framer holds ``tready`` low, and its registered ready
stops the engine for a cycle each time it is full.

With ``tready`` held high on all eight ports the margin is small. A 9-beat
frame needs two link round trips, and the next frame's head can be read only
after the current head has left its place, which after a frame of 8 or 9
beats leaves two or three clk_400 cycles for the head's grant. The engine
therefore ranks a head request three beats nearer its due beat than it is,
ahead of body reads that were asked for early, and frames of 8 and 9 beats
follow each other with no idle cycle, also while 1,518-byte frames keep the
payload busy (Waterton-DTM verification, Runs, workload). Within a class a
body cell still goes ahead of a head, because with the lead the head is
usually due after it. This matters when the engines run in step on 65-byte
frames, because their third cells then wait in one bank together with the
next frames' heads, and each third cell is due a beat before its engine's
next head.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion from ``clk_800``
     - domain
   * - clk_800
     - pin ``clk_800``
     - 1.25 ns
     - 30 / 8 ps
     - 350 ps
     - scheduler, channel map, links, drain, configuration, queue writes
   * - clk_400
     - divide by 2
     - 2.5 ns
     - 60 / 8 ps
     - 420 ps
     - ingress, payload buffer
   * - clk_200
     - divide by 4
     - 5.0 ns
     - 120 / 8 ps
     - 420 ps
     - queue reads, egress, responses, frame tick
   * - scan_clk
     - pin ``scan_clk``
     - 10 ns
     - 120 / 8 ps
     -
     - every register in shift mode

The divided clocks are generated clocks defined on the buffer cell after each
divider register. The divider, its two clock buffers and the three root muxes
stand in one fixed row of strong SLVT cells at the centroid of the registers,
so that every tree starts from the middle of its sinks. A BUFx16f at the
``clk_800`` pin drives the 100 um to that row, and one after each root mux
drives its trunk to the tree's first buffer. Each domain then gets one register
tree of SLVT BUFx12, with the tool's default clusters, built without
the tree builder's insertion-delay balancing, which would otherwise delay the
divider's branch to match the root mux.

The insertion targets follow from the stages on each path, at SS with the
placement estimate of the clock layers (figures from the trials of run 014 on
run 013's netlist):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_800``
     - ``clk_400``, ``clk_200``
   * - pin and pin buffer
     - 30 ps
     - 30 ps
   * - wire to the row
     - 30 ps
     - 30 ps
   * - divider register and its clock buffer
     -
     - 105 ps
   * - root mux and trunk buffer
     - 50 ps
     - 50 ps
   * - tree, first buffer to leaf
     - 165 ps (5 levels)
     - 225 to 255 ps (7 levels)
   * - total after the tree
     - 277 ps
     - 441 to 471 ps

A level of the tree costs about 29 ps in the estimate. The trims can only add
delay, so each tree must come out of the builder no later than its aim below;
with seven levels the divided trees reach 441 to 471 ps in the estimate, and
clusters of 40 or 50 sinks did not take off a level (439 to 469 ps and 429 to
464 ps in the trials). After the tree the flow trims each root by BUFx12 stages
next to its mux, one at a time until the domain mean is within half a stage of
its aim. The aim is the target plus what the placement estimate of the tree
runs ahead of the routed tree: run 019 read 406.3, 475.4 and 472.7 ps after its
root delays and 257.8, 335.5 and 321.9 ps on its routed database (``make
clock-skew`` at SS), so the aims are 350 + 148.5, 420 + 139.9 and 420 + 150.8
ps. Run 019 still matched the divided means to the later of the two and set
``clk_800`` 70 ps ahead of them, and every domain came out 85 to 98 ps early.
Trimmed so, run 021's routed means are 348.9, 421.8 and 430.3 ps; with
``clk_200`` 8.5 ps behind ``clk_400``, the ``clk_800`` to ``clk_200`` means
stand 81.4 ps apart, and 40 crossing pairs exceed 80 ps. Two things put them
apart: a stage moves a mean by 10 to 22 ps, so each root stopped up to 5.7 ps
off its aim, and the crossing leaves then moved the ``clk_800`` and
``clk_200`` means 6.8 and 6.7 ps later. So after the crossing leaves the stage
next to each mux, which drives only the stage after it, takes the size and
threshold voltage (BUFx4 to BUFx12, SLVT to RVT) that brings its mean nearest
to the aim, and the aims now count from the estimate at that point: 151.3,
144.3 and 152.0 ps ahead of run 021's routed means. On run 021's placement
(a trial of the tree stage alone) that put the three means -0.1, -0.1 and
+3.4 ps from their aims, where run 021's routed means stood -1.1, +1.8 and
+10.3 ps from their targets.
Those routed means were timed without wires: up to c81d964 ``make
clock-skew`` extracted the routing and never read the result into the
timer. With the wires read, run 028's routed means are 433.8, 519.1 and
530.3 ps, and its estimate after the fine trims ran 65.6, 44.9 and 47.9 ps
ahead of them, which are the offsets from bbd941a on. In a trial to
detailed routing (run 029) they put the means at 343.5, 431.8 and 428.9 ps.
The trims are the only balancing, so a tree that comes out deeper than its aim
shows at once as a domain that misses its target. ``make clock-skew`` fails a
domain whose mean is more than 40 ps off its target. The chip's tree is balanced to the stated insertion, so
that error shows as skew at every port register, and it gets half of the 80 ps
budget.

The tree builder reaches a far cluster of sinks through long wires and
repeaters below an ordinary level of the tree and does not balance it. In run
033 the clk_200 registers of the response port and the reset sequencer at the
west edge arrived 78 ps after their domain mean (116.6 ps of clk_200 skew
routed). After the root trims, each topmost tree buffer whose sinks arrive on
average more than 30 ps after their domain mean takes its input from the net
one, two or three levels higher, whichever brings the mean of its sinks
nearest to the domain mean without more than 80 ps of SS clock slew on that
net. On run 033's placement this moved three clk_200 branches, and ``make
clock-skew`` on the tree estimate read 74.9 ps of clk_200 skew and 4 crossing
pairs over 80 ps, against 125.7 ps and 262 on run 033's tree.

The SRAM clock pins are kept off the tree builder. After the tree each gets a
buffer of its own, beside the buffer of the register leaf of its domain whose
nearest sink is closest and on the same tree net, so that it arrives with that
leaf. An SRAM clock pin is 25 fF in the macros' Liberty, about fifty register
clock pins: hung on a leaf itself, as up to run 024, it made that leaf the
latest of its domain (run 024: 451.9 ps on the leaf of a queue macro's
``rclk`` against a clk_200 mean of 422.5 ps, and the two crossing pairs over
80 ps both on it). A register that the tree builder left more than 20 um
from its leaf buffer moves to the leaf of its clock whose buffer is nearest
(two such pins, 42.6 and 31.2 um away, had 145.5 ps of clock slew at TT in
run 024). Skew is held to 80 ps within
each domain and between launch and capture of every crossing. The domain means
differ by 70 ps (420 against 350), so the flops on each crossing get their own
leaf buffers after the tree. The clk_800 side is moved about 35 ps later and the
divided side about 35 ps earlier, which brings each pair within about 20 ps and
keeps every flop within 40 ps of its domain mean.
An earlier leaf buffer takes its input from the leaf's parent net, never from
a net higher up, since a tap there delays every sink below it: on run 034's
placement, taps up to two levels up made the latest clk_200 sinks 32 ps later,
and ``make clock-skew`` on the tree estimate read 113.0 ps of clk_200 skew and
167 crossing pairs over 80 ps, against 89.8 ps and 3 with the parent net
only.
The crossing leaves place their buffers on the tree estimate, and a flop
that ends up alone on its own leaf buffer arrives earlier than aimed once
routed: on run 035's routed tree such a clk_800 flop of the response FIFO
arrived 10.2 ps before the rest of its column, and its pair into the
response port read 82.1 ps. So each round of the post-route ECO starts by
timing the routed tree as ``make clock-skew`` does, and a flop of a pair over
75 ps moves to another leaf net of its clock whose buffer stands within 10
um, where that brings every pair of the flop within 75 ps and keeps it within
its domain's span (``flow/scripts/eco_clock.tcl``). A leaf buffer left with
no load is removed.

The divider has no functional reset. Only ``align`` changes its phase, so the
divided clocks run while any reset is asserted and keep the phase that the
cluster set.

The divider also tells the reset sequencer in ``dtm_clocks`` whether the coming
``clk_800`` edge is a clk_400 or clk_200 rising edge (``mid_rise_next``,
``slow_rise_next``). The sequencer's registers use this as an enable, so that
every level is steady on the edges where a divided domain captures it, in
zero-delay simulation as in silicon. These are paths from the divider's early
branch to the clk_800 leaves. In run 013 the divider's registers had about 75 ps
of insertion and the leaves 485 ps on average, and the paths missed hold by
306.3 ps at SS. The two predictions now cross into the leaves once, into two
flops on the falling edge of ``clk_fast`` (``mid_rise_fast``,
``slow_rise_fast``), and every enable in the sequencer is taken from them. Their
hold margin is half a cycle less the tree offset, 625 - 410 = 215 ps with the
figures of run 013, plus the divider's clock-to-output. Even at the latest
clk_800 leaf of that run (576 ps) 125 ps remain, so hold is met by the structure
and not by hold buffers. The enables then have half a cycle, 625 ps, for setup.
The flops sample each prediction half a cycle after the divider moves, so the
enables act on exactly the same edges as when they took the divider's outputs
directly. The flow's scan swap only puts in rising-edge scan flops (SDFH), so
these two flops stay out of the scan chains, as the divider's registers do.

A copy of the divider's state machine on the leaves, driven from the registered
align, would also meet hold by its structure. We did not take it because the
copy would have to follow the divider exactly through every align, and nothing
in the design would show it if the two drifted apart. The falling-edge flops
carry the divider's own prediction and add two flops.

The ``align`` port is registered on the leaves (``align_fast``) like every other
input timed on ``clk_800``. While it was registered in the divider, the port
skew check of run 013 read 409 ps on ``clk_800``. The divider takes
``align_fast`` straight into its hold logic, without a register of its own, so
the divided clocks still rise on the fourth edge after the one that samples the
port, as the interface states. This path runs from the leaves back to the early
branch, so the tree offset of about 410 ps is its hold margin and leaves about
840 ps of the cycle for the hold logic.

Each reset pin has its own two-flop synchronizer into clk_800. From there one
capture register per domain gives the domain's own reset, the request to close
its ports and the flush. The own reset of clk_800 (``own_800``) starts with the
flush and ends with it, so until the flush the scheduler decides the frames
taken before the close with the registers as they were, and no decision or
write-back acts on reset values. Any reset starts a flush of the whole
datapath, which lasts at least 16 ``clk_800`` cycles and ends in all three
domains on the same clk_200 edge, 31 to 36 ns after the last pin rises. Every
port closes on the first edge of its clock that sees the request, at least two
cycles before the flush begins and within 9 ns of the falling pin in the resets
run: ``in_tready`` falls, and valid outputs take no new beat. A beat already
valid on an output stays until it is taken, except during the port's own domain
reset, when AXI4-Stream allows ``tvalid`` to fall.

Counted in ``clk_800`` edges, the levels reach their domains on the edges
below. P is the edge before the first pin falls (``rst_200_n`` for
``own_200``), and R the edge before the last pin rises.

.. list-table::
   :header-rows: 1

   * - level
     - edge
   * - ``close_800`` rises
     - P+3
   * - ``close_400``, ``close_200`` and ``own_200`` rise
     - the first edge of the domain from P+4 on
   * - every flush level rises, and ``own_800`` after ``rst_800_n``
     - S+12, where S is the first clk_200 edge from P+3 on
   * - every close and flush level and ``own_800`` fall
     - C+4, where C is the first clk_200 edge from R+22 on

For example, when P is a common edge, ``close_400`` and ``own_200`` rise on
P+4 and the flush on P+16. When P is the edge after a common edge,
``close_400`` rises on P+5, ``own_200`` on P+7 and the flush on P+15.

Configuration registers keep their values unless their own domain is reset, and
the command path keeps its commands through every reset but the one of all
three domains (see Configuration commands). A stream port keeps an open-packet
bit through every reset but the one of all three domains, so after a reset the
ingress discards to the next ``in_tlast`` and an output closes its open packet
with one aborted beat. Registers use synchronous resets, because ASAP7 has no
scan flop with an asynchronous reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` selects
``scan_clk`` at the three root muxes and bypasses the dividers, and ``scan_en``
shifts. The 16 chains ``scan_in[15:0]`` to ``scan_out[15:0]`` each stay within
one clock domain, so no chain needs a lockup latch, and no chain ends on a
synchronizer's first stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - clock
   * - payload, two per bank
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - clk_400
   * - cell links
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - clk_800
   * - channel map
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - clk_800
   * - wavelength queues
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - write clk_800, read clk_200

All 24 have typical-only Liberty, so timing derates them by 10%, and every
figure that rests on them is an estimate. Their pins lie on one vertical edge on
M4, so they are placed unrotated or mirrored about the vertical axis, never
turned. The platform's model of ``fakeregfile_64x64`` has the wrong ports, so
the project keeps its own models of all three in ``macros/``.

Size and floorplan
------------------

Macro area is 8 x 1,404.5 + 8 x 351.1 + 8 x 234.1 = 15,917 um2. The plan
first estimated 50,000 placed cells and 7,500 um2 of standard cells. Synthesis
of the RTL of commit 8b75f8b (run 030, ``SKID_DEPTH`` 2, no clock gates)
gives 110,063 cells and 19,457 flops in 13,926 um2, and the table replaces
that estimate. The RTL of run 018 gave 104,034 cells and 18,266 flops in
13,138 um2. Flat
synthesis names only the registers, so each gate is counted with the unit
whose register or macro input cone reaches it first (``scripts/unit_size.py``
on ``1_synth.odb``, which wrote this table).

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells
     - area (um2)
   * - ``g_wl[*].u_egress``
     - 3,568
     - 30,458
     - 3,368
   * - ``g_wl[*].u_bcell_fifo``
     - 4,160
     - 18,080
     - 2,470
   * - ``u_sched``
     - 2,794
     - 15,508
     - 2,114
   * - ``u_payload``
     - 1,687
     - 12,204
     - 1,438
   * - ``g_wl[*].u_hcell_fifo``
     - 2,080
     - 7,268
     - 1,059
   * - ``u_ingress``
     - 1,603
     - 5,874
     - 878
   * - ``g_wl[*].u_req_fifo``
     - 512
     - 3,192
     - 414
   * - ``u_config``
     - 375
     - 2,913
     - 343
   * - ``u_links``
     - 384
     - 2,750
     - 328
   * - ``g_wl[*].u_queue``
     - 512
     - 2,351
     - 316
   * - ``u_batch_fifo``
     - 217
     - 1,987
     - 235
   * - ``u_drain``
     - 270
     - 1,172
     - 157
   * - ``g_wl[*].u_blink_fifo``
     - 240
     - 1,120
     - 150
   * - ``u_rsp_fifo``
     - 284
     - 1,075
     - 149
   * - ``outside every register cone``
     - 10
     - 792
     - 57
   * - ``u_cmd_fifo``
     - 215
     - 772
     - 115
   * - ``u_desc_fifo``
     - 179
     - 678
     - 96
   * - ``u_rsp_port``
     - 36
     - 585
     - 58
   * - ``u_prefetch_fifo``
     - 124
     - 453
     - 65
   * - ``g_wl[*].u_head_req_fifo``
     - 112
     - 377
     - 55
   * - ``u_alloc_fifo``
     - 55
     - 340
     - 41
   * - ``u_clocks``
     - 38
     - 111
     - 17
   * - ``u_tick``
     - 2
     - 3
     - 1
   * - total
     - 19,457
     - 110,063
     - 13,926

Flops are 18% of the cells and carry most of the rest with them, because
without clock gates every enable is a multiplexer in front of its flop. The
egress engines hold 3,568 flops with their skid buffers, the body and head
cell FIFOs of the eight wavelengths 6,240, the scheduler 2,794 (hold ring,
budgets and quotas) and the payload's read and write registers 1,687, among
them the read arbiter. The decision to build without clock gates (run 010)
stands for this release. Its cost, measured on the synthesized netlists
with ideal clocks and no wires (run 016, at ``SKID_DEPTH`` 4): 110,579 cells
against 78,340 with the 260 gates, and 66.1 mW against 57.8 mW for the
workload run at TT, of which 8.0 mW is in the clock network. The core is
sized from these figures (see below), which put the die at 282.6 by 218.4 um
(61,736 um2) in run 019; with the growth allowance below it is 287.3 by 221.9
um (63,759 um2) in run 025.

The payload row runs along the south edge, flush with the core. It holds four
facing pairs of 256x128 macros, one pair per bank, with the pins of both turned
toward a bank channel between them, where the bank's write and read registers
sit. The 256-bit buses reach the channels over the macros on M5 to M7. Ingress
and the configuration decoder take the west strip by their pins. The egress
engines and skid buffers take the east strip, the largest logic region. The
scheduler, channel map, link manager and their eight 256x32 macros sit in the
middle band north of the payload row. The eight queue macros stand as four
columns of two (56 um tall) east of the pairs, pins facing the egress engines,
with each queue's write register at its pins. The divider and the three root
muxes stand at the registers' centroid (see the clock trees below).

The channel at a macro's pins is sized from the pins. Every pin leaves the
macro's edge on M4 and turns onto an M5 track of its own in the channel, so the
pins at one height need their count times the M5 pitch (0.048 um). A queue
macro has 208 connected pins on one edge, which takes 10.0 um. Its channel also
holds the write register and the logic at the read pins, and the 14 um channels
of run 013 left 66 DRC markers and most of the router's markers on M4 and V4 to
V6 there, so a queue channel is twice the figure, 20.0 um. The link and
channel-map pairs face their 75 pins each into one channel, 7.2 um of M5, which
a soft blockage keeps free of other logic, so the 8 um channel stands.
``scripts/check_floorplan.py`` holds both widths on every placed and routed
database.

The core is sized from the synthesized netlist, with each flop counted as its
scan twin, the estimated tap cells and the macros, for 53% at 1.3 to 1. The
tree, placement repair and timing repair add standard cells inside the fixed
outline: 5.8% of their area in run 013, which had no timing repair, and 14%
in run 019 (16,478 um2 routed against 14,469 um2 in the netlist), whose core
was sized for 7% and came out at 54.66%. The sizing now allows 14%, and the
routed block must land within one point of 53%. The die is the core with a margin of eight rows and must stay within
64,000 um2.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 stripes
and M7 straps, whose pins feed the block. Macros join the grid from M4 to M5.
Clock nets route on M4 to M7, and the nets above the leaves keep one free track
on each side (double spacing). Their wires keep the layer's own width, because
the technology LEF allows only the widths of its width table there (0.024 um,
then 0.12 um on M4 and M5), and a double-width rule left the router with
Rect Only markers it could not clear (run 018).

Timing repair
-------------

Repair runs at three points, each on better parasitics, and times one corner
in a session. After the tree it works at SS, because a second corner made the
first timing three times slower and setup repair did not finish (run 014).
After global routing the stage repairs setup and hold at SS, and then a
session with the FF libraries alone (``flow/scripts/hold_fast.tcl``) repairs
slew and capacitance on the final global routes, and then hold at FF with a
10 ps margin, half the SS one, since FF delays are about half. The stage's
own slew repair comes before its last incremental routes, which detoured long
nets around the queue macro columns: run 021's final global routes had 25
pins over the slew limit at FF, and its routed block up to 487 ps at SS on
the same nets. Their wire dominates, so FF shows them nearly as SS does. Run 018's global-route database, repaired to +20.0 ps of hold at SS,
had -44.9 ps at FF with 1,419 endpoints missing, on scan links,
synchronizer stages and SRAM inputs. With both corners in one session the divided clocks take their SS
latency up to the divider at FF as well, and hold repair after global routing
then found 14,811 endpoints under its margin, against 656 with SS alone
(run 019's first and third starts), so the corners stay apart. Hold is
repaired with ``scan_en`` free, so shift paths get their buffers in the same
pass. After detailed routing,
``flow/scripts/eco.tcl`` times the layout in func at SS and then at FF, and
in shift at FF and then at SS, each in a session of its own. Shift mode takes
``scan_clk`` through the root muxes without the divider, so its crossings
between the trees stand apart otherwise than in func: run 021's sign-off
found shift hold misses of -46.2 ps at the queues' Gray pointer
synchronizers, which no func session sees. A session reads the parasitics of
its database ahead of the constraints and again after them, as sign-off
does. The SDC counts the port delays from the register clock pin nearest the
mean clock arrival, and picks that pin on whatever parasitics are loaded:
read the other way round, run 031's routed block took a clock pin 20.6 ps
later than sign-off's for ``scan_en`` in shift at FF, and the ECO read
+15.6 ps of hold where sign-off read -5.0 ps. Each database is extracted in
a session of its own that writes no database
(``flow/scripts/eco_extract.tcl``), or by the routing session once it has
written its database, because extraction drops the router's patches from the
wires in memory. Where anything misses a session repairs (hold alone in
shift) with a 10 ps hold margin, gives the endpoints that ``repair_timing``
leaves one buffer at a time (``flow/scripts/hold_last.tcl``, used after
global routing too), legalizes the new and resized cells with every other
cell held in place, and removes the wires of every net whose pins changed or
moved. Once every session has run, ``flow/scripts/eco_route.tcl`` routes
those nets on the guides of the incremental global route, and every other
net keeps its wires, the ``scan_en`` tree's among them.

``repair_design`` judges a net by its own estimate of the wire, not by the
extracted one, so the SS session also reads the pins over the slew limit
less a 10% margin from the extracted parasitics and puts a buffer halfway
between each such net's driver and its loads. Run 024's ECO had left 14 pins
over the limit at SS on 6 nets of 30 to 76 um that the router had led around
the queue macros (18 to 42 fF of wire), and a second ``repair_design`` on its
routed database put no buffer on them. No repair touches a clock net, so a
clock pin over the limit less the margin gets a buffer of its own, the
tree's ``BUFx12_ASAP7_75t_SL``, halfway between its driver and that pin,
which drives that pin alone; the net's other loads keep their wire and
arrival. Run 031 kept ``clkbuf_leaf_443_clk_slow/A`` at 342.9 ps at SS
(limit 320) to sign-off: the leaf stands 91 um west and 23 um north of its
BUFx12 driver, whose other eight loads are within 40 um of it, on a net with
47.7 fF of wire. The slew is the wire's, so a larger driver would not mend
it. Its sinks arrived at 588 ps against 472 to 531 ps behind its siblings,
and halving the long branch saves more wire delay than the buffer adds,
which moves the leaf towards them. In a trial of the ECO on run 031's routed
block the pin came to 34.3 ps and the leaf's sinks to 522 ps, with its
siblings at 462 to 487 ps, and the latest clk_200 register clock pin at SS
moved from 588 to 556 ps.

The repairs see the new nets without their wires, so the ECO works in
rounds (``ECO_ROUNDS``, two). Each round starts by timing the last routing
in all four sessions, and a round in which no session finds a miss of setup,
hold, slew or capacitance ends the ECO. Every mode has then been timed at
both corners on the routing that the stage hands on. After the last round
one more round only times, and a miss there fails the stage with an
``eco:`` line. Run 024's one round had repaired hold to +10 ps at FF, and
its routing left -4.2 ps on three SRAM write-data pins; run 031's second
round repaired shift at FF before a routing that moved the ``scan_en``
tree, and only sign-off timed the result. With every cell free, the
legalization after 14 buffers in a trial of a second round on run 024's
database moved enough neighbours to take the wires of 489 nets, and the FF
session after it, extracting those nets without wires, read hold 48 ps
worse than the routed block; with the unchanged cells held, the same repair
took the wires of 14 nets.

Runs 019 to 022 went otherwise, and their records show why. Their repair
sessions extracted and then wrote the database, so every wire had lost its
patches, and the detailed router took the routed nets for 1.7 to 2.7 million
violations in its first pass (run 021's trials). So runs 021 and 022 removed
every signal wire and routed the block again (65 minutes), and then the
routing itself moved hold by up to 18.8 ps and left slew misses on nets that
no repair had seen. Repaired on a database that no session had extracted,
the same block's 1,024 changed nets routed to zero violations with the other
nets' wires kept (a trial on run 021's database, in ``runs/022-eco-both-modes.rst``).
The router can stop with DRT-1231 on a pin without an access point on a net
that the repair did not change, 10 to 60 minutes into a start (runs 021,
024, 026 and 031), at SE, SI and D pins of scan flops. The stop's message
reaches the log alone, so ``flow/flow.mk`` reads the pin there and starts
again with that net's wires removed too. In runs 024 and 026 such a new
start stopped on yet another untouched net in 5 of 7 starts, so only the
last of ``ECO_ROUTE_STARTS`` (four) removes every signal wire, which took
82 minutes in run 031. With nothing to repair the stage passes the database
on unchanged.

Power and IR drop
-----------------

Static drop is held to 3% of the supply on each rail. The macros count 3 mW per
256x128, 1.5 mW per 256x32 and 1 mW per 64x64, 44 mW in all, on top of the
logic's power from the workload run. The block is the lowest level of the chip,
so the chip's grid above the M7 straps takes its own share of the chip budget,
and the block's 3% is measured from its M7 pins.
