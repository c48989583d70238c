"""Directed cases: runs each through the reference model and writes the bench's case files.

Usage: python3 model/dtm_cases.py [output folder, default tests/cases]
"""

import os
import sys

from dtm_model import (ABORT_COUNT, BACKLOG_THRESHOLD, BUDGET, BUDGET_RELOAD, CELLS_HELD,
                       CONFIG_ERROR_COUNT, DROP_COUNT, FRAME_COUNT, HOLD_CELLS, HOLD_ENTRIES,
                       HOLD_QUOTA, LENGTH_ERROR_COUNT, RETUNE, RETUNE_COUNT, TUNING, WAVELENGTHS,
                       WL_QUOTA, Dtm, entry, known_address)

COMMAND = "python3 model/dtm_cases.py"

# case file opcodes, bits [63:56] of each word
OP_FRAME = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_TICK = 0x04
OP_QUIET = 0x05
OP_STALL = 0x06
OP_EXPECT = 0x07
OP_CHECK = 0x09
OP_BEGIN = 0x0B
OP_END_PACKET = 0x0C
OP_COMMAND = 0x0E
OP_POLL = 0x0F
OP_PAUSE = 0x10
OP_TICK_AFTER = 0x11
OP_RESET = 0x12
OP_END = 0xFF

ENDINGS = {"normal": 0, "early": 1, "late": 2}

# reset pins in the bits of an OP_RESET word, and what the fall is timed from
RESET_PINS = {800: 4, 400: 2, 200: 1}
RESET_AFTER = {"frame": 0, "packet": 1}


class Case:
    """Drives the model and records the same steps for the bench."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.dtm = Dtm()
        self.words = []
        self.reported = [0] * WAVELENGTHS
        self.in_packet = False

    def emit(self, op, value=0):
        self.words.append((op << 56) | value)

    def settle(self):
        if not self.in_packet:
            self.dtm.settle()

    # configuration

    def write(self, addr, data):
        self.settle()
        self.dtm.write(addr, data)
        self.emit(OP_WRITE, (addr << 32) | (data & 0xFFFFFFFF))

    def read(self, addr):
        self.settle()
        header, data = self.dtm.read(addr)
        unknown = 1 if header >> 16 == 0x00EE else 0
        tolerance = self.dtm.tolerance(addr)
        self.emit(OP_READ, (unknown << 55) | (tolerance << 48) | (addr << 32) | data)
        return data

    def command(self, op, addr, data):
        """A command with an opcode the block ignores (0 or 3)."""
        assert self.in_packet and op in (0, 3)
        self.emit(OP_COMMAND, (op << 48) | (addr << 32) | data)

    def begin(self):
        self.settle()
        self.in_packet = True
        self.emit(OP_BEGIN)

    def end(self):
        self.in_packet = False
        self.emit(OP_END_PACKET)

    def poll_sweep(self, onu):
        """Waits for the background sweep to turn the entry of onu stable."""
        self.settle()
        self.dtm.sweep()
        assert known_address(onu)
        self.emit(OP_POLL, (onu << 32) | self.dtm.register(onu))

    # traffic

    def frame(self, onu, length, ending="normal", count=0, burst=False, pause=None):
        """pause=(beat, cycles) holds in_tvalid low before that beat for that many clk_400 cycles."""
        if not burst:
            self.settle()
        if pause is not None:
            beat, cycles = pause
            self.emit(OP_PAUSE, (beat << 16) | cycles)
        serial = self.dtm.frame(onu, length, ending, burst)
        index = self.dtm.serial
        value = onu | (length << 10) | (ENDINGS[ending] << 21) | (count << 24)
        value |= (1 if burst else 0) << 32
        value |= index << 40
        self.emit(OP_FRAME, value)
        return serial

    def tick(self):
        self.settle()
        self.dtm.tick()
        self.emit(OP_TICK)

    def tick_after(self, delay_ns):
        """A frame tick delay_ns after the first beat of the last frame, without waiting for quiet."""
        self.dtm.tick()
        self.emit(OP_TICK_AFTER, delay_ns)

    def reset(self, domains, after, delay=0, length_ns=20):
        """Pins of the domains low for length_ns, without waiting for quiet.

        They fall delay clk_800 cycles after the clk_400 edge that took the
        first beat of the last frame (after="frame") or the last beat of the
        last configuration packet (after="packet").
        """
        self.dtm.reset(domains)
        pins = sum(RESET_PINS[domain] for domain in domains)
        self.emit(OP_RESET, (length_ns << 16) | (delay << 8) | (RESET_AFTER[after] << 3) | pins)

    def stall(self, wavelengths):
        self.settle()
        self.dtm.stall(wavelengths)
        mask = sum(1 << wl for wl in wavelengths)
        self.emit(OP_STALL, mask)

    def check(self):
        """Every frame that the model has sent so far must have left, in order."""
        self.settle()
        self.emit(OP_QUIET)
        for wl in range(WAVELENGTHS):
            for serial in self.dtm.sent[wl][self.reported[wl]:]:
                aborted = serial in self.dtm.aborted
                self.emit(OP_EXPECT, (int(aborted) << 19) | (wl << 16) | serial)
            self.reported[wl] = len(self.dtm.sent[wl])
        self.emit(OP_CHECK)

    def finish(self):
        self.stall([])
        self.check()
        for addr in (DROP_COUNT, ABORT_COUNT, LENGTH_ERROR_COUNT, RETUNE_COUNT,
                     CONFIG_ERROR_COUNT, HOLD_ENTRIES, HOLD_CELLS):
            self.read(addr)
        for wl in range(WAVELENGTHS):
            self.read(CELLS_HELD + wl)
        self.emit(OP_END)

    def text(self):
        lines = [f"// generated by {COMMAND}; do not edit",
                 f"// {self.name}: {self.title}"]
        lines += [f"{word:016x}" for word in self.words]
        return "\n".join(lines) + "\n"


def map_onus(case, entries):
    for onu, word in entries.items():
        case.write(onu, word)


# the cases

def hold_order():
    case = Case("hold_order", "a held frame keeps the later frames of its ONU behind it")
    map_onus(case, {3: entry([1]), 7: entry([1]), 9: entry([1])})
    case.write(BUDGET_RELOAD, 2118)
    case.tick()
    case.frame(3, 1518)
    case.read(BUDGET + 1)
    case.frame(7, 1518)
    case.frame(7, 64)
    case.check()
    case.read(HOLD_ENTRIES)
    case.read(HOLD_CELLS)
    case.read(BUDGET + 1)

    # another ONU is not held back by ONU 7
    case.frame(9, 64)
    case.check()
    case.tick()
    case.check()
    case.read(BUDGET + 1)

    # the same with the small frame offered right behind the large one
    case.frame(7, 1518)
    case.frame(7, 64, burst=True)
    case.frame(7, 100, burst=True)
    case.check()
    case.read(HOLD_ENTRIES)
    case.tick()
    case.check()
    case.finish()
    return case


def budget_tick():
    case = Case("budget_tick", "budgets run out, frames wait, and the frame tick reloads")
    map_onus(case, {2: entry([2]), 12: entry([2, 6]), 4: entry([4])})
    case.read(BUDGET + 2)
    case.write(BUDGET_RELOAD, 1000)
    case.read(BUDGET + 2)
    case.tick()
    case.read(FRAME_COUNT)
    for _ in range(3):
        case.frame(2, 300)
    case.read(BUDGET + 2)
    case.frame(2, 300)
    case.check()
    case.read(HOLD_ENTRIES)

    # a bonded ONU falls to its other wavelength
    case.frame(12, 200)
    case.frame(12, 90)
    case.check()
    case.read(BUDGET + 2)
    case.read(BUDGET + 6)
    case.tick()
    case.check()
    case.read(BUDGET + 2)
    case.read(BUDGET + 6)
    case.read(BUDGET + 0)

    # exactly the budget left
    case.write(BUDGET_RELOAD, 300)
    case.tick()
    case.frame(4, 300)
    case.frame(4, 64)
    case.check()
    case.read(BUDGET + 4)
    case.read(HOLD_CELLS)
    case.write(FRAME_COUNT, 0x0100)
    case.tick()
    case.check()
    case.read(FRAME_COUNT)
    case.read(BUDGET + 4)
    case.finish()
    return case


def tuning():
    case = Case("tuning", "tuning ONUs wait for their timer, across the frame-count wrap")
    case.write(FRAME_COUNT, 10)
    map_onus(case, {20: entry([3], TUNING, timer=13), 23: entry([5], 3, timer=11),
                    24: entry([0]), 25: entry([1], RETUNE)})
    case.frame(20, 64)
    case.frame(20, 128)
    case.frame(23, 64)
    case.frame(25, 64)
    case.check()
    case.read(HOLD_ENTRIES)
    case.tick()
    case.check()
    case.read(20)
    case.read(23)
    case.tick()
    case.tick()
    case.check()
    case.read(20)
    case.read(HOLD_ENTRIES)

    # software ends a retune early
    case.write(24, entry([0], TUNING, timer=200))
    case.frame(24, 64)
    case.frame(24, 64)
    case.check()
    case.write(24, entry([7]))
    case.check()

    # timer across the wrap
    case.write(FRAME_COUNT, 0xFFFE)
    case.write(21, entry([3], TUNING, timer=0x0001))
    case.frame(21, 64)
    case.tick()
    case.tick()
    case.check()
    case.read(FRAME_COUNT)
    case.tick()
    case.check()
    case.read(21)

    # a timer that passed long ago
    case.write(FRAME_COUNT, 5)
    case.write(22, entry([6], TUNING, timer=0xFFF0))
    case.frame(22, 64)
    case.check()
    case.read(22)

    # an ONU without traffic is made stable by the sweep before the compare wraps
    case.write(26, entry([2], TUNING, timer=4))
    case.poll_sweep(26)
    case.write(FRAME_COUNT, 4 + 0x8001)
    case.frame(26, 64)
    case.check()
    case.finish()
    return case


def bonded():
    case = Case("bonded", "bonded ONUs and the rotating pointer")
    map_onus(case, {5: entry([0, 2, 4, 6]), 9: entry([5]),
                    11: entry([1, 3]) | (7 << 6) | (7 << 9), 13: entry([4, 2, 7])})
    for _ in range(5):
        case.frame(5, 100)
    case.check()
    case.frame(9, 64)
    case.frame(5, 64)
    case.check()
    for _ in range(4):
        case.frame(11, 300)
    case.check()
    for length in (64, 1518, 64, 700, 64, 1000):
        case.frame(13, length, burst=True)
    case.check()
    for length in (80, 90, 100, 110, 120, 130, 140, 150):
        case.frame(5, length, burst=True)
    case.check()

    # a bonded set whose next wavelength is out of budget
    case.write(BUDGET_RELOAD, 500)
    case.tick()
    case.frame(13, 450)
    case.frame(13, 450)
    case.frame(13, 450)
    case.frame(13, 450)
    case.check()
    case.read(HOLD_ENTRIES)
    case.tick()
    case.check()
    case.finish()
    return case


def retune():
    case = Case("retune", "single-wavelength ONUs over the backlog are marked for retune")
    map_onus(case, {30: entry([6], RETUNE), 31: entry([6]), 32: entry([6, 7]), 34: entry([5])})
    case.write(BACKLOG_THRESHOLD, 12)
    case.read(BACKLOG_THRESHOLD)
    case.stall([6])
    for _ in range(12):
        case.frame(30, 64)
    case.read(CELLS_HELD + 6)
    case.frame(34, 64)
    case.check()
    case.read(34)
    case.frame(31, 64)
    case.read(31)
    case.read(RETUNE_COUNT)
    case.frame(31, 64)
    case.frame(32, 64)
    case.read(RETUNE_COUNT)
    case.stall([])
    case.check()
    case.read(31)
    case.read(32)
    case.finish()
    return case


def drops():
    case = Case("drops", "a full hold ring and the quotas drop frames and count them")
    map_onus(case, {40: entry([0]), 41: entry([1], TUNING, timer=100), 42: entry([2]),
                    43: entry([3]), 44: entry([4])})
    case.write(BUDGET_RELOAD, 64)
    case.tick()
    case.frame(40, 64)
    for _ in range(32):
        case.frame(40, 64, burst=True)
    case.frame(40, 64, burst=True)
    case.check()
    case.read(HOLD_ENTRIES)
    case.read(HOLD_CELLS)
    case.read(DROP_COUNT)
    case.write(BUDGET_RELOAD, 3000)
    case.tick()
    case.check()
    case.read(HOLD_ENTRIES)

    # hold quota
    for _ in range(4):
        case.frame(41, 1518)
    case.read(HOLD_CELLS)
    case.frame(41, 1518)
    case.read(DROP_COUNT)
    case.frame(41, 64)
    case.check()
    case.write(41, entry([1]))
    case.write(BUDGET_RELOAD, 155468)
    case.tick()
    case.check()

    # wavelength quotas on an empty wavelength
    case.write(WL_QUOTA + 2, 48)
    case.write(WL_QUOTA + 3, 47)
    case.read(WL_QUOTA + 3)
    case.frame(42, 1518)
    case.frame(43, 1518)
    case.frame(43, 64)
    case.check()
    case.read(HOLD_ENTRIES)
    case.write(WL_QUOTA + 3, 48)
    case.check()
    case.write(WL_QUOTA + 4, 1)
    case.frame(44, 64)
    case.check()
    case.write(WL_QUOTA + 4, 2)
    case.check()
    case.finish()
    return case


def config():
    case = Case("config", "registers, their reset values, and commands that meet")
    registers = [FRAME_COUNT, BUDGET_RELOAD, BACKLOG_THRESHOLD, HOLD_QUOTA]
    registers += [WL_QUOTA + wl for wl in range(8)] + [BUDGET + wl for wl in range(8)]
    registers += [CELLS_HELD + wl for wl in range(8)]
    registers += [DROP_COUNT, ABORT_COUNT, LENGTH_ERROR_COUNT, RETUNE_COUNT,
                  CONFIG_ERROR_COUNT, HOLD_ENTRIES, HOLD_CELLS]
    case.begin()
    for addr in registers:
        case.read(addr)
    case.end()

    # read-write registers and their widths
    case.write(FRAME_COUNT, 0x12345)
    case.write(BUDGET_RELOAD, 0xFFFFFFFF)
    case.write(BACKLOG_THRESHOLD, 100)
    case.begin()
    case.read(FRAME_COUNT)
    case.read(BUDGET_RELOAD)
    case.read(BACKLOG_THRESHOLD)
    case.end()
    case.write(BUDGET_RELOAD, 155468)

    # channel map
    for onu, word in ((0, 0x00000000), (1, 0xFFFF3FFF), (2, 0x5A5A80C0), (1023, 0x12345678)):
        case.write(onu, word)
    for onu in (0, 1, 2, 1023):
        case.read(onu)

    # read-only and unknown addresses
    for addr in (DROP_COUNT, BUDGET + 3, CELLS_HELD + 7, HOLD_CELLS, 0x0400, 0x1004, 0x1018,
                 0x1047, 0x1050, 0x10F0, 0x2000, 0xFFFF):
        case.write(addr, 0x55)
    case.read(CONFIG_ERROR_COUNT)
    case.read(DROP_COUNT)
    case.read(BUDGET + 3)
    case.begin()
    for addr in (0x0400, 0x1004, 0x100F, 0x1018, 0x1028, 0x1038, 0x1047, 0x1050, 0x1064,
                 0x10F0, 0x8000, 0xFFFF):
        case.read(addr)
    case.end()

    # the quotas may not add up to more than 960 cells
    case.write(WL_QUOTA + 3, 97)
    case.write(HOLD_QUOTA, 193)
    case.write(WL_QUOTA + 2, 40)
    case.write(WL_QUOTA + 3, 152)
    case.write(WL_QUOTA + 3, 153)
    case.write(HOLD_QUOTA, 0)
    case.write(WL_QUOTA + 3, 344)
    case.write(WL_QUOTA + 3, 345)
    case.begin()
    for addr in (WL_QUOTA + 2, WL_QUOTA + 3, HOLD_QUOTA, CONFIG_ERROR_COUNT):
        case.read(addr)
    case.end()
    case.write(WL_QUOTA + 3, 96)
    case.write(WL_QUOTA + 2, 96)
    case.write(HOLD_QUOTA, 192)

    # commands that meet in one packet
    case.begin()
    case.write(BACKLOG_THRESHOLD, 7)
    case.write(BACKLOG_THRESHOLD, 9)
    case.read(BACKLOG_THRESHOLD)
    case.write(BACKLOG_THRESHOLD, 11)
    case.read(BACKLOG_THRESHOLD)
    case.command(0, BACKLOG_THRESHOLD, 99)
    case.command(3, BACKLOG_THRESHOLD, 98)
    case.read(BACKLOG_THRESHOLD)
    case.read(CONFIG_ERROR_COUNT)
    case.write(5, entry([2]))
    case.read(5)
    case.end()

    # a later frame sees the new entry
    case.write(5, entry([4]))
    case.frame(5, 64)
    case.write(5, entry([6]))
    case.frame(5, 64)
    case.check()
    case.finish()
    return case


def frames():
    case = Case("frames", "frame lengths, early and late tlast, and length errors")
    map_onus(case, {1: entry([1], RETUNE), 2: entry([2]), 1022: entry([7]), 3: entry([3])})
    for length in (64, 65, 95, 96, 97, 1517, 1518, 200, 71, 72, 73):
        case.frame(1, length)
    case.frame(1022, 64)
    case.check()
    for length in (63, 1519, 0, 2047, 32):
        case.frame(2, length)
    case.frame(2, 64)
    case.check()
    case.read(LENGTH_ERROR_COUNT)

    # early and late tlast
    case.frame(3, 64, "early", 1)
    case.frame(3, 1518, "early", 10)
    case.frame(3, 300, "early", 9)
    case.frame(3, 100, "late", 1)
    case.frame(3, 64, "late", 3)
    case.frame(3, 1500, "late", 2)
    case.frame(3, 64)
    case.check()
    case.read(ABORT_COUNT)

    # back to back at the full ingress rate
    for length in (64, 1518, 65, 640, 64, 64, 333):
        case.frame(1, length, burst=True)
    case.frame(2, 64, "early", 1, burst=True)
    case.frame(2, 700, burst=True)
    case.check()
    case.finish()
    return case


def held_prefetch():
    case = Case("held_prefetch", "a held frame's head is prefetched while a cut-through frame is read")
    map_onus(case, {601: entry([1]), 612: entry([2]), 613: entry([3]), 614: entry([4]),
                    615: entry([5])})

    # The tick releases a frame of ONU 600 from the ring to wavelength 1, whose
    # engine reads a frame of ONU 601 whose writer pauses after its fourth
    # beat. The delays put the released head's prefetch before, inside and
    # after the cycles between the frame's second body read and its third
    # body request, while four other engines read body cells.
    for delay in range(20, 75, 5):
        case.write(600, entry([1], TUNING, timer=case.dtm.frame_count + 1))
        case.frame(600, 64)
        for wl in range(2, 6):
            case.frame(610 + wl, 640, burst=wl > 2)
        case.frame(601, 320, burst=True, pause=(4, 100))
        case.tick_after(delay)
        case.check()
    case.read(HOLD_ENTRIES)
    case.finish()
    return case


def held_prefetch_first_body():
    case = Case("held_prefetch_first_body",
                "a held frame's head is prefetched while a cut-through frame's first body read waits")
    map_onus(case, {600: entry([1], TUNING, timer=1), 601: entry([1])})

    # The writer of ONU 601's frame pauses after its first beat, so the
    # engine of wavelength 1 has sent the head cell and its first body read
    # waits when the tick releases ONU 600's frame to the same wavelength.
    case.frame(600, 64)
    case.frame(601, 1518, pause=(1, 400))
    case.tick_after(150)
    case.check()
    case.finish()
    return case


def first_body_before_head():
    case = Case("first_body_before_head",
                "a frame's first body read granted before its head, then a frame read behind its writer")
    map_onus(case, {700: entry([0])})

    # Frames of one ONU back to back leave the engine's first body reads
    # ahead of their heads, which wait for the head cell FIFO. The next
    # frame's writer pauses after its first or second beat on the idle
    # wavelength, so its cells must be read behind the writer.
    for lengths, pause in (((143, 64, 296), (1, 22)), ((64, 64, 200, 96), (1, 8)),
                           ((300, 65), (2, 40)), ((64, 128, 64, 128, 64), (1, 100))):
        for length in lengths:
            case.frame(700, length, burst=True)
        case.check()
        case.frame(700, 168, pause=pause)
        case.check()
    case.finish()
    return case


def reset_commands():
    case = Case("reset_commands", "channel-map writes taken just before a reset are carried out")

    # A packet of four writes moves four ONUs off wavelength 1, and one pin
    # falls 0 to 9 clk_800 cycles after its last beat, while the writes are
    # still in the ingress or the command queue. No read waits. Each ONU's
    # next frame must leave on its new wavelength.
    onu = 50
    for domain in (800, 400, 200):
        for delay in (0, 3, 6, 9):
            onus = range(onu, onu + 4)
            map_onus(case, {n: entry([1]) for n in onus})
            case.begin()
            for k, n in enumerate(onus):
                case.write(n, entry([4 + k]))
            case.end()
            case.reset([domain], after="packet", delay=delay)
            for n in onus:
                case.frame(n, 64)
            case.check()
            for n in onus:
                case.read(n)
            onu += 4
    case.finish()
    return case


def reset_retune():
    case = Case("reset_retune", "a frame taken as rst_800_n falls sets no retune mark")

    # About 80 cells wait on the stalled wavelength 2, under the threshold of
    # 90 that software set and over the reset value of 64. The frame of ONU 40
    # meets rst_800_n 0 to 3 clk_800 cycles after its first beat was taken,
    # and the flush discards it with the others.
    for delay in range(4):
        map_onus(case, {40: entry([2]), 41: entry([2])})
        case.write(BACKLOG_THRESHOLD, 90)
        case.stall([2])
        case.frame(41, 1518)
        case.frame(41, 1024)
        case.read(CELLS_HELD + 2)
        case.frame(40, 64)
        case.reset([800], after="frame", delay=delay)
        case.read(40)
        case.read(RETUNE_COUNT)
        case.read(CELLS_HELD + 2)
        case.stall([])
        case.check()
    case.finish()
    return case


CASES = [frames, hold_order, budget_tick, tuning, bonded, retune, drops, config, held_prefetch,
         held_prefetch_first_body, reset_commands, reset_retune, first_body_before_head]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join("tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for make in CASES:
        case = make()
        with open(os.path.join(folder, case.name + ".hex"), "w") as out:
            out.write(case.text())
        print(f"{case.name}: {len(case.words)} words")


if __name__ == "__main__":
    main()
