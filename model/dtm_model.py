"""Reference model of Waterton-DTM at the level of frames and registers."""

import copy
from dataclasses import dataclass, field

# register map
CHANNEL_MAP = 0x0000
FRAME_COUNT = 0x1000
BUDGET_RELOAD = 0x1001
BACKLOG_THRESHOLD = 0x1002
HOLD_QUOTA = 0x1003
WL_QUOTA = 0x1010
BUDGET = 0x1020
CELLS_HELD = 0x1030
DROP_COUNT = 0x1040
ABORT_COUNT = 0x1041
LENGTH_ERROR_COUNT = 0x1042
RETUNE_COUNT = 0x1043
CONFIG_ERROR_COUNT = 0x1044
HOLD_ENTRIES = 0x1045
HOLD_CELLS = 0x1046

# reset values and fixed sizes
RELOAD_DEFAULT = 155468
BACKLOG_DEFAULT = 64
HOLD_QUOTA_DEFAULT = 192
WL_QUOTA_DEFAULT = 96
QUOTA_TOTAL = 960
RING_ENTRIES = 32
QUEUE_ALMOST_FULL = 60
WAVELENGTHS = 8
ONUS = 1024

# A stalled egress engine holds cells it has read but not sent: a head and two
# body cells in its FIFOs, and up to three whose last beats wait in its skid
# buffer and port register at SKID_DEPTH 8. The bench cannot see the depth, so
# CELLS_HELD may read up to the deepest bound lower.
STALL_READ_AHEAD = 6

STABLE, RETUNE, TUNING = 0, 1, 2


class TimingDependent(Exception):
    """A burst of frames whose outcome depends on how fast the egress drains."""


def cells_of(length):
    return (length + 31) // 32


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def entry(wavelengths, state=STABLE, timer=0):
    """Channel-map word for a list of one to four wavelengths."""
    word = 0
    for i, wl in enumerate(wavelengths):
        word |= (wl & 7) << (3 * i)
    word |= (len(wavelengths) - 1) << 12
    word |= (state & 3) << 14
    word |= (timer & 0xFFFF) << 16
    return word


def wavelength_set(word):
    count = ((word >> 12) & 3) + 1
    return [(word >> (3 * i)) & 7 for i in range(count)]


def known_address(addr):
    return (addr < ONUS
            or FRAME_COUNT <= addr <= HOLD_QUOTA
            or WL_QUOTA <= addr < WL_QUOTA + 8
            or BUDGET <= addr < BUDGET + 8
            or CELLS_HELD <= addr < CELLS_HELD + 8
            or DROP_COUNT <= addr <= HOLD_CELLS)


@dataclass
class Frame:
    serial: int
    onu: int
    length: int
    aborted: bool = False

    @property
    def cells(self):
        return cells_of(self.length)


@dataclass
class Dtm:
    frame_count: int = 0
    reload: int = RELOAD_DEFAULT
    backlog: int = BACKLOG_DEFAULT
    hold_quota: int = HOLD_QUOTA_DEFAULT
    wl_quota: list = field(default_factory=lambda: [WL_QUOTA_DEFAULT] * WAVELENGTHS)
    budget: list = field(default_factory=lambda: [RELOAD_DEFAULT] * WAVELENGTHS)
    drop_count: int = 0
    abort_count: int = 0
    length_error_count: int = 0
    retune_count: int = 0
    config_error_count: int = 0
    channel_map: dict = field(default_factory=dict)
    pointer: int = 0
    ring: list = field(default_factory=list)
    queues: list = field(default_factory=lambda: [[] for _ in range(WAVELENGTHS)])
    stalled: set = field(default_factory=set)
    sent: list = field(default_factory=lambda: [[] for _ in range(WAVELENGTHS)])
    dropped: list = field(default_factory=list)
    aborted: set = field(default_factory=set)
    serial: int = 0

    # datapath state seen by the scheduler

    def cells_held(self, wl):
        return sum(f.cells for f in self.queues[wl])

    def hold_cells(self):
        return sum(f.cells for f in self.ring)

    # configuration

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr < ONUS:
            self.channel_map[addr] = data
        elif addr == FRAME_COUNT:
            self.frame_count = data & 0xFFFF
        elif addr == BUDGET_RELOAD:
            self.reload = data & 0x3FFFF
        elif addr == BACKLOG_THRESHOLD:
            self.backlog = data
        elif addr == HOLD_QUOTA:
            if sum(self.wl_quota) + data > QUOTA_TOTAL:
                self._config_error()
            else:
                self.hold_quota = data
        elif WL_QUOTA <= addr < WL_QUOTA + 8:
            wl = addr - WL_QUOTA
            if sum(self.wl_quota) - self.wl_quota[wl] + data + self.hold_quota > QUOTA_TOTAL:
                self._config_error()
            else:
                self.wl_quota[wl] = data
        else:
            self._config_error()
        self.retry_ring()

    def _config_error(self):
        self.config_error_count = (self.config_error_count + 1) & 0xFFFF

    def read(self, addr):
        """Returns (header, data) of the response to a read of addr."""
        if not known_address(addr):
            return (0x00EE << 16) | addr, 0
        return (0x0001 << 16) | addr, self.register(addr)

    def register(self, addr):
        if addr < ONUS:
            if addr not in self.channel_map:
                raise KeyError(f"channel-map entry {addr} read before it was written")
            return self.channel_map[addr]
        fixed = {
            FRAME_COUNT: self.frame_count,
            BUDGET_RELOAD: self.reload,
            BACKLOG_THRESHOLD: self.backlog,
            HOLD_QUOTA: self.hold_quota,
            DROP_COUNT: self.drop_count,
            ABORT_COUNT: self.abort_count,
            LENGTH_ERROR_COUNT: self.length_error_count,
            RETUNE_COUNT: self.retune_count,
            CONFIG_ERROR_COUNT: self.config_error_count,
            HOLD_ENTRIES: len(self.ring),
            HOLD_CELLS: self.hold_cells(),
        }
        if addr in fixed:
            return fixed[addr]
        if WL_QUOTA <= addr < WL_QUOTA + 8:
            return self.wl_quota[addr - WL_QUOTA]
        if BUDGET <= addr < BUDGET + 8:
            return self.budget[addr - BUDGET]
        return self.cells_held(addr - CELLS_HELD)

    def tolerance(self, addr):
        """How far below the model's value the block's value may read."""
        if CELLS_HELD <= addr < CELLS_HELD + 8 and addr - CELLS_HELD in self.stalled:
            return STALL_READ_AHEAD
        return 0

    # frame tick and framers

    def tick(self):
        self.budget = [self.reload] * WAVELENGTHS
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.retry_ring()

    def sweep(self):
        """The background sweep: every tuning entry whose timer has passed turns stable."""
        for onu in list(self.channel_map):
            self.lookup(onu)
        self.retry_ring()

    def stall(self, wavelengths):
        self.stalled = set(wavelengths)

    def reset(self, domains):
        """A reset of the given domains (800, 400, 200), after every command taken before it.

        The flush discards the frames in the queues and the ring and zeroes the
        wavelength pointer. Only rst_800_n returns the registers, counters and
        budgets to their reset values, and the channel map is never reset. A
        frame queued for a ready framer might leave before the flush, so we
        refuse that case.
        """
        for wl in range(WAVELENGTHS):
            if self.queues[wl] and wl not in self.stalled:
                raise TimingDependent(f"frames queued for ready wavelength {wl} at a reset")
        self.queues = [[] for _ in range(WAVELENGTHS)]
        self.ring = []
        self.pointer = 0
        if 800 in domains:
            self.frame_count = 0
            self.reload = RELOAD_DEFAULT
            self.backlog = BACKLOG_DEFAULT
            self.hold_quota = HOLD_QUOTA_DEFAULT
            self.wl_quota = [WL_QUOTA_DEFAULT] * WAVELENGTHS
            self.budget = [RELOAD_DEFAULT] * WAVELENGTHS
            self.drop_count = 0
            self.abort_count = 0
            self.length_error_count = 0
            self.retune_count = 0
            self.config_error_count = 0

    def settle(self):
        """Lets every framer that is ready take its queue, and retries the ring."""
        while True:
            moved = False
            for wl in range(WAVELENGTHS):
                if wl not in self.stalled and self.queues[wl]:
                    self.sent[wl].extend(f.serial for f in self.queues[wl])
                    self.queues[wl] = []
                    moved = True
            if not self.retry_ring() and not moved:
                return

    # ingress

    def frame(self, onu, length, ending="normal", burst=False):
        """One ingress frame. Returns its serial, or None for a length error.

        Without burst the frame arrives after everything before it has left
        the ready framers. With burst it follows at once, and we refuse a
        frame whose outcome would depend on how much has drained by then.
        """
        self.serial += 1
        serial = self.serial
        if length < 64 or length > 1518:
            self.length_error_count = (self.length_error_count + 1) & 0xFFFF
            return None
        aborted = ending != "normal"
        if aborted:
            self.abort_count = (self.abort_count + 1) & 0xFFFF
            self.aborted.add(serial)
        frame = Frame(serial, onu, length, aborted)
        if burst:
            drained = copy.deepcopy(self)
            drained.settle()
            drained.decide(copy.deepcopy(frame))
            self.decide(frame)
            if self._outcome(serial) != drained._outcome(serial):
                raise TimingDependent(f"frame {serial} of ONU {onu}")
        else:
            self.settle()
            self.decide(frame)
        return serial

    def _outcome(self, serial):
        marks = (self.retune_count, sorted(self.channel_map.items()))
        for wl in range(WAVELENGTHS):
            if serial in (f.serial for f in self.queues[wl]) or serial in self.sent[wl]:
                return ("sent", wl, marks)
        if serial in (f.serial for f in self.ring):
            return ("held", marks)
        return ("dropped", marks)

    # scheduler

    def lookup(self, onu):
        """Wavelength set and whether the ONU is tuning; writes back a passed timer."""
        word = self.channel_map.get(onu)
        if word is None:
            raise KeyError(f"frame for ONU {onu} before its entry was written")
        state = (word >> 14) & 3
        timer = word >> 16
        if state >= TUNING:
            if signed16(timer - self.frame_count) > 0:
                return word, True
            word &= ~0xC000
            self.channel_map[onu] = word
        return word, False

    def eligible(self, wl, frame):
        return (self.budget[wl] >= frame.length
                and len(self.queues[wl]) < QUEUE_ALMOST_FULL
                and self.cells_held(wl) + frame.cells <= self.wl_quota[wl])

    def pick(self, word, frame):
        choices = set(w for w in wavelength_set(word) if self.eligible(w, frame))
        for step in range(1, WAVELENGTHS + 1):
            wl = (self.pointer + step) % WAVELENGTHS
            if wl in choices:
                return wl
        return None

    def dispatch(self, word, frame, wl):
        held_before = self.cells_held(wl)
        self.budget[wl] -= frame.length
        self.pointer = wl
        self.queues[wl].append(frame)
        single = ((word >> 12) & 3) == 0
        if single and ((word >> 14) & 3) == STABLE and held_before > self.backlog:
            self.channel_map[frame.onu] = (word & ~0xC000) | (RETUNE << 14)
            self.retune_count = (self.retune_count + 1) & 0xFFFF

    def decide(self, frame):
        word, tuning = self.lookup(frame.onu)
        waiting = any(h.onu == frame.onu for h in self.ring)
        wl = None if tuning or waiting else self.pick(word, frame)
        if wl is not None:
            self.dispatch(word, frame, wl)
        elif len(self.ring) >= RING_ENTRIES or self.hold_cells() + frame.cells > self.hold_quota:
            self.drop_count = (self.drop_count + 1) & 0xFFFF
            self.dropped.append(frame.serial)
        else:
            self.ring.append(frame)

    def retry_ring(self):
        """Retries held frames, oldest first, until none can leave. True if any left."""
        progress = False
        again = True
        while again:
            again = False
            seen = set()
            for frame in list(self.ring):
                if frame.onu in seen:
                    continue
                seen.add(frame.onu)
                word, tuning = self.lookup(frame.onu)
                wl = None if tuning else self.pick(word, frame)
                if wl is not None:
                    self.ring.remove(frame)
                    self.dispatch(word, frame, wl)
                    progress = again = True
        return progress
