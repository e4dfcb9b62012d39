import pytest

from lap_driver import Driver, agus, probes, rename, retire
from lap_model import ANCHORS, CLAIMS, TRAIN_IGNORED, Claim

PC = 0x1000
STRIDE = 64
BASE = 0x123440


def started():
    driver = Driver()
    driver.start(ctrl=1)
    return driver


def held(driver, number=0, **fields):
    values = dict(valid=1, pc=PC >> 2, ptr=0x8000, faddr=0x8000, stride=STRIDE, useful=2, gen=1, index=9, ttag=0x77,
                  referenced=1)
    values.update(fields)
    driver.set_slot(number, **values)


def test_retire_acts_on_its_slot_at_the_end_of_the_second_cycle():
    driver = started()
    held(driver)
    driver.cycle(**retire((PC, BASE)))
    driver.cycle()
    assert driver.model.slots[0].rseen == 0
    driver.cycle()
    slot = driver.model.slots[0]
    assert (slot.rseen, slot.rlast, slot.confirmed) == (1, BASE, 0)


def test_second_instance_at_the_stride_confirms():
    driver = started()
    held(driver)
    driver.cycle(**retire((PC, BASE)))
    driver.cycle(**retire((PC, BASE + STRIDE)))
    driver.cycle(**retire((0x2000, BASE)))
    assert driver.model.slots[0].confirmed == 0
    driver.cycle()
    slot = driver.model.slots[0]
    assert (slot.confirmed, slot.stride, slot.rlast) == (1, STRIDE, BASE + STRIDE)


def test_differences_use_address_bits_27_to_0():
    driver = started()
    held(driver, stride=-8, rseen=1, rlast=0x4)
    driver.cycle(**retire((PC, 0x7_0000_0000 | 0xFFFFFFC)))
    driver.run(2)
    assert (driver.model.slots[0].confirmed, driver.model.slots[0].rlast) == (1, 0xFFFFFFC)


def test_both_lanes_give_only_their_own_difference():
    driver = started()
    held(driver, rseen=1, rlast=0x40000)
    driver.cycle(**retire((PC, BASE), (PC, BASE + STRIDE)))
    driver.run(2)
    slot = driver.model.slots[0]
    assert (slot.confirmed, slot.stride, slot.rlast, slot.anchored, slot.gen) == (1, STRIDE, BASE + STRIDE, 0, 1)
    assert driver.model.counters[CLAIMS] == 0


def test_one_irregular_instance_only_clears_the_confirmation():
    driver = started()
    held(driver, anchored=1, confirmed=1, rseen=1, rlast=BASE, ahead=2, faddr=0x8080)
    driver.cycle(**retire((PC, BASE + 200)))
    driver.run(2)
    slot = driver.model.slots[0]
    assert (slot.confirmed, slot.stride, slot.anchored, slot.gen, slot.ahead, slot.rlast) == \
        (0, STRIDE, 1, 1, 2, BASE + 200)
    driver.cycle(**retire((PC, BASE + 200 + STRIDE)))
    driver.run(2)
    assert (driver.model.slots[0].confirmed, driver.model.slots[0].stride) == (1, STRIDE)


def test_unconfirmed_difference_restrides_the_slot():
    driver = started()
    held(driver, anchored=1, useful=3, rseen=1, rlast=BASE, ahead=3, faddr=0x80C0, fetched0=0, stores=2,
         ptr=0x8000, gen=0)
    driver.cycle(**retire((PC, BASE - 40)))
    driver.run(2)
    slot = driver.model.slots[0]
    assert (slot.valid, slot.stride, slot.anchored, slot.confirmed, slot.gen, slot.useful) == (1, -40, 0, 0, 1, 2)
    assert (slot.ptr, slot.ahead, slot.faddr, slot.stores, slot.index, slot.ttag) == (0x8000, 0, 0x8000, 2, 9, 0x77)
    assert driver.model.counters[CLAIMS] == 1

    # the third instance confirms the new stride
    driver.cycle(**retire((PC, BASE - 80)))
    driver.run(2)
    assert (driver.model.slots[0].confirmed, driver.model.slots[0].stride) == (1, -40)
    assert driver.model.counters[CLAIMS] == 1


def test_difference_beyond_sixteen_bits_changes_nothing():
    driver = started()
    held(driver, rseen=1, rlast=BASE)
    driver.cycle(**retire((PC, BASE + 0x8000)))
    driver.run(2)
    slot = driver.model.slots[0]
    assert (slot.stride, slot.confirmed, slot.gen, slot.rlast) == (STRIDE, 0, 1, BASE + 0x8000)
    assert driver.model.counters[CLAIMS] == 0


def test_restride_wins_over_a_rename_advance_and_a_report():
    driver = started()
    held(driver, anchored=1, rseen=1, rlast=BASE, ptr=0x8000, gen=0, referenced=0)
    driver.cycle(**probes((0, 0x8000, 0, 3)))
    driver.cycle(**agus((0, 0x9000)))
    driver.cycle(**retire((PC, BASE + 128)))
    driver.cycle(**rename(PC, PC))
    driver.cycle()
    slot = driver.model.slots[0]
    assert (slot.stride, slot.ptr, slot.gen, slot.useful, slot.anchored, slot.referenced) == (128, 0x8000, 1, 2, 0, 1)
    assert driver.model.counters[ANCHORS] == 0


def test_claim_wins_over_a_restride_in_the_same_cycle():
    driver = started()
    held(driver, anchored=1, useful=1, rseen=1, rlast=BASE, gen=0)
    driver.cycle(**probes((0, 0x8000, 0, 3)))
    driver.cycle(**agus((0, 0x9000)))
    driver.cycle()
    driver.cycle(**retire((PC, BASE + 128)))
    driver.cycle()
    assert driver.model.slots[0].valid == 0
    driver.model.claim_taken = Claim(0x5000 >> 2, 24, 0x70000, 3, 0x44)
    driver.cycle()
    slot = driver.model.slots[0]
    assert (slot.valid, slot.pc, slot.stride, slot.ptr, slot.rseen, slot.confirmed) == \
        (1, 0x5000 >> 2, 24, 0x70000, 0, 0)
    assert driver.model.counters[CLAIMS] == 1


def test_compare_result_for_a_released_slot_is_dropped():
    driver = started()
    held(driver, anchored=1, useful=1, rseen=1, rlast=BASE, gen=0)
    driver.cycle(**probes((0, 0x8000, 0, 3)))
    driver.cycle(**agus((0, 0x9000)))
    driver.cycle()
    driver.cycle(**retire((PC, BASE + 128)))
    driver.run(3)
    assert (driver.model.slots[0].valid, driver.model.slots[0].stride) == (0, STRIDE)
    assert driver.model.counters[CLAIMS] == 0


def test_retires_up_to_five_cycles_after_the_claiming_one_are_not_seen():
    pc = 0x400100
    driver = Driver()
    driver.start()
    for j in range(3):
        driver.cycle(**retire((pc, 0x200000 + 64 * j)))
    driver.run(4)
    driver.cycle(**retire((pc, 0x200000 + 64 * 3)))
    driver.run(4)
    driver.cycle(**retire((pc, 0x300000)))
    assert driver.model.slots[0].valid == 0
    driver.cycle(**retire((pc, 0x300100)))
    assert driver.model.slots[0].valid == 1
    driver.run(3)
    slot = driver.model.slots[0]
    assert (slot.rseen, slot.rlast, slot.confirmed, slot.stride) == (1, 0x300100, 0, 64)


@pytest.mark.parametrize("ctrl, in_sweep", [(1, False), (0, False), (7, True)])
def test_retires_are_compared_whether_or_not_they_train(ctrl, in_sweep):
    driver = Driver()
    driver.reset()
    driver.configure(ctrl=ctrl)
    if not in_sweep:
        driver.wait_for(lambda: driver.model.sweep_count > 128)
    assert (driver.model.sweep_count <= 128) == in_sweep
    held(driver, rseen=1, rlast=BASE)
    driver.cycle(**retire((PC, BASE + STRIDE)))
    driver.run(2)
    slot = driver.model.slots[0]
    assert (slot.confirmed, slot.rlast) == (1, BASE + STRIDE)
    assert driver.model.counters[TRAIN_IGNORED] == 1


@pytest.mark.parametrize("confirmed, second, anchors", [(1, BASE + 200, 0), (0, BASE + STRIDE, 1)])
def test_report_needs_the_confirmation_of_the_cycle_it_acts_in(confirmed, second, anchors):
    driver = started()
    held(driver, confirmed=confirmed, rseen=1, rlast=BASE, gen=0)
    driver.cycle(**probes((0, 0x8000, 0, 3)))
    driver.cycle(**agus((0, 0x8400)), **retire((PC, second)))
    driver.run(3)
    slot = driver.model.slots[0]
    assert (slot.confirmed, slot.anchored, slot.ptr, slot.gen) == \
        (1 - confirmed, anchors, 0x8000 + 0x400 * anchors, anchors)
    assert driver.model.counters[ANCHORS] == anchors
