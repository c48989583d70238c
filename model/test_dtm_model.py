"""Hand-worked cases of the reference model."""

import pytest

from dtm_model import (BACKLOG_THRESHOLD, BUDGET, BUDGET_RELOAD, CELLS_HELD, CONFIG_ERROR_COUNT,
                       DROP_COUNT, FRAME_COUNT, HOLD_CELLS, HOLD_ENTRIES, HOLD_QUOTA, RETUNE,
                       RETUNE_COUNT, TUNING, WL_QUOTA, Dtm, TimingDependent, entry)


def test_pointer_rotates_over_a_bonded_set():
    dtm = Dtm()
    dtm.write(5, entry([0, 2, 4, 6]))
    serials = [dtm.frame(5, 100) for _ in range(5)]
    dtm.settle()
    # pointer 0 after reset, so 2 comes first, then 4, 6, 0 and 2 again
    assert dtm.sent[2] == [serials[0], serials[4]]
    assert dtm.sent[4] == [serials[1]]
    assert dtm.sent[6] == [serials[2]]
    assert dtm.sent[0] == [serials[3]]


def test_pointer_is_shared_between_onus():
    dtm = Dtm()
    dtm.write(5, entry([0, 2, 4, 6]))
    dtm.write(9, entry([5]))
    first = dtm.frame(9, 64)
    second = dtm.frame(5, 64)
    dtm.settle()
    assert dtm.sent[5] == [first]
    assert dtm.sent[6] == [second]


def test_small_frame_waits_behind_held_frame_of_its_onu():
    dtm = Dtm()
    dtm.write(BUDGET_RELOAD, 2118)
    dtm.tick()
    dtm.write(3, entry([1]))
    dtm.write(7, entry([1]))
    dtm.frame(3, 1518)
    assert dtm.register(BUDGET + 1) == 600
    a = dtm.frame(7, 1518)
    b = dtm.frame(7, 64)
    dtm.settle()
    assert a not in dtm.sent[1] and b not in dtm.sent[1]
    assert dtm.register(HOLD_ENTRIES) == 2
    assert dtm.register(HOLD_CELLS) == 50
    dtm.tick()
    dtm.settle()
    assert dtm.sent[1][-2:] == [a, b]
    assert dtm.register(BUDGET + 1) == 2118 - 1518 - 64


def test_other_onu_passes_a_blocked_entry():
    dtm = Dtm()
    dtm.write(BUDGET_RELOAD, 2118)
    dtm.tick()
    for onu in (3, 7, 9):
        dtm.write(onu, entry([1]))
    dtm.frame(3, 1518)
    a = dtm.frame(7, 1518)
    c = dtm.frame(9, 64)
    dtm.settle()
    assert c in dtm.sent[1] and a not in dtm.sent[1]


def test_tick_reloads_every_budget_and_counts():
    dtm = Dtm()
    dtm.write(BUDGET_RELOAD, 1000)
    assert dtm.register(BUDGET) == 155468
    dtm.tick()
    dtm.write(2, entry([2]))
    for _ in range(3):
        dtm.frame(2, 300)
    held = dtm.frame(2, 300)
    dtm.settle()
    assert dtm.register(BUDGET + 2) == 100
    assert dtm.register(HOLD_ENTRIES) == 1
    dtm.tick()
    dtm.settle()
    assert held in dtm.sent[2]
    assert dtm.register(BUDGET + 2) == 700
    assert dtm.register(BUDGET + 3) == 1000
    assert dtm.register(FRAME_COUNT) == 2


def test_budget_equal_to_length_is_eligible():
    dtm = Dtm()
    dtm.write(BUDGET_RELOAD, 300)
    dtm.tick()
    dtm.write(4, entry([4]))
    first = dtm.frame(4, 300)
    second = dtm.frame(4, 64)
    dtm.settle()
    assert dtm.sent[4] == [first]
    assert second in [f.serial for f in dtm.ring]


def test_tuning_timer_across_the_wrap():
    dtm = Dtm()
    dtm.write(FRAME_COUNT, 0xFFFE)
    dtm.write(21, entry([3], TUNING, timer=0x0001))
    serial = dtm.frame(21, 64)
    for _ in range(2):
        dtm.tick()
        dtm.settle()
        assert serial not in dtm.sent[3]
    dtm.tick()
    dtm.settle()
    assert dtm.sent[3] == [serial]
    assert dtm.register(21) == entry([3], timer=0x0001)


def test_timer_long_passed_counts_as_stable():
    dtm = Dtm()
    dtm.write(FRAME_COUNT, 5)
    dtm.write(22, entry([6], TUNING, timer=0xFFF0))
    serial = dtm.frame(22, 64)
    dtm.settle()
    assert dtm.sent[6] == [serial]


def test_ring_full_and_hold_quota_drops():
    dtm = Dtm()
    dtm.write(BUDGET_RELOAD, 64)
    dtm.tick()
    dtm.write(40, entry([0]))
    dtm.frame(40, 64)
    held = [dtm.frame(40, 64) for _ in range(32)]
    extra = dtm.frame(40, 64)
    assert dtm.register(HOLD_ENTRIES) == 32
    assert dtm.dropped == [extra]
    assert dtm.register(DROP_COUNT) == 1
    assert held[0] not in dtm.dropped

    dtm = Dtm()
    dtm.write(41, entry([1], TUNING, timer=100))
    for _ in range(4):
        dtm.frame(41, 1518)
    assert dtm.register(HOLD_CELLS) == 192
    last = dtm.frame(41, 1518)
    assert dtm.dropped == [last]


def test_wavelength_quota_boundary():
    dtm = Dtm()
    dtm.write(WL_QUOTA + 0, 48)
    dtm.write(WL_QUOTA + 1, 47)
    dtm.write(50, entry([0]))
    dtm.write(51, entry([1]))
    fits = dtm.frame(50, 1518)
    waits = dtm.frame(51, 1518)
    dtm.settle()
    assert dtm.sent[0] == [fits]
    assert [f.serial for f in dtm.ring] == [waits]


def test_retune_mark_once_above_backlog():
    dtm = Dtm()
    dtm.write(0x1002, 12)
    dtm.stall([6])
    dtm.write(30, entry([6], RETUNE))
    dtm.write(31, entry([6]))
    for _ in range(12):
        dtm.frame(30, 64)
    assert dtm.register(CELLS_HELD + 6) == 24
    dtm.frame(31, 64)
    dtm.frame(31, 64)
    assert dtm.register(31) == entry([6], RETUNE)
    assert dtm.register(RETUNE_COUNT) == 1


def test_quota_sum_is_limited():
    dtm = Dtm()
    dtm.write(WL_QUOTA + 3, 97)
    assert dtm.register(WL_QUOTA + 3) == 96
    assert dtm.register(CONFIG_ERROR_COUNT) == 1
    dtm.write(WL_QUOTA + 2, 50)
    dtm.write(WL_QUOTA + 3, 142)
    assert dtm.register(WL_QUOTA + 3) == 142
    dtm.write(HOLD_QUOTA, 193)
    assert dtm.register(HOLD_QUOTA) == 192
    assert dtm.register(CONFIG_ERROR_COUNT) == 2


def test_read_only_and_unknown_addresses():
    dtm = Dtm()
    dtm.write(DROP_COUNT, 5)
    dtm.write(0x1004, 5)
    assert dtm.register(CONFIG_ERROR_COUNT) == 2
    assert dtm.read(0x1004) == (0x00EE1004, 0)
    assert dtm.read(0x0400) == (0x00EE0400, 0)
    assert dtm.read(HOLD_QUOTA) == (0x00011003, 192)


def test_length_errors_and_aborts_are_counted():
    dtm = Dtm()
    dtm.write(1, entry([1]))
    assert dtm.frame(1, 63) is None
    assert dtm.frame(1, 1519) is None
    early = dtm.frame(1, 200, "early")
    dtm.settle()
    assert dtm.sent[1] == [early]
    assert dtm.length_error_count == 2 and dtm.abort_count == 1


def test_burst_that_depends_on_drain_is_refused():
    dtm = Dtm()
    dtm.write(WL_QUOTA + 0, 50)
    dtm.write(1, entry([0]))
    dtm.frame(1, 1518)
    with pytest.raises(TimingDependent):
        dtm.frame(1, 1518, burst=True)

def test_reset_flushes_and_rst_800_n_returns_registers():
    dtm = Dtm()
    dtm.write(2, entry([2]))
    dtm.write(BACKLOG_THRESHOLD, 90)
    dtm.stall([2])
    dtm.frame(2, 1518)
    assert dtm.register(CELLS_HELD + 2) == 48
    dtm.reset([800])
    assert dtm.register(CELLS_HELD + 2) == 0
    assert dtm.register(BACKLOG_THRESHOLD) == 64
    assert dtm.register(2) == entry([2])
    dtm.stall([])
    dtm.settle()
    assert dtm.sent[2] == []


def test_reset_of_another_domain_keeps_registers():
    dtm = Dtm()
    dtm.write(BACKLOG_THRESHOLD, 90)
    dtm.write(4, entry([4]))
    dtm.frame(4, 64)
    dtm.settle()
    dtm.reset([400])
    assert dtm.register(BACKLOG_THRESHOLD) == 90
    assert dtm.register(BUDGET + 4) == 155468 - 64


def test_reset_refuses_a_frame_queued_for_a_ready_framer():
    dtm = Dtm()
    dtm.write(4, entry([4]))
    dtm.frame(4, 64)
    with pytest.raises(TimingDependent):
        dtm.reset([200])
