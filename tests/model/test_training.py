from dataclasses import replace

import pytest

from lap_driver import Driver, retire
from lap_model import TRAIN_CONFLICTS, TRAIN_IGNORED, TRAINS, table_hash

PC = 0x400100
STRIDE = 24
BASE = 0x3000


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def reference_hash(pc, history):
    index = bits(pc, 10, 2) ^ bits(pc, 19, 11) ^ bits(history, 8, 0)
    tag = bits(pc, 17, 2) ^ bits(pc, 33, 18) ^ ((bits(history, 7, 0) << 8) | bits(history, 15, 8))
    return index, tag


def started():
    driver = Driver()
    driver.start()
    return driver


def test_hash_matches_the_formulas():
    for pc, history in ((0x400100, 0), (0x7FFF_1234_5678, 0xBEEF), (0x3_0000_0004, 0x0101), (0xFFFF_FFFF_FFFC, 0xFFFF)):
        assert table_hash(pc, history) == reference_hash(pc, history)


def test_lane_one_hashes_with_the_history_after_lane_zero():
    driver = started()
    first, second = 0x1004, 0x2000
    driver.cycle(**retire((first, 0x100), (second, 0x200)))
    driver.run(4)
    history = 1
    for pc, addr, used in ((first, 0x100, 0), (second, 0x200, history)):
        index, tag = reference_hash(pc, used)
        entry = driver.model.table[index]
        assert (entry.valid, entry.tag, entry.last) == (1, tag, addr)
    assert driver.model.history == 0b10


def test_merged_pair_learns_the_stride_not_twice_it():
    driver = started()
    for pair in range(3):
        driver.cycle(**retire((PC, BASE + 2 * pair * STRIDE), (PC, BASE + (2 * pair + 1) * STRIDE)))
    driver.run(5)
    index, tag = reference_hash(PC, 0)
    entry = driver.model.table[index]
    assert (entry.valid, entry.tag, entry.stride, entry.conf, entry.last) == (1, tag, STRIDE, 4, BASE + 5 * STRIDE)
    counters = driver.model.counters
    assert (counters[TRAINS], counters[TRAIN_CONFLICTS]) == (6, 0)
    slot = driver.model.slots[0]
    assert (slot.valid, slot.stride, slot.ptr) == (1, STRIDE, BASE + 4 * STRIDE)


def test_dropped_lane_only_refreshes_its_entry():
    driver = started()
    other = PC + 0x10
    index, _ = reference_hash(PC, 0)
    other_index, _ = reference_hash(other, 0)
    assert index & 3 == other_index & 3 and index != other_index

    for j in range(3):
        driver.cycle(**retire((other, BASE + j * 40)))
    driver.cycle(**retire((PC, 0x9000), (other, BASE + 3 * 40)))
    driver.run(4)
    assert driver.model.counters[TRAIN_CONFLICTS] == 1
    assert driver.model.table[other_index].last == BASE + 2 * 40

    driver.cycle(**retire((other, BASE + 4 * 40)))
    driver.run(4)
    entry = driver.model.table[other_index]
    assert (entry.stride, entry.conf, entry.last) == (40, 1, BASE + 4 * 40)

    driver.cycle(**retire((other, BASE + 5 * 40)))
    driver.run(4)
    assert driver.model.table[other_index].conf == 2


def test_no_training_during_the_sweep():
    driver = Driver()
    driver.reset()
    driver.configure(ctrl=4)
    assert driver.model.sweep_count < 127
    driver.cycle(**retire((PC, BASE)))
    driver.run(3)
    assert driver.model.counters[TRAIN_IGNORED] == 1
    assert driver.model.counters[TRAINS] == 0
    assert driver.model.history == 0


def test_updates_one_two_and_three_cycles_apart_see_each_other():
    driver = started()
    cycles = [0, 1, 3, 6, 7]
    addresses = iter(BASE + k * STRIDE for k in range(len(cycles)))
    for cycle in range(cycles[-1] + 1):
        driver.cycle(**(retire((PC, next(addresses))) if cycle in cycles else {}))
    driver.run(4)
    index, _ = reference_hash(PC, 0)
    entry = driver.model.table[index]
    assert (entry.stride, entry.conf, entry.last) == (STRIDE, 3, BASE + 4 * STRIDE)


def test_allocation_of_the_dropped_row_clears_the_drop_record():
    driver = started()
    dropped = PC + 0x10
    reused = dropped ^ (1 << 20)
    index, _ = reference_hash(dropped, 0)
    assert reference_hash(reused, 0)[0] == index and reference_hash(reused, 0)[1] != reference_hash(dropped, 0)[1]
    driver.cycle(**retire((PC, 0x9000), (dropped, 0x5000)))
    driver.cycle(**retire((reused, 0x7000)))
    driver.cycle(**retire((reused, 0x7000 + 40)))
    driver.run(4)
    entry = driver.model.table[index]
    assert (entry.tag, entry.stride, entry.conf, entry.last) == (reference_hash(reused, 0)[1], 40, 0, 0x7000 + 40)
    assert driver.model.drop_record[index & 3] is None


def reference_turn(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) | feedback) & 0xFFFF


def test_turn_register_shifts_from_its_reset_value_every_cycle():
    driver = Driver()
    driver.start(ctrl=4)
    expected = 0xACE1
    for _ in range(driver.n):
        expected = reference_turn(expected)
    for _ in range(40):
        assert driver.model.claim_turn == expected
        driver.cycle()
        expected = reference_turn(expected)


def test_two_requests_go_to_the_lane_that_bit_zero_names():
    driver = Driver()
    driver.start(ctrl=4)
    other = PC + 8
    assert reference_hash(other, 0)[0] & 3 != reference_hash(PC, 0)[0] & 3
    winners = []
    for k in range(40):
        model = driver.model
        requests = [write for _, write in sorted(model.table_r4.items())
                    if write.claim is not None and write.entry.conf >= model.threshold]
        turn = model.claim_turn
        driver.cycle(**retire((PC, 0x10000 + 64 * k), (other, 0x20000 - 16 * k)))
        if len(requests) == 2:
            winner = other if turn & 1 else PC
            assert driver.model.claim.pc << 2 == winner
            winners.append(winner)
    assert set(winners) == {PC, other}


@pytest.mark.parametrize("lead, claimed", [(2, True), (1, False)])
def test_threshold_applies_a_cycle_after_it_reaches_the_core(lead, claimed):
    driver = Driver()
    driver.start(ctrl=4, threshold=7)
    for j in range(3):
        driver.cycle(**retire((PC, BASE + j * STRIDE)))
    driver.run(4)
    driver.cycle(**retire((PC, BASE + 3 * STRIDE)))
    driver.run(4 - lead)
    driver.model.config = replace(driver.model.config, threshold=2)
    driver.run(lead)
    assert (driver.model.claim is not None) == claimed
