import random

import pytest

from lap_driver import L1, Driver, agus, probes, rename, stores
from lap_model import FILL_REQUESTS, RELEASES, REQUESTED, FillEntry, buffer_location


def started(l1=None, **fields):
    driver = Driver(l1=l1)
    driver.start(ctrl=3, **fields)
    return driver


def anchored(driver, number, ptr, stride, pc=None, **fields):
    values = dict(valid=1, anchored=1, pc=0x100 + number if pc is None else pc, ptr=ptr, faddr=ptr, stride=stride,
                  useful=2)
    values.update(fields)
    driver.set_slot(number, **values)


def requested(driver):
    return [word for _, word, _ in driver.l1.requests]


def test_window_is_counted_in_elements_up_to_the_distance():
    driver = started(l1=L1(latency=3), distance=5)
    anchored(driver, 0, 0x10000, -40)
    driver.run(30)
    assert requested(driver) == [(0x10000 - 40 * k) >> 3 for k in range(5)]
    driver.cycle(**rename(0x400))
    driver.run(6)
    assert requested(driver)[5:] == [(0x10000 - 40 * 5) >> 3]


def test_small_stride_fetches_each_word_once():
    driver = started(l1=L1(latency=3))
    anchored(driver, 0, 0x20000, 2)
    driver.run(30)
    assert requested(driver) == [0x20000 >> 3, (0x20000 >> 3) + 1]
    assert driver.model.slots[0].ahead == 8


def test_stride_zero_fetches_again_only_after_a_store():
    driver = started(l1=L1(latency=3))
    anchored(driver, 0, 0x30008, 0)
    driver.run(20)
    assert requested(driver) == [0x30008 >> 3]
    driver.cycle(**stores((0x3000C, 2)))
    driver.run(20)
    assert requested(driver) == [0x30008 >> 3] * 2
    assert driver.model.slots[0].stores == 1


def test_words_on_one_bank_and_row_wait_for_the_first():
    driver = started(l1=L1(latency=40))
    anchored(driver, 0, 0x40000, 16384)
    driver.run(30)
    assert requested(driver) == [0x40000 >> 3, (0x40000 + 16384) >> 3]
    driver.run(30)
    assert requested(driver)[2:4] == [(0x40000 + 2 * 16384) >> 3, (0x40000 + 3 * 16384) >> 3]


def test_slot_stops_at_the_end_of_the_address_space():
    driver = started(l1=L1(latency=3))
    top = (1 << 48) - 3 * 64
    anchored(driver, 0, top, 64)
    driver.run(30)
    assert requested(driver) == [(top + 64 * k) >> 3 for k in range(3)]
    assert driver.model.slots[0].stopped == 1


def test_slots_are_picked_in_rotation():
    driver = started(l1=L1(latency=3))
    for number in (1, 4, 9):
        anchored(driver, number, 0x100040 * number, 64)
    driver.run(12)
    assert [word >> 17 for word in requested(driver)[:6]] == [1, 4, 9, 1, 4, 9]


def test_skid_buffer_loses_and_repeats_no_request():
    rng = random.Random(5)
    l1 = L1(latency=6, ready=lambda cycle: rng.random() < 0.4)
    driver = started(l1=l1)
    for number, stride in enumerate((64, -72, 8, 4096, 200)):
        anchored(driver, number, 0x1000000 * (number + 1), stride)
    held = None
    outstanding = set()
    for cycle in range(400):
        inputs = rename(*[0x400 + 4 * number for number in range(3)]) if cycle % 50 == 0 else {}
        now = driver.model.cycle
        outputs = driver.cycle(**inputs)
        if held is not None:
            assert (outputs["fill_req_valid"], outputs["fill_req_addr"], outputs["fill_req_id"]) == held
        transferred = [number for when, _, number in l1.requests if when == now]
        held = None
        if outputs["fill_req_valid"] and not transferred:
            held = (1, outputs["fill_req_addr"], outputs["fill_req_id"])
        for when, number in l1.responses:
            if when == now:
                outstanding.discard(number)
        for number in transferred:
            assert number not in outstanding
            outstanding.add(number)
    driver.configure(ctrl=0)
    driver.run(40)
    assert driver.model.counters[FILL_REQUESTS] == len(l1.requests) > 60
    assert not driver.model.skid
    assert all(entry.state != REQUESTED for bank in driver.model.banks for entry in bank.entries)


def test_first_request_leaves_three_cycles_after_the_anchoring_report():
    driver = started(l1=L1(latency=3))
    anchored(driver, 0, 0x50000, 8184, anchored=0, confirmed=1, gen=1)
    driver.cycle(**probes((0, 0x50000, 0x20, 3)))
    driver.cycle(**agus((0, 0x50000)))
    driver.run(2)
    anchor = driver.cycle()
    assert driver.model.slots[0].anchored == 1
    pick = driver.cycle()
    assert driver.model.picked.number == 0 and driver.model.slots[0].ahead == 0
    allocation = driver.cycle()
    assert driver.model.slots[0].ahead == 1
    assert driver.model.banks[buffer_location(0x50000)[0]].entries[0].state == REQUESTED
    request = driver.cycle()
    assert [outputs["fill_req_valid"] for outputs in (anchor, pick, allocation, request)] == [0, 0, 0, 1]
    assert request["fill_req_addr"] == 0x50000 >> 3


def test_lone_slot_is_picked_in_eight_cycles_in_a_row():
    driver = started(l1=L1(latency=20))
    anchored(driver, 0, 0x60000, -8184)
    driver.run(12)
    cycles = [when for when, _, _ in driver.l1.requests]
    assert len(cycles) == 8
    assert cycles == list(range(cycles[0], cycles[0] + 8))
    assert driver.model.slots[0].ahead == 8


# a stride of 73 words puts eight elements in a row on eight banks and rows
SPREAD = 584


def picks(driver, cycles, **inputs):
    made = []
    for cycle in range(cycles):
        driver.cycle(**(inputs if cycle == 0 else {}))
        made.append(driver.model.picked.number if driver.model.picked else None)
    return made


def test_slot_blocked_by_a_fill_entry_on_its_row_leaves_the_turn_to_the_next():
    driver = started(l1=L1(latency=1000))
    first, second = 0x100000, 0x300040
    bank, row, _ = buffer_location(first)
    assert buffer_location(second)[0] != bank
    driver.model.banks[bank].entries[2] = FillEntry(REQUESTED, (first + (1 << 21)) >> 3)
    driver.cycle()
    anchored(driver, 0, first, SPREAD)
    anchored(driver, 1, second, SPREAD)
    assert picks(driver, 3) == [1, 1, 1]
    driver.run(20)
    assert first >> 3 not in requested(driver)
    assert requested(driver)[0] == second >> 3


def test_two_latest_picks_block_their_bank_and_row():
    driver = started(l1=L1(latency=3))
    first = 0x100000
    other = first + (1 << 21)
    assert buffer_location(first)[:2] == buffer_location(other)[:2]
    anchored(driver, 0, first, SPREAD)
    anchored(driver, 1, other, SPREAD)
    made = picks(driver, 10)
    assert made == [0] * 8 + [None, 1]

    # the first word's entry is written in cycle 7 and free from cycle 8, which the engine sees a cycle later
    driver.run(2)
    assert requested(driver)[:9] == [(first + SPREAD * k) >> 3 for k in range(8)] + [other >> 3]


def test_word_picked_before_rename_overtakes_is_fetched_without_advancing():
    driver = started(l1=L1(latency=1000))
    base = 0x100000
    driver.cycle(**rename(0x100 << 2))
    anchored(driver, 0, base, SPREAD)
    assert picks(driver, 3) == [0, None, 0]
    driver.run(30)
    assert requested(driver) == [(base + SPREAD * k) >> 3 for k in range(9)]
    slot = driver.model.slots[0]
    assert (slot.ptr, slot.ahead, slot.faddr) == (base + SPREAD, 8, base + SPREAD * 9)


def test_look_ahead_pick_is_dropped_when_rename_overtakes():
    driver = started(l1=L1(latency=1000))
    base = 0x100000
    anchored(driver, 0, base, SPREAD)
    assert picks(driver, 4, **rename(0x100 << 2, 0x100 << 2)) == [0, 0, None, 0]
    driver.run(30)
    assert requested(driver) == [base >> 3] + [(base + SPREAD * k) >> 3 for k in range(2, 10)]
    slot = driver.model.slots[0]
    assert (slot.ptr, slot.ahead, slot.faddr) == (base + SPREAD * 2, 8, base + SPREAD * 10)


# the slot stops after fetching elements 0 to 7, with faddr kept on element 7, so its window holds elements 0 to 6
@pytest.mark.parametrize("stride, ptr", [(-4096, 0x7000), (4096, (1 << 48) - 8 * 4096)])
@pytest.mark.parametrize("element, released", [(2, 1), (6, 1), (7, 0)])
def test_store_on_a_stopped_slot_counts_inside_its_window(stride, ptr, element, released):
    driver = started(l1=L1(latency=3), distance=8, store_limit=1)
    anchored(driver, 0, ptr, stride, index=5, ttag=0x1234)
    driver.run(30)
    assert requested(driver) == [(ptr + stride * k) >> 3 for k in range(8)]
    slot = driver.model.slots[0]
    assert (slot.stopped, slot.ahead, slot.faddr) == (1, 8, ptr + 7 * stride)

    driver.run(5)
    driver.cycle(**stores((ptr + element * stride, 3)))
    driver.cycle()
    assert driver.model.slots[0].valid == 1
    driver.cycle()
    assert driver.model.slots[0].valid == 1 - released
    assert driver.model.counters[RELEASES] == released
    assert driver.model.unconf == ((5, 0x1234) if released else None)
    driver.run(2)
    driver.cycle(**rename(0x100 << 2))
    driver.cycle()
    assert driver.cycle()["ren_pred_valid"] == 1 - released
