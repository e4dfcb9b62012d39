import random

import pytest

from lap_driver import Driver, agus, probes, stores
from lap_model import (
    FILLS_DELAYED, FILLS_POISONED, FILLS_WRITTEN, PROBE_CONFLICTS, PROBES, REQUESTED, FillEntry, buffer_address,
    buffer_location,
)

BANK = 5
TARGETS = [buffer_address(BANK, row, 0x1234 + row) for row in (3, 40, 77)]
FILLS = [buffer_address(BANK, 100 + entry, 0x5678 + entry) for entry in range(4)]
MASK64 = (1 << 64) - 1


def preload(driver, addr, data):
    bank, row, tag = buffer_location(addr)
    memory = driver.model.banks[bank]
    memory.valid[row] = 1
    memory.tag[row] = tag
    memory.data[row] = data


def fill_valid(driver, entry):
    return driver.model.banks[BANK].valid[buffer_location(FILLS[entry])[1]]


# three pipes probe words of the bank in cycles 0 to cycles-1 while fills return in the cycles given;
# gives each cycle's outputs and which fill rows are valid at its end
def hammered(age, returns, cycles, extra=None, preloaded=3):
    driver = Driver(fill_age_grant=age)
    driver.start()
    for number, addr in enumerate(TARGETS[:preloaded]):
        preload(driver, addr, 0x1111 * (number + 1))
    for entry in returns.values():
        driver.model.banks[BANK].entries[entry] = FillEntry(REQUESTED, FILLS[entry] >> 3)
    first = driver.n
    items = [(pipe, addr, 0, 3) for pipe, addr in enumerate(TARGETS)]
    outputs = []
    valid = []
    for cycle in range(cycles + 5):
        inputs = {}
        if cycle < cycles:
            inputs.update(probes(*items))
        if 0 < cycle <= cycles:
            inputs.update(agus(*[(pipe, addr) for pipe, addr in enumerate(TARGETS)]))
        if cycle in returns:
            entry = returns[cycle]
            inputs.update(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | entry, fill_rsp_data=0xF000 + entry)
        inputs.update((extra or {}).get(cycle, {}))
        outputs.append(driver.cycle(**inputs))
        valid.append([fill_valid(driver, entry) for entry in range(4)])
    return driver, outputs, first, valid


# the pipe with priority in the P1 cycle of a probe on the port in this cycle
def winner(first, cycle):
    return (first + cycle + 1) % 3


def test_fill_takes_its_bank_after_four_cycles_of_waiting():
    driver, outputs, first, valid = hammered(True, {0: 0}, 12)

    # returned from cycle 2, passed over in cycles 2 to 5, written in cycle 6
    assert [row[0] for row in valid[:8]] == [0, 0, 0, 0, 0, 0, 1, 1]
    assert driver.model.banks[BANK].data[buffer_location(FILLS[0])[1]] == 0xF000
    assert driver.model.banks[BANK].entries[0].state == "free"

    # the three probes of cycle 5 (P1 in cycle 6) miss with zero data; the others follow the rotation
    for cycle in range(12):
        result = outputs[cycle + 4]
        if cycle == 5:
            assert (result["prb_hit"], result["prb_data"]) == (0, 0)
        else:
            pipe = winner(first, cycle)
            assert result["prb_hit"] == 1 << pipe
            assert (result["prb_data"] >> (64 * pipe)) & MASK64 == 0x1111 * (pipe + 1)

    counters = driver.model.counters
    assert counters[PROBES] == 36
    assert counters[PROBE_CONFLICTS] == 11 * 2 + 3
    assert (counters[FILLS_WRITTEN], counters[FILLS_DELAYED], counters[FILLS_POISONED]) == (1, 1, 0)


def test_base_revision_keeps_the_fill_waiting_while_probes_take_the_bank():
    driver, outputs, first, valid = hammered(False, {0: 0}, 12)

    # the probes' last P1 is cycle 12, so the fill is first written in cycle 13
    assert [row[0] for row in valid] == [0] * 13 + [1] * 4
    for cycle in range(12):
        assert outputs[cycle + 4]["prb_hit"] == 1 << winner(first, cycle)
    counters = driver.model.counters
    assert counters[PROBE_CONFLICTS] == 12 * 2
    assert (counters[FILLS_WRITTEN], counters[FILLS_DELAYED]) == (1, 1)


def written_cycles(valid, entries):
    return {entry: next(cycle for cycle, row in enumerate(valid) if row[entry]) for entry in entries}


def test_aged_entry_goes_ahead_of_lower_numbered_returned_entries():
    # entry 2 returns in cycle 0, entry 1 in 3 and entry 0 in 5: each is written in its own aging cycle, and the
    # probes lose the bank only then
    driver, outputs, first, valid = hammered(True, {0: 2, 3: 1, 5: 0}, 14)
    assert written_cycles(valid, (0, 1, 2)) == {2: 6, 1: 9, 0: 11}
    for cycle in range(14):
        expected = 0 if cycle in (5, 8, 10) else 1 << winner(first, cycle)
        assert outputs[cycle + 4]["prb_hit"] == expected
    counters = driver.model.counters
    assert counters[PROBE_CONFLICTS] == 11 * 2 + 3 * 3
    assert (counters[FILLS_WRITTEN], counters[FILLS_DELAYED]) == (3, 3)


def test_worst_return_order_leaves_no_fill_waiting_past_four_cycles():
    # entries 3, 2, 1 and 0 return in cycles 0 to 3, the order in which the lowest-numbered rule waits longest
    driver, outputs, first, valid = hammered(True, {0: 3, 1: 2, 2: 1, 3: 0}, 12)
    assert written_cycles(valid, range(4)) == {3: 6, 2: 7, 1: 8, 0: 9}
    for cycle in range(12):
        expected = 0 if 5 <= cycle <= 8 else 1 << winner(first, cycle)
        assert outputs[cycle + 4]["prb_hit"] == expected
    counters = driver.model.counters
    assert counters[PROBE_CONFLICTS] == 8 * 2 + 4 * 3
    assert (counters[FILLS_WRITTEN], counters[FILLS_DELAYED]) == (4, 4)


# random probes on valid and invalid rows of the bank while its entries return at random; gives the wait of every
# fill written and the number of probes in P1 that found their valid bit set in the bank in its write cycle
def random_writes(age, cycles=2000, seed=5):
    generator = random.Random(seed)
    driver = Driver(fill_age_grant=age)
    driver.start()
    for number, addr in enumerate(TARGETS[:2]):
        preload(driver, addr, number + 1)
    bank = driver.model.banks[BANK]
    words = TARGETS + FILLS
    sent = None
    writes = []
    for cycle in range(cycles):
        for entry in range(4):
            if bank.entries[entry].state == "free":
                bank.entries[entry] = FillEntry(REQUESTED, FILLS[entry] >> 3)
        inputs = {}
        items = [(pipe, generator.choice(words), 0, 3) for pipe in range(3) if generator.random() < 0.6]
        if items:
            inputs.update(probes(*items))
        waiting = [entry for entry in range(4) if bank.entries[entry].state == REQUESTED and entry != sent]
        sent = None
        if waiting and generator.random() < 0.5:
            sent = generator.choice(waiting)
            inputs.update(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | sent, fill_rsp_data=cycle)

        contending = 0
        for probe in driver.model.probe_p1:
            probe_bank, row, _ = buffer_location(probe.addr)
            contending += probe.valid and probe_bank == BANK and bank.valid[row]
        before = [(entry.state, entry.wait) for entry in bank.entries]
        driver.cycle(**inputs)
        for entry in range(4):
            if before[entry][0] == "returned" and bank.entries[entry].state == "free":
                writes.append((before[entry][1], contending))
    return writes, driver.model.counters


def test_no_unaged_fill_is_written_over_a_probe():
    writes, counters = random_writes(True)
    assert max(wait for wait, _ in writes) == 4
    assert all(wait == 4 for wait, contending in writes if contending)
    assert counters[FILLS_DELAYED] == sum(wait == 4 for wait, _ in writes)

    # both kinds of write occur often
    assert sum(1 for _, contending in writes if contending) > 400
    assert sum(1 for wait, contending in writes if wait < 4 and not contending) > 50


def test_base_revision_under_the_same_traffic_yields_every_write_to_probes():
    writes, counters = random_writes(False)
    assert all(contending == 0 for _, contending in writes)
    assert max(wait for wait, _ in writes) == 7


def line_of(addr):
    return addr >> 6


@pytest.mark.parametrize("kind, cycle, valid_after, poisoned", [
    ("store", 5, [0, 0, 0], 1),
    ("store", 6, [1, 0, 0], 0),
    ("invalidation", 5, [0, 0, 0], 1),
    ("invalidation", 6, [1, 0, 0], 0),
    ("flush", 5, [0, 0, 0], 1),
])
def test_store_or_invalidation_on_the_aged_fill(kind, cycle, valid_after, poisoned):
    addr = FILLS[0]
    extra = {
        "store": stores((addr, 3)),
        "invalidation": {"inv_valid": 1, "inv_addr": line_of(addr)},
        "flush": {"inv_flush": 1},
    }[kind]
    driver, outputs, first, valid = hammered(True, {0: 0}, 12, extra={cycle: extra})
    assert [row[0] for row in valid[6:9]] == valid_after
    assert driver.model.banks[BANK].entries[0].state == "free"
    counters = driver.model.counters

    # the aged fill takes the bank in cycle 6 whether it is poisoned or not
    assert outputs[9]["prb_hit"] == 0
    assert (counters[FILLS_POISONED], counters[FILLS_WRITTEN], counters[FILLS_DELAYED]) == (poisoned, 1 - poisoned, 1)


def test_core_reset_drops_a_waiting_fill_and_its_wait():
    driver = Driver(fill_age_grant=True)
    driver.start()
    for number, addr in enumerate(TARGETS):
        preload(driver, addr, number + 1)
    driver.model.banks[BANK].entries[0] = FillEntry(REQUESTED, FILLS[0] >> 3)
    items = [(pipe, addr, 0, 3) for pipe, addr in enumerate(TARGETS)]

    # returned in cycle 0 and passed over in cycles 2 to 4; rst_n is low from cycle 3, so the core is in reset
    # in cycles 5 to 8, while the fill has waited three cycles
    for cycle in range(9):
        inputs = probes(*items) if cycle < 5 else {}
        if cycle == 0:
            inputs.update(fill_rsp_valid=1, fill_rsp_id=BANK << 2, fill_rsp_data=0xF000)
        if 3 <= cycle < 7:
            inputs.update(rst_n=0)
        if cycle == 5:
            assert driver.model.core_in_reset
            assert (driver.model.banks[BANK].entries[0].state, driver.model.banks[BANK].entries[0].wait) == ("returned", 3)
        driver.cycle(**inputs)
    assert driver.model.banks[BANK].entries[0].state == "free"
    assert fill_valid(driver, 0) == 0
    assert driver.model.counters[FILLS_WRITTEN] == driver.model.counters[FILLS_DELAYED] == 0

    # cycle 9 is the first out of reset and samples fill_idle; a new return then waits four cycles of its own
    assert not driver.model.core_in_reset
    driver.cycle()
    for number, addr in enumerate(TARGETS):
        preload(driver, addr, number + 1)
    driver.model.banks[BANK].entries[0] = FillEntry(REQUESTED, FILLS[0] >> 3)
    valid = []
    for cycle in range(9):
        inputs = probes(*items)
        if cycle == 0:
            inputs.update(fill_rsp_valid=1, fill_rsp_id=BANK << 2, fill_rsp_data=0xF001)
        driver.cycle(**inputs)
        valid.append(fill_valid(driver, 0))
    assert valid == [0, 0, 0, 0, 0, 0, 1, 1, 1]
    assert (driver.model.counters[FILLS_WRITTEN], driver.model.counters[FILLS_DELAYED]) == (1, 1)


def test_probe_with_a_clear_valid_bit_is_not_a_conflict_of_the_aged_fill():
    # pipe 2's word is invalid, so pipe 2 never asks for the bank, in cycle 6 or any other
    driver, outputs, first, valid = hammered(True, {0: 0}, 12, preloaded=2)
    assert [row[0] for row in valid[:8]] == [0, 0, 0, 0, 0, 0, 1, 1]
    assert all(outputs[cycle + 4]["prb_hit"] & 0b100 == 0 for cycle in range(12))
    assert driver.model.counters[PROBE_CONFLICTS] == 11 + 2


@pytest.mark.parametrize("returns", [{0: 0}, {0: 3, 1: 2, 2: 0}])
def test_revisions_agree_while_no_fill_waits_four_cycles(returns):
    # probes on the bank in every other cycle leave it idle often enough that no fill ages
    traces = []
    for age in (False, True):
        driver = Driver(fill_age_grant=age)
        driver.start()
        for number, addr in enumerate(TARGETS):
            preload(driver, addr, number + 1)
        for entry in returns.values():
            driver.model.banks[BANK].entries[entry] = FillEntry(REQUESTED, FILLS[entry] >> 3)
        items = [(pipe, addr, 0, 3) for pipe, addr in enumerate(TARGETS)]
        trace = []
        for cycle in range(20):
            inputs = probes(*items) if cycle % 2 == 0 else agus(*[(p, a) for p, a in enumerate(TARGETS)])
            if cycle in returns:
                entry = returns[cycle]
                inputs.update(fill_rsp_valid=1, fill_rsp_id=(BANK << 2) | entry, fill_rsp_data=entry)
            trace.append(driver.cycle(**inputs))
        traces.append((trace, list(driver.model.counters), [fill_valid(driver, e) for e in range(4)]))
    assert traces[0] == traces[1]
    assert traces[0][1][FILLS_DELAYED] == 0
