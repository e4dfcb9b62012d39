import pytest

from lap_driver import L1, Driver, agus, probes, stores
from lap_model import (
    FILL_ERRORS, FILLS_DELAYED, FILLS_POISONED, FILLS_WRITTEN, PROBE_CONFLICTS, PROBES, REQUESTED, FillEntry,
    buffer_address, buffer_location,
)

BANK = 5
WORDS = [buffer_address(BANK, row, 0x1234 + row) for row in (3, 40, 77)]


def preload(driver, addr, data):
    bank, row, tag = buffer_location(addr)
    memory = driver.model.banks[bank]
    memory.valid[row] = 1
    memory.tag[row] = tag
    memory.data[row] = data


def probe_all(driver, addresses, cycles):
    results = []
    items = [(pipe, addr, 0, 3) for pipe, addr in enumerate(addresses)]
    previous = None
    for _ in range(cycles):
        inputs = probes(*items)
        if previous:
            inputs.update(agus(*previous))
        previous = [(pipe, addr) for pipe, addr in enumerate(addresses)]
        results.append(driver.cycle(**inputs))
    results.append(driver.cycle(**agus(*previous)))
    results += driver.run(3)
    return results


def test_three_probes_on_one_bank_follow_the_rotating_priority():
    driver = Driver()
    driver.start()
    for number, addr in enumerate(WORDS):
        preload(driver, addr, 0x1111 * (number + 1))
    first = driver.n
    results = probe_all(driver, WORDS, 6)
    for cycle in range(6):
        winner = (first + cycle + 1) % 3
        assert results[cycle + 4]["prb_hit"] == 1 << winner
        assert (results[cycle + 4]["prb_data"] >> (64 * winner)) & ((1 << 64) - 1) == 0x1111 * (winner + 1)
    assert driver.model.counters[PROBES] == 18
    assert driver.model.counters[PROBE_CONFLICTS] == 12


def test_probe_with_a_clear_valid_bit_does_not_take_the_bank():
    driver = Driver()
    driver.start()
    preload(driver, WORDS[1], 0x22)
    preload(driver, WORDS[2], 0x33)
    owner = (driver.n + 1) % 3
    addresses = [WORDS[(pipe - owner) % 3] for pipe in range(3)]
    results = probe_all(driver, addresses, 1)
    assert results[4]["prb_hit"] == 1 << ((owner + 1) % 3)
    assert driver.model.counters[PROBE_CONFLICTS] == 1


def returned_fill(store_cycle, probe_cycle=None):
    driver = Driver()
    driver.start()
    word = WORDS[0] >> 3
    driver.model.banks[BANK].entries[2] = FillEntry(REQUESTED, word)
    schedule = {}
    schedule.setdefault(0, {}).update(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | 2, fill_rsp_data=0xABCD)
    if store_cycle is not None:
        schedule.setdefault(store_cycle, {}).update(stores((WORDS[0] + 4, 2)))
    if probe_cycle is not None:
        schedule.setdefault(probe_cycle, {}).update(probes((1, WORDS[0], 0, 3)))
        schedule.setdefault(probe_cycle + 1, {}).update(agus((1, WORDS[0])))
    valid = []
    hits = []
    _, row, _ = buffer_location(WORDS[0])
    for cycle in range(-3, 9):
        outputs = driver.cycle(**schedule.get(cycle, {}))
        valid.append(driver.model.banks[BANK].valid[row])
        if probe_cycle is not None and cycle == probe_cycle + 4:
            hits.append(outputs["prb_hit"])
    return driver, valid[3:], hits


def test_fill_is_written_two_cycles_after_its_return():
    driver, valid, _ = returned_fill(None)
    assert valid[:4] == [0, 0, 1, 1]
    assert driver.model.counters[FILLS_WRITTEN] == 1
    assert driver.model.banks[BANK].entries[2].state == "free"


@pytest.mark.parametrize("store_cycle", [-3, 0, 1])
def test_store_before_or_in_the_write_cycle_leaves_the_word_invalid(store_cycle):
    driver, valid, _ = returned_fill(store_cycle)
    assert valid == [0] * 9
    assert driver.model.counters[FILLS_POISONED] == 1
    assert driver.model.counters[FILLS_WRITTEN] == 0


def test_store_on_the_port_in_the_write_cycle_clears_the_word_a_cycle_later():
    driver, valid, _ = returned_fill(2)
    assert valid[:5] == [0, 0, 1, 0, 0]
    assert driver.model.counters[FILLS_WRITTEN] == 1


@pytest.mark.parametrize("probe_cycle, hit", [(0, 0), (1, 0), (2, 0b010)])
def test_probe_sees_the_fill_from_the_cycle_after_the_write(probe_cycle, hit):
    _, _, hits = returned_fill(None, probe_cycle)
    assert hits == [hit]


def test_probe_after_a_store_misses():
    driver = Driver()
    driver.start()
    preload(driver, WORDS[0], 0x77)
    driver.cycle(**probes((0, WORDS[0], 0, 3)))
    driver.cycle(**agus((0, WORDS[0])), **probes((1, WORDS[0], 0, 3)), **stores((WORDS[0], 0)))
    driver.cycle(**agus((1, WORDS[0])), **probes((2, WORDS[0], 0, 3)))
    driver.cycle(**agus((2, WORDS[0])))
    results = driver.run(3)
    assert [outputs["prb_hit"] for outputs in results] == [0b001, 0, 0]


def test_invalidation_clears_the_row_in_every_bank_and_poisons_fills():
    driver = Driver()
    driver.start()
    line = 0x5_4321_0000 | (9 << 6)
    other = line ^ (1 << 30)
    for word in range(8):
        preload(driver, other + 8 * word, word)
    preload(driver, buffer_address(2, 10, 0x99), 1)
    matching = FillEntry(REQUESTED, (line + 16) >> 3)
    aliased = FillEntry(REQUESTED, (line + 16 + (1 << 21)) >> 3)
    distinct = FillEntry(REQUESTED, (line + 16 + (1 << 16)) >> 3)
    bank = buffer_location(line + 16)[0]
    driver.model.banks[bank].entries[0:3] = [matching, aliased, distinct]
    driver.cycle(inv_valid=1, inv_addr=line >> 6)
    assert all(driver.model.banks[b].valid[9] for b in range(8))
    driver.cycle()
    assert not any(driver.model.banks[b].valid[9] for b in range(8))
    assert driver.model.banks[2].valid[10] == 1
    entries = driver.model.banks[bank].entries
    assert [entry.poisoned for entry in entries[:3]] == [1, 1, 0]


def test_error_return_frees_its_entry_without_a_write():
    driver = Driver()
    driver.start()
    _, row, _ = buffer_location(WORDS[0])
    driver.model.banks[BANK].entries[1] = FillEntry(REQUESTED, WORDS[0] >> 3)
    driver.cycle(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | 1, fill_rsp_data=5, fill_rsp_error=1)
    assert driver.model.banks[BANK].entries[1].state == REQUESTED
    driver.cycle()
    assert driver.model.banks[BANK].entries[1].state == "free"
    driver.run(3)
    assert driver.model.banks[BANK].valid[row] == 0
    assert driver.model.counters[FILL_ERRORS] == 1


@pytest.mark.parametrize("busy, delayed", [(3, 0), (4, 1)])
def test_fill_waiting_four_cycles_for_its_bank_counts_as_delayed(busy, delayed):
    driver = Driver()
    driver.start()
    preload(driver, WORDS[1], 0x44)
    driver.model.banks[BANK].entries[0] = FillEntry(REQUESTED, WORDS[0] >> 3)
    _, row, _ = buffer_location(WORDS[0])
    driver.cycle(fill_rsp_valid=1, fill_rsp_id=BANK << 2, fill_rsp_data=0x66, **probes((0, WORDS[1], 0, 3)))
    for _ in range(busy):
        driver.cycle(**probes((0, WORDS[1], 0, 3)))
    driver.cycle()
    assert driver.model.banks[BANK].valid[row] == 0
    driver.cycle()
    assert driver.model.banks[BANK].valid[row] == 1
    assert driver.model.banks[BANK].data[row] == 0x66
    assert driver.model.counters[FILLS_DELAYED] == delayed


@pytest.mark.parametrize("offset, size, agu, hit", [
    (0, 3, 0, 1), (4, 2, 4, 1), (4, 3, 4, 0), (7, 1, 7, 0), (6, 1, 6, 1), (0, 3, 8, 0),
])
def test_hit_needs_the_agu_address_and_one_word(offset, size, agu, hit):
    driver = Driver()
    driver.start()
    preload(driver, WORDS[2], 0x1234_5678_9ABC_DEF0)
    driver.cycle(**probes((2, WORDS[2] + offset, 0, size)))
    driver.cycle(**agus((2, WORDS[2] + agu)))
    driver.run(2)
    result = driver.cycle()
    assert result["prb_hit"] == hit << 2
    assert result["prb_data"] == (0x1234_5678_9ABC_DEF0 << 128 if hit else 0)


def test_clear_of_another_word_in_the_write_cycle_beats_the_set():
    row_mate = buffer_address(BANK, 3, 0x1234 + 3 + (1 << 3))
    assert buffer_location(row_mate)[:2] == buffer_location(WORDS[0])[:2]
    driver = Driver()
    driver.start()
    driver.model.banks[BANK].entries[2] = FillEntry(REQUESTED, WORDS[0] >> 3)
    driver.cycle(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | 2, fill_rsp_data=0xABCD)
    driver.cycle(**stores((row_mate, 3)))
    driver.cycle()
    assert driver.model.banks[BANK].valid[3] == 0
    assert driver.model.banks[BANK].entries[2].state == "free"

    # the entry was not poisoned, so the write counts as written although the bit ends clear
    assert (driver.model.counters[FILLS_WRITTEN], driver.model.counters[FILLS_POISONED]) == (1, 0)


@pytest.mark.parametrize("with_line", [0, 1])
def test_flush_clears_every_valid_bit_at_the_end_of_the_next_cycle(with_line):
    driver = Driver()
    driver.start()
    spread = [buffer_address(bank, row, 0x77 + bank) for bank in range(8) for row in (0, 9, 127)]
    for addr in spread:
        preload(driver, addr, addr)
    driver.cycle(inv_flush=1, inv_valid=with_line, inv_addr=0x123)
    assert all(driver.model.banks[bank].valid[row] for bank in range(8) for row in (0, 9, 127))
    driver.cycle()
    assert not any(any(bank.valid) for bank in driver.model.banks)


@pytest.mark.parametrize("flush_cycle", [-3, 0, 1])
def test_flush_poisons_a_fill_in_every_state(flush_cycle):
    driver = Driver()
    driver.start()
    driver.model.banks[BANK].entries[2] = FillEntry(REQUESTED, WORDS[0] >> 3)
    _, row, _ = buffer_location(WORDS[0])
    valid = []
    for cycle in range(-3, 6):
        inputs = {}
        if cycle == 0:
            inputs.update(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | 2, fill_rsp_data=0xABCD)
        if cycle == flush_cycle:
            inputs.update(inv_flush=1)
        driver.cycle(**inputs)
        valid.append(driver.model.banks[BANK].valid[row])
    assert valid == [0] * 9
    assert (driver.model.counters[FILLS_POISONED], driver.model.counters[FILLS_WRITTEN]) == (1, 0)


@pytest.mark.parametrize("allocation, poisoned", [(-1, 1), (0, 1), (1, 0), (2, 0)])
def test_fill_allocated_from_the_flush_compare_cycle_on_is_written(allocation, poisoned):
    driver = Driver(l1=L1(latency=3))
    driver.start(ctrl=3)
    slot = dict(valid=1, anchored=1, pc=0x100, ptr=WORDS[1], faddr=WORDS[1], stride=0, useful=2)

    # a slot set before cycle C is picked in C and allocates in C+1
    flush = driver.model.cycle + 2
    cycles = {}
    for cycle in range(flush - 2, flush + 14):
        if cycle == flush + allocation - 1:
            driver.set_slot(0, **slot)
        requested = driver.model.banks[BANK].entries[0].state == REQUESTED
        driver.cycle(inv_flush=int(cycle == flush))
        if driver.model.banks[BANK].entries[0].state == REQUESTED and not requested:
            cycles["allocation"] = cycle
    assert cycles["allocation"] == flush + allocation
    assert len(driver.l1.requests) == 1
    assert poisoned or driver.l1.requests[0][0] > flush
    _, row, _ = buffer_location(WORDS[1])
    assert driver.model.banks[BANK].valid[row] == 1 - poisoned
    assert (driver.model.counters[FILLS_POISONED], driver.model.counters[FILLS_WRITTEN]) == (poisoned, 1 - poisoned)


def test_probe_sees_a_flush_of_its_own_cycle():
    driver = Driver()
    driver.start()
    preload(driver, WORDS[0], 0x77)
    driver.cycle(**probes((0, WORDS[0], 0, 3)))
    driver.cycle(**agus((0, WORDS[0])), **probes((1, WORDS[0], 0, 3)), inv_flush=1)
    driver.cycle(**agus((1, WORDS[0])))
    driver.cycle()
    results = driver.run(2)
    assert [outputs["prb_hit"] for outputs in results] == [0b001, 0]
