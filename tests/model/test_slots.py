import pytest

from lap_driver import Driver, agus, probes, rename, stores
from lap_model import ANCHORS, CLAIMS, CLAIMS_REFUSED, RELEASES, STREAM_SLOTS, Claim, TableEntry

STRIDE = 64


def started(**fields):
    driver = Driver()
    driver.start(ctrl=1, **fields)
    return driver


def anchored(driver, number, pc, ptr, stride=STRIDE, **fields):
    values = dict(valid=1, anchored=1, pc=pc >> 2, ptr=ptr, faddr=ptr, stride=stride, useful=2, referenced=1)
    values.update(fields)
    driver.set_slot(number, **values)


def test_lanes_on_one_slot_get_successive_elements():
    driver = started()
    anchored(driver, 0, 0x1000, 0x8000)
    anchored(driver, 3, 0x2000, 0x9000, stride=-8, gen=1)
    driver.cycle(**rename(0x1000, 0x2000, 0x1000))
    driver.cycle(**rename(0x1000))
    first = driver.cycle()
    second = driver.cycle()
    assert first["ren_pred_valid"] == 0b111
    assert first["ren_pred_addr"] == 0x8000 | (0x9000 << 48) | (0x8040 << 96)
    assert first["ren_pred_tag"] == 0 | (0x23 << 6) | (0 << 12)
    assert (second["ren_pred_valid"], second["ren_pred_addr"]) == (1, 0x8080)
    assert (driver.model.slots[0].ptr, driver.model.slots[3].ptr) == (0x80C0, 0x8FF8)


def report(driver, items):
    driver.cycle(**probes(*[(pipe, predicted, tag, 3) for pipe, predicted, _, tag in items]))
    driver.cycle(**agus(*[(pipe, actual) for pipe, _, actual, _ in items]))
    driver.run(2)


def test_lowest_pipe_report_acts_for_its_slot():
    driver = started()
    anchored(driver, 2, 0x1000, 0x8000)
    report(driver, [(0, 0x8000, 0x8100, 2), (1, 0x8040, 0x8040, 2), (2, 0x8080, 0x8000, 2)])
    driver.cycle()
    slot = driver.model.slots[2]
    assert (slot.ptr, slot.gen, slot.useful) == (0x8100, 1, 1)
    assert driver.model.counters[ANCHORS] == 1


def test_match_from_the_lowest_pipe_raises_usefulness():
    driver = started()
    anchored(driver, 2, 0x1000, 0x8000)
    report(driver, [(1, 0x8000, 0x8000, 2), (2, 0x8040, 0x9000, 2)])
    driver.cycle()
    slot = driver.model.slots[2]
    assert (slot.ptr, slot.gen, slot.useful) == (0x8000, 0, 3)


def test_rename_and_reanchor_in_one_cycle_both_move_the_pointer():
    driver = started()
    anchored(driver, 1, 0x1000, 0x8000)
    driver.cycle(**probes((0, 0x7000, 1, 3)))
    driver.cycle(**agus((0, 0x7200)))
    driver.cycle()
    driver.cycle(**rename(0x1000, 0x1000))
    driver.cycle()
    assert driver.model.slots[1].ptr == 0x8000 + 2 * STRIDE + 0x200


def test_old_generation_reports_are_ignored():
    driver = started()
    anchored(driver, 1, 0x1000, 0x8000, gen=1)
    report(driver, [(0, 0x8000, 0x9000, 1)])
    driver.cycle()
    slot = driver.model.slots[1]
    assert (slot.ptr, slot.useful) == (0x8000, 2)


def test_mismatch_at_usefulness_one_releases_the_slot():
    driver = started()
    anchored(driver, 1, 0x1000, 0x8000, useful=1)
    report(driver, [(0, 0x8000, 0x9000, 1)])
    driver.cycle()
    assert driver.model.slots[1].valid == 0
    assert driver.model.counters[RELEASES] == 1


def claim(driver, pc, stride=STRIDE, start=0x5000, index=9, tag=0x77):
    driver.model.claim = Claim(pc >> 2, stride, start, index, tag)
    driver.run(2)


def test_claim_takes_the_lowest_free_slot():
    driver = started()
    anchored(driver, 0, 0x1000, 0x8000)
    driver.model.claim = Claim(0x2000 >> 2, STRIDE, 0x5000, 9, 0x77)
    driver.cycle()
    assert driver.model.slots[1].valid == 0
    driver.cycle()
    slot = driver.model.slots[1]
    assert (slot.valid, slot.anchored, slot.ptr, slot.gen, slot.useful, slot.index, slot.ttag) == \
        (1, 0, 0x5000, 1, 2, 9, 0x77)
    assert driver.model.counters[CLAIMS] == 1


def test_slot_count_is_the_specified_setting():
    driver = started()
    assert STREAM_SLOTS == 12
    assert len(driver.model.slots) == 12


def test_claim_clears_the_confirmation():
    driver = started()
    anchored(driver, 1, 0x3000, 0x8000, valid=0, confirmed=1, rseen=1, rlast=0x40, stores=5)
    anchored(driver, 0, 0x1000, 0x8000)
    claim(driver, 0x2000, stride=-24)
    slot = driver.model.slots[1]
    assert (slot.valid, slot.anchored, slot.stride, slot.confirmed, slot.rseen, slot.stores) == (1, 0, -24, 0, 0, 0)


@pytest.mark.parametrize("stride", [STRIDE, 128, -8])
def test_claim_for_a_held_pc_changes_nothing_whatever_the_stride(stride):
    driver = started()
    anchored(driver, 0, 0x1000, 0x8000, ahead=3, useful=3)
    driver.cycle(**rename(0x1000))
    claim(driver, 0x1000, stride=stride)
    slot = driver.model.slots[0]
    assert (slot.anchored, slot.stride, slot.ptr, slot.gen, slot.useful, slot.ahead) == (1, STRIDE, 0x8040, 0, 3, 2)
    assert driver.model.slots[1].valid == 0
    assert (driver.model.counters[CLAIMS], driver.model.counters[CLAIMS_REFUSED]) == (0, 0)


def test_report_acts_in_the_fourth_cycle_after_the_probe():
    driver = started()
    anchored(driver, 2, 0x1000, 0x8000)
    driver.cycle(**probes((0, 0x8000, 2, 3)))
    driver.cycle(**agus((0, 0x8100)))
    driver.run(2)
    assert driver.model.slots[2].ptr == 0x8000
    driver.cycle()
    assert (driver.model.slots[2].ptr, driver.model.slots[2].gen) == (0x8100, 1)


def test_report_counts_against_the_generation_of_the_cycle_it_acts_in():
    driver = started()
    anchored(driver, 2, 0x1000, 0x8000)
    driver.cycle(**probes((0, 0x8000, 2, 3)))
    driver.cycle(**agus((0, 0x8100)), **probes((1, 0x8000, 2, 3)))
    driver.cycle(**agus((1, 0x8300)))
    driver.run(3)
    slot = driver.model.slots[2]
    assert (slot.ptr, slot.gen, slot.useful) == (0x8100, 1, 1)
    assert driver.model.counters[ANCHORS] == 1


def test_unconfirmed_unanchored_slot_ignores_reports():
    driver = started()
    anchored(driver, 1, 0x1000, 0x8000, anchored=0, confirmed=0, gen=1)
    report(driver, [(0, 0x8000, 0x9000, 0x21)])
    driver.cycle()
    slot = driver.model.slots[1]
    assert (slot.anchored, slot.ptr, slot.gen, slot.useful) == (0, 0x8000, 1, 2)
    assert driver.model.counters[ANCHORS] == 0


@pytest.mark.parametrize("actual, useful", [(0x8000, 2), (0x8200, 2)])
def test_confirmed_unanchored_slot_anchors_on_its_first_report(actual, useful):
    driver = started()
    anchored(driver, 1, 0x1000, 0x8000, anchored=0, confirmed=1, gen=1)
    report(driver, [(0, 0x8000, actual, 0x21)])
    driver.cycle()
    slot = driver.model.slots[1]
    assert (slot.anchored, slot.ptr, slot.faddr, slot.gen, slot.useful) == (1, actual, actual, 0, useful)
    assert driver.model.counters[ANCHORS] == 1


def test_refused_claim_ages_the_first_unreferenced_slot():
    driver = started()
    for number in range(STREAM_SLOTS):
        anchored(driver, number, 0x1000 + 4 * number, 0x8000, referenced=int(number in (0, 1, 3)),
                 useful=1 if number == 4 else 2)
    claim(driver, 0x9000)
    slots = driver.model.slots
    assert [slot.useful for slot in slots[:5]] == [2, 2, 1, 2, 1]
    assert [slot.referenced for slot in slots[:4]] == [0, 0, 0, 1]
    assert driver.model.refusal_hand == 3
    claim(driver, 0x9000)
    slots = driver.model.slots
    assert (slots[3].referenced, slots[3].useful, slots[4].valid) == (0, 2, 0)
    assert driver.model.refusal_hand == 5
    assert driver.model.counters[CLAIMS_REFUSED] == 2
    claim(driver, 0x9000)
    assert (driver.model.slots[4].valid, driver.model.slots[4].pc) == (1, 0x9000 >> 2)
    assert driver.model.counters[CLAIMS] == 1


def test_every_slot_referenced_ages_none():
    driver = started()
    for number in range(STREAM_SLOTS):
        anchored(driver, number, 0x1000 + 4 * number, 0x8000)
    claim(driver, 0x9000)
    slots = driver.model.slots
    assert all(slot.referenced == 0 and slot.useful == 2 for slot in slots)
    assert driver.model.refusal_hand == 0


def test_store_counts_two_cycles_after_the_port():
    driver = started()
    anchored(driver, 0, 0x1000, 0x8000, ahead=3, faddr=0x8000 + 3 * STRIDE)
    driver.cycle(**stores((0x8000 + 2 * STRIDE + 4, 2)))
    driver.cycle()
    assert driver.model.slots[0].stores == 0
    driver.cycle()
    assert driver.model.slots[0].stores == 1


def test_stores_in_the_window_release_the_slot_and_clear_its_entry():
    driver = started(store_limit=2)
    anchored(driver, 0, 0x1000, 0x8000, ahead=3, faddr=0x8000 + 3 * STRIDE, index=0x25, ttag=0xBEE)
    driver.model.table[0x25] = TableEntry(1, 0xBEE, 0x123, STRIDE, 6)
    driver.cycle(**stores((0x8000 + 3 * STRIDE, 3)))
    driver.cycle(**stores((0x7FF8, 3)))
    driver.cycle(**stores((0x8000 + 3 * STRIDE - 8, 3)))
    driver.cycle(**stores((0x8000, 0)))
    driver.cycle()
    assert (driver.model.slots[0].valid, driver.model.slots[0].stores) == (1, 1)
    driver.cycle()
    assert driver.model.slots[0].valid == 0
    assert driver.model.unconf == (0x25, 0xBEE)
    assert driver.model.counters[RELEASES] == 1

    # the clear enters r1 at once and writes in r4
    driver.run(3)
    assert driver.model.unconf is None
    assert driver.model.table[0x25].conf == 6
    driver.cycle()
    assert driver.model.table[0x25].conf == 0


def test_store_result_is_dropped_for_a_slot_released_before_it_acts():
    driver = started()
    anchored(driver, 0, 0x1000, 0x8000, ahead=3, faddr=0x8000 + 3 * STRIDE, stores=2)
    driver.cycle(**stores((0x8000, 3)))
    driver.cycle()
    assert driver.model.store_seen[0] == 1
    driver.set_slot(0, valid=0)
    driver.cycle()
    assert (driver.model.slots[0].stores, driver.model.counters[RELEASES]) == (2, 0)


def test_store_result_is_dropped_for_a_slot_claimed_when_it_acts():
    driver = started(store_limit=1)
    anchored(driver, 0, 0x1000, 0x8000, ahead=3, faddr=0x8000 + 3 * STRIDE)
    driver.cycle(**stores((0x8000, 3)))
    driver.cycle()
    driver.set_slot(0, valid=0)
    driver.model.claim_taken = Claim(0x2000 >> 2, STRIDE, 0x5000, 9, 0x77)
    driver.cycle()
    slot = driver.model.slots[0]
    assert (slot.valid, slot.pc, slot.stores) == (1, 0x2000 >> 2, 0)
    driver.cycle()
    assert driver.model.slots[0].valid == 1


def test_stride_zero_slot_clears_fetched0_when_the_store_acts():
    driver = started()
    anchored(driver, 0, 0x1000, 0x30008, stride=0, fetched0=1)
    driver.cycle(**stores((0x3000C, 2)))
    driver.cycle()
    assert driver.model.slots[0].fetched0 == 1
    driver.cycle()
    assert (driver.model.slots[0].fetched0, driver.model.slots[0].stores) == (0, 1)


def test_unanchored_slot_counts_no_stores():
    driver = started(store_limit=1)
    anchored(driver, 0, 0x1000, 0x8000, anchored=0, ahead=2, faddr=0x8080)
    driver.cycle(**stores((0x8000, 3)))
    driver.run(2)
    assert (driver.model.slots[0].valid, driver.model.slots[0].stores) == (1, 0)
