Interface
=========

Waterton-DTM takes frames for up to 1,023 ONUs on one 256-bit stream and sends
each frame on one of eight 64-bit streams, one per wavelength. The frame goes to
a wavelength that its ONU can receive and that still has byte budget in the
current 125 us frame. Configuration packets share the ingress stream, and their
read responses leave on a 32-bit stream. This page gives what is seen at the
ports and in the registers, with the outcome wherever two requests can meet on
one address or resource.

Ports
-----

All streams follow AXI4-Stream: a beat moves on a rising edge of its clock at
which both ``tvalid`` and ``tready`` are high, and a valid beat stays unchanged
until it moves.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_800``
     - in
     - 1
     -
     - 800 MHz clock; the block makes clk_400 and clk_200 from it
   * - ``rst_800_n``, ``rst_400_n``, ``rst_200_n``
     - in
     - 1 each
     - none
     - resets of the three domains, active low, asynchronous
   * - ``align``
     - in
     - 1
     - clk_800
     - one-cycle pulse that sets the phase of the divided clocks
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every register and bypasses the dividers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan_clk
     - chain inputs and outputs
   * - ``in_tvalid``, ``in_tready``, ``in_tlast``
     - in, out, in
     - 1 each
     - clk_400
     - ingress handshake and end of packet
   * - ``in_tuser``
     - in
     - 22
     - clk_400
     - on the first beat: [9:0] ONU-ID, [20:10] length in bytes, [21] configuration packet
   * - ``in_tdata``
     - in
     - 256
     - clk_400
     - 32 bytes, byte i in bits [8i+7:8i]
   * - ``rsp_tvalid``, ``rsp_tready``, ``rsp_tlast``
     - out, in, out
     - 1 each
     - clk_200
     - response handshake and end of packet
   * - ``rsp_tdata``
     - out
     - 32
     - clk_200
     - response word
   * - ``frame_tick``
     - in
     - 1
     - clk_200
     - high for one clk_200 cycle at the start of each 125 us frame
   * - ``egN_tvalid``, ``egN_tready``, ``egN_tlast``
     - out, in, out
     - 1 each
     - clk_200
     - egress handshake of wavelength N (0 to 7)
   * - ``egN_tuser``
     - out
     - 11
     - clk_200
     - [9:0] ONU-ID, [10] frame aborted
   * - ``egN_tkeep``
     - out
     - 8
     - clk_200
     - byte k of the beat is valid
   * - ``egN_tdata``
     - out
     - 64
     - clk_200
     - 8 bytes, byte k in bits [8k+7:8k]

Parameter
---------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - accepted
     - meaning
   * - ``SKID_DEPTH``
     - 2
     - 2 to 8
     - beats that each egress port can hold behind its port register

The depth sets how many beats an engine can send ahead while its framer holds
``tready`` low.

Clocks and align
----------------

clk_400 and clk_200 are made inside the block by dividing ``clk_800`` by two
and four. Their rising edges always coincide with rising edges of ``clk_800``,
and every clk_200 rising edge is also a clk_400 rising edge. The divider is not
reset, so all three clocks run while the resets are asserted.

``align`` is sampled by one register on ``clk_800``. When it is high at a
rising edge E, both divided clocks rise on the fourth ``clk_800`` rising edge
after E (E+4) and on every fourth edge after that, and clk_400 rises alone on
E+6, E+10 and so on. Between E and E+4 the only divided rising edge that can
come is one of clk_400 on E+2. If the divider already has this phase, align changes
nothing. Otherwise the divider holds its state for one to three ``clk_800``
cycles, so a divided clock pulse is only ever stretched, never shortened. The
ports on clk_400 and clk_200 follow the divided clocks, so a neighbour block on
the same ``clk_800`` root that divides with the same align pulse sees the same
edges.

Ingress frames
--------------

A packet starts with the first beat after the previous ``in_tlast``. When
``in_tuser[21]`` is 0 on that beat, the packet is a frame for ONU
``in_tuser[9:0]`` of ``in_tuser[20:10]`` bytes. The frame takes
``ceil(length/32)`` beats. Bytes of the last beat beyond the length are ignored.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - length 64 to 1,518 and ``in_tlast`` on the beat that completes the length
     - normal frame
   * - ``in_tlast`` before the length is complete (early)
     - the frame is padded with zero bytes to its length and leaves with ``tuser[10]`` set; ABORT_COUNT counts it
   * - no ``in_tlast`` on the beat that completes the length (late)
     - beats after that one, up to and including ``in_tlast``, are dropped; the frame leaves with ``tuser[10]`` set; ABORT_COUNT counts it
   * - length below 64 or above 1,518
     - the whole packet is discarded and counted in LENGTH_ERROR_COUNT

ABORT_COUNT (0x1041) is where software sees these frames, because
``tuser[10]`` reaches only the framer. It counts a frame once, when the
ingress finds its error: at the early ``in_tlast``, or at the beat that
completes the length without one. The frame counts whether it is then sent,
held or dropped. A packet with a bad length counts only in LENGTH_ERROR_COUNT.
Like the other counters it is cleared only by ``rst_800_n``, so the resets of
the other two domains, which flush the datapath, leave it as it was.

A frame is admitted at its first beat only when the buffer holds free cells for
all of it (one cell is 32 bytes). Until then ``in_tready`` stays low, so
``in_tready`` falls only between packets, for a configuration command that
must wait (below), or during a reset. Inside a frame it stays high. Between
packets it also falls in these cases:

* A first beat waits two clk_400 cycles when fewer than 48 cells are free, or
  while a configuration write is not yet done, because the block reads the
  length and kind of the packet before it takes the beat.
* After a frame with an early ``in_tlast`` or a one-beat packet, the next
  packet waits until the cells of the previous one are written.
* After a configuration packet, the next packet waits until the packet's last
  command is in the four-deep command queue, which lasts as long as reads ahead
  of it wait for the response stream.
* A frame's first beat waits until every configuration write ahead of it in the
  stream is done, so that the frame is decided with the written values. Reads
  ahead of a frame do not hold it.
* After a reset, the first packet waits in the same way for the commands taken
  before the reset (see Resets).

The 60 ns bound of a frame that waited counts from the beat that the port
takes. While there is room the block accepts one beat on every clk_400 cycle.
Frames leave cut through: the scheduler decides on a frame at its first beat,
and a frame may start to leave before its last beat has arrived. A frame never
leaves faster than it arrived, because each cell is read only after it was
written.

Scheduling
----------

Every ONU has one channel-map entry of 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [2:0], [5:3], [8:6], [11:9]
     - wavelengths 0 to 3 of the ONU's set
   * - [13:12]
     - number of wavelengths in the set, minus one (a bonded ONU has two to four)
   * - [15:14]
     - state: 0 stable, 1 retune requested, 2 tuning, 3 treated as tuning
   * - [31:16]
     - timer, the frame number at which tuning ends

The block counts frame ticks in FRAME_COUNT (16 bits, wrapping). An ONU in
tuning whose timer has passed, meaning ``(timer - FRAME_COUNT)`` taken as a
signed 16-bit number is zero or negative, counts as stable, and its entry is
written back as stable. A background sweep reads every entry in idle decision
slots and does the same for ONUs without traffic, well within the 4 s that the
signed compare allows.

Each wavelength has a byte budget (18 bits), reloaded to BUDGET_RELOAD
(155,468, which is 9.95 Gb/s for 125 us) by each ``frame_tick``. For each frame,
in arrival order, the scheduler takes the ONU's entry and marks as eligible each
wavelength w of the set for which all of the following hold:

* the budget of w is at least the frame length,
* the queue of w is not almost full (60 of its 64 descriptors),
* CELLS_HELD[w] plus the frame's cells is at most WL_QUOTA[w].

CELLS_HELD[w] counts the cells of frames dispatched to w that have not yet been
read from the buffer. A cell counts as sent when the framer takes its last
beat. An engine holds cells that it has read but not yet sent: a head cell and
two body cells in its cell FIFOs, and the cells whose last beats wait in its
skid buffer and port register, at most two at ``SKID_DEPTH`` 2 to 4 and three
at 5 to 8. So a stalled wavelength can show up to five cells fewer than it has
not yet sent at ``SKID_DEPTH`` 2 to 4, and six at 5 to 8. A wavelength pointer of three bits, zero after a flush, remembers the
wavelength of the last dispatch. Among the eligible wavelengths the scheduler
takes the first one after the pointer in the order pointer+1, pointer+2, and so
on modulo 8, debits its budget by the frame length and moves the pointer to it.

.. list-table::
   :header-rows: 1

   * - situation at the decision
     - outcome
   * - ONU stable or retune requested, some wavelength eligible, no entry of the ONU in the hold ring
     - dispatched to the picked wavelength
   * - ONU tuning, no wavelength eligible, or an entry of the ONU already in the hold ring
     - placed in the hold ring
   * - the hold ring would be needed but holds 32 frames, or HOLD_CELLS plus the frame's cells exceeds HOLD_QUOTA
     - dropped, its cells freed, DROP_COUNT incremented
   * - single-wavelength ONU, stable, dispatched while CELLS_HELD[w], before the frame's own cells, exceeds BACKLOG_THRESHOLD
     - dispatched, and the entry written back as retune requested; RETUNE_COUNT incremented

When one decision ends a tuning whose timer has passed and also marks a
retune, the entry is written back as retune requested. Software reads the
retune mark and writes the new wavelength, state tuning and timer.

The hold ring is retried in idle decision slots, one entry at a time. The
order of retries among different ONUs is free, and each ONU's frames keep
their order. An entry is skipped while an older entry of the same ONU is in
the ring, and an entry whose retry finds no eligible wavelength keeps its
place. So the frames of one ONU leave in arrival order on one wavelength.
Frames of a bonded ONU may leave out of order across its wavelengths.

A frame with more cells than the WL_QUOTA of every wavelength of its set, or
longer than BUDGET_RELOAD, never becomes eligible. Once in the hold ring it
stays there, with its ONU's later frames behind it, until software raises the
limit.

The quotas protect the other wavelengths from a stalled framer or a tuning ONU.
The eight wavelength quotas and the hold quota together may not exceed 960
cells, which leaves 64 cells, more than one maximum frame, for arriving frames.

Egress frames
-------------

A frame of length L leaves on its wavelength as ``ceil(L/8)`` beats. Beat j
carries bytes 8j to 8j+7. ``tkeep`` is all ones except on the last beat, which
keeps ``L mod 8`` bytes (all eight when that is zero) from byte 0 up.
``tuser[9:0]`` is the ONU-ID on every beat. ``tuser[10]`` marks an aborted
frame on its last beat and is 0 on the other beats, because with cut-through an
abort by a late ``in_tlast`` is known only when the frame's last cell is
written. Frames on one wavelength leave in the order in which they
were dispatched, with no idle cycle between back-to-back frames while the
framer holds ``tready`` high.

The first beat of a frame whose ONU is stable, arriving on an idle wavelength
that has budget, leaves within 60 ns of the ingress beat that carried it,
whatever the other seven wavelengths are doing.

Configuration
-------------

A packet whose first beat has ``in_tuser[21]`` set is a configuration packet.
Its length field is ignored. Every beat up to ``in_tlast`` carries one command
in ``in_tdata[49:0]``, and the other bits are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - write data
   * - [47:32]
     - word address
   * - [49:48]
     - 1 write, 2 read, 0 and 3 ignored

Commands take effect in order. A write also waits until every frame ahead of it
in the stream has been decided, and a frame waits at the port for every write
ahead of it (see Ingress frames). A read waits only for the commands ahead of
it, so a read and a frame are not ordered. A write has no response. A read
returns a packet of two beats on the response stream: the first beat is
``{16'h0001, address}`` for a known address or ``{16'h00EE, address}`` for an
unknown one, and the second beat, with ``rsp_tlast``, is the data (zero for an
unknown address). Responses leave in the order of the reads, so two reads in
flight return in command order. The block carries out at most one command every
two clk_400 cycles. Command beats are taken at full rate until the four-deep
command queue and the ingress registers ahead of it are full, and from then on
``in_tready`` falls between command beats to hold that rate. The block accepts
commands faster than responses leave, so a stream of reads makes ``in_tready``
fall while the response stream is full.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - meaning
   * - 0x0000 + n
     - CHANNEL_MAP[n]
     - RW
     - not reset
     - entry of ONU n, n = 0 to 1,023
   * - 0x1000
     - FRAME_COUNT
     - RW
     - 0
     - frame ticks, 16 bits
   * - 0x1001
     - BUDGET_RELOAD
     - RW
     - 155,468
     - bytes per wavelength per frame, 18 bits
   * - 0x1002
     - BACKLOG_THRESHOLD
     - RW
     - 64
     - cells, 11 bits, for the retune mark
   * - 0x1003
     - HOLD_QUOTA
     - RW
     - 192
     - cells in the hold ring, 11 bits
   * - 0x1010 + w
     - WL_QUOTA[w]
     - RW
     - 96
     - cells held per wavelength, 11 bits
   * - 0x1020 + w
     - BUDGET[w]
     - RO
     - BUDGET_RELOAD
     - current budget of wavelength w
   * - 0x1030 + w
     - CELLS_HELD[w]
     - RO
     - 0
     - cells dispatched to w and not read out
   * - 0x1040
     - DROP_COUNT
     - RO
     - 0
     - frames dropped
   * - 0x1041
     - ABORT_COUNT
     - RO
     - 0
     - frames with early or late ``in_tlast``
   * - 0x1042
     - LENGTH_ERROR_COUNT
     - RO
     - 0
     - packets discarded for their length
   * - 0x1043
     - RETUNE_COUNT
     - RO
     - 0
     - retune marks
   * - 0x1044
     - CONFIG_ERROR_COUNT
     - RO
     - 0
     - writes ignored
   * - 0x1045
     - HOLD_ENTRIES
     - RO
     - 0
     - frames in the hold ring
   * - 0x1046
     - HOLD_CELLS
     - RO
     - 0
     - cells of the frames in the hold ring

Counters are 16 bits and wrap. A write to a read-only or unknown address is
ignored and counted in CONFIG_ERROR_COUNT. So is a write to WL_QUOTA or
HOLD_QUOTA with any bit above bit 10 set, or one that would make the eight
wavelength quotas and the hold quota add up to more than 960 cells.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write to an ONU's entry while a frame of that ONU is between its lookup and its write-back
     - the frame is decided with the entry it read; its write-back (retune mark or return to stable) is cancelled, so the written entry stays
   * - a frame and a configuration write, in either order in the stream
     - the frame is decided with the values that commands ahead of it wrote, never with those of commands behind it (registers and channel-map entries alike)
   * - a frame and a configuration read, in either order in the stream
     - the order is free: the read may return a value from before or after the frame's decision (a budget, CELLS_HELD, HOLD_ENTRIES, or the entry that the frame writes back)
   * - ``frame_tick`` in the same cycle as a debit
     - the frame is checked against the old budget and charged to the new frame: that wavelength's budget becomes BUDGET_RELOAD minus the length, the others BUDGET_RELOAD
   * - write to FRAME_COUNT and a ``frame_tick`` at once
     - the written value wins
   * - hold-ring retry and a new frame of the same ONU
     - the new frame joins the ring behind the ONU's entries; it never overtakes them
   * - two frames of one ONU back to back
     - decided in order; the second sees the first's debit and its place in the hold ring
   * - two configuration reads in flight
     - responses in command order
   * - two configuration writes to one address
     - the later write wins
   * - free-list push and pop in one bank in one cycle (inside the buffer)
     - the cell popped is the old head and the pushed cell becomes the new head; not visible at the ports
   * - cell write and cell reads in one 400 MHz cycle (inside the buffer)
     - the written bank is not read in that cycle, so the write never waits; a read of a cell in that bank waits one cycle
   * - read of a cell of the frame being written
     - waits until that cell is written

Resets
------

Each reset pin is asserted asynchronously and released through a synchronizer
in the block. A reset of any domain flushes the whole datapath: frames being
received are discarded, descriptors in queues and in the hold ring are
discarded, their cells are freed, and the budgets and registers keep their
values. Only the domain's own reset returns its registers to their reset
values: ``rst_800_n`` resets the configuration registers, counters, budgets and
FRAME_COUNT, and holds them at those values from the edge that starts the flush
until the flush ends. Until then the frames taken before the close are decided
with the values that the registers had, and their write-backs reach the
channel map as in normal operation. A ``frame_tick`` counts during a reset of
clk_400 or clk_200 alone, and is lost while ``rst_800_n`` holds the clk_800
registers in reset. The channel map is never reset, so software writes it after
power up.

Configuration commands that the port took before it closed are carried out in
their order, from the close on, through the flush and after it. A write takes
effect, except that a register may end at its reset value when ``rst_800_n`` is
part of the reset. A channel-map write always takes effect, and frames taken
after the reset see it. A read taken before the close gets no response. Only a
response packet that had already started on the port goes on, and it is closed
as the table below gives. So every response packet that starts after a reset
answers a read taken after it. A reset of all three domains together, as at
power up, discards the commands that still wait when all three pins are low.

Each reset pin must stay low for at least 20 ns, which every domain's
synchronizer then sees. Reset assertion is synchronized into each port's clock,
so a port may go on for a short while after a pin falls: every port closes
within 20 ns of the first falling pin (``in_tready`` low, no new frame or
response started, ``egN_tvalid`` and ``rsp_tvalid`` low under ``rst_200_n``), the datapath enters flush in all three domains
on the same clk_200 edge, stays in flush for at least 16 ``clk_800`` cycles, and
leaves it in all three domains on one clk_200 edge, between 31 and 36 ns after
the last reset pin rises. A pin that falls before the flush of an earlier reset
ends lengthens that flush when its synchronizer sees it in time, and otherwise
starts a reset of its own, so the ports may open for a few cycles in between.

.. list-table::
   :header-rows: 1

   * - port
     - during reset or flush
     - after it
   * - ingress
     - ``in_tready`` is low from a clk_400 edge before the datapath enters flush, so every beat that moved before was taken by running logic
     - if a packet was open, beats up to and including its ``in_tlast`` are discarded with ``in_tready`` high; ``in_tready`` rises when the datapath has left flush, but at a packet boundary not before the commands taken before the close have left the ingress and their writes are done
   * - egress, flush from another domain's reset
     - a beat already valid stays until the framer takes it; no new frame starts
     - an open frame is closed by one beat with ``tlast``, ``tuser = {1, 10'd0}``, ``tkeep = 8'h01`` and zero data, then traffic resumes
   * - egress, ``rst_200_n``
     - ``tvalid`` is low
     - the same closing beat, if a frame was open
   * - responses
     - as egress (a valid beat stays, or ``rsp_tvalid`` is low during ``rst_200_n``)
     - an open response packet is closed by one beat with ``rsp_tlast`` and zero data; pending responses and reads not yet answered are discarded

A stream port's open-packet state is cleared only when all three reset pins are
asserted together, for at least 20 ns with all three low at once. A shorter
overlap may or may not clear it. In every case the first beat offered after the
reset ends is accepted normally once ``in_tready`` is high, and an egress framer
sees either a closing beat or a normal first beat.

Scan
----

With ``scan_mode`` high all registers run on ``scan_clk`` and the dividers are
bypassed. With ``scan_en`` high the 16 chains shift from ``scan_in[i]`` to
``scan_out[i]``. Each chain holds registers of one functional clock domain only.
