from lap_driver import L1, Driver, agus, memory_word, probes, rename, retire
from lap_model import ANCHORS, CLAIMS, MASK48, PROBE_HITS, RELEASES, buffer_location, table_hash

# pc bit 2 is clear, so the path history stays zero
PC = 0x400100
STRIDE = 64
BASE = 0x200000


def element(j):
    return BASE + j * STRIDE


class Stream:
    def __init__(self):
        self.driver = Driver(l1=L1(latency=4))
        self.driver.start()
        self.model = self.driver.model
        self.index, self.tag = table_hash(PC, 0)

    def learn(self):
        for j in range(3):
            self.driver.cycle(**retire((PC, element(j))))
        self.driver.run(4)

    def claim(self):
        self.driver.cycle(**retire((PC, element(3))))
        states = [(self.model.claim is not None, self.model.slots[0].valid)]
        for _ in range(6):
            self.driver.cycle()
            states.append((self.model.claim is not None, self.model.slots[0].valid))
        return states

    def confirm(self):
        self.driver.cycle(**retire((PC, element(4))))
        self.driver.cycle(**retire((PC, element(5))))
        self.driver.run(2)

    def rename_groups(self):
        first = self.driver.cycle(**rename(PC, PC))
        second = self.driver.cycle(**rename(PC))
        third = self.driver.cycle()
        fourth = self.driver.cycle()
        return [first, second, third, fourth]

    def anchor(self, predicted):
        self.driver.cycle(**probes((0, predicted, 1 << 5, 3)))
        self.driver.cycle(**agus((0, element(20))))
        self.driver.run(2)
        return self.driver.cycle()


def test_table_learns_the_stride():
    stream = Stream()
    stream.learn()
    entry = stream.model.table[stream.index]
    assert (entry.valid, entry.tag, entry.stride, entry.conf) == (1, stream.tag, STRIDE, 1)
    assert entry.last == element(2) & ((1 << 28) - 1)


def test_table_is_written_in_the_fourth_cycle_after_the_retire():
    stream = Stream()
    for j in range(3):
        stream.driver.cycle(**retire((PC, element(j))))
    stream.driver.run(3)
    assert stream.model.table[stream.index].conf == 0
    stream.driver.cycle()
    assert stream.model.table[stream.index].conf == 1


def test_confident_entry_claims_a_slot_at_the_end_of_the_sixth_cycle():
    stream = Stream()
    stream.learn()
    # the claim request is on the trainer's register in T+5 and the slots take it at the end of T+6
    states = stream.claim()
    assert [claim for claim, _ in states] == [False, False, False, False, True, False, False]
    assert [valid for _, valid in states] == [0, 0, 0, 0, 0, 0, 1]
    slot = stream.model.slots[0]
    assert (slot.valid, slot.anchored, slot.pc, slot.stride, slot.ptr, slot.gen, slot.useful) == \
        (1, 0, PC >> 2, STRIDE, element(4), 1, 2)
    assert (slot.index, slot.ttag) == (stream.index, stream.tag)
    assert stream.model.counters[CLAIMS] == 1


def test_unanchored_slot_predicts_two_cycles_after_rename():
    stream = Stream()
    stream.learn()
    stream.claim()
    first, second, third, fourth = stream.rename_groups()
    assert first["ren_pred_valid"] == 0 and second["ren_pred_valid"] == 0
    assert third["ren_pred_valid"] == 0b011
    assert third["ren_pred_addr"] == element(4) | (element(5) << 48)
    assert third["ren_pred_tag"] == 0x20 | (0x20 << 6)
    assert fourth["ren_pred_valid"] == 0b001
    assert fourth["ren_pred_addr"] == element(6)
    assert stream.model.slots[0].ptr == element(7)


def test_retired_instances_confirm_the_claimed_stride():
    stream = Stream()
    stream.learn()
    stream.claim()
    stream.confirm()
    slot = stream.model.slots[0]
    assert (slot.confirmed, slot.stride, slot.rlast, slot.anchored) == (1, STRIDE, element(5), 0)
    assert stream.model.counters[CLAIMS] == 1


def test_first_agu_result_anchors_the_slot():
    stream = Stream()
    stream.learn()
    stream.claim()
    stream.confirm()
    stream.rename_groups()
    result = stream.anchor(element(4))
    slot = stream.model.slots[0]
    assert result["prb_hit"] == 0
    assert (slot.anchored, slot.gen, slot.ptr, slot.ahead <= 1) == (1, 0, element(23), True)
    assert stream.model.counters[ANCHORS] == 1
    assert slot.useful == 2


def test_anchored_stream_runs_ahead_and_hits():
    stream = Stream()
    driver = stream.driver
    stream.learn()
    stream.claim()
    stream.confirm()
    stream.rename_groups()
    stream.anchor(element(4))
    driver.run(30)
    requests = [(word, number) for _, word, number in driver.l1.requests]
    assert [word for word, _ in requests] == [element(23 + k) >> 3 for k in range(8)]
    assert all(number >> 2 == buffer_location(word << 3)[0] for word, number in requests)
    assert stream.model.slots[0].ahead == 8

    predictions = [driver.cycle(**rename(PC, PC, PC)), driver.cycle(), driver.cycle()][2]
    assert predictions["ren_pred_valid"] == 0b111
    addresses = [element(23 + k) for k in range(3)]
    assert predictions["ren_pred_addr"] == addresses[0] | (addresses[1] << 48) | (addresses[2] << 96)
    assert predictions["ren_pred_tag"] == 0

    items = [(pipe, addresses[pipe], 0, 3) for pipe in range(3)]
    driver.cycle(**probes(*items))
    driver.cycle(**agus(*[(pipe, addresses[pipe]) for pipe in range(3)]))
    early = driver.run(2)
    result = driver.cycle()
    assert all(outputs["prb_hit"] == 0 for outputs in early)
    assert result["prb_hit"] == 0b111
    expected = [memory_word(addr >> 3) for addr in addresses]
    assert result["prb_data"] == expected[0] | (expected[1] << 64) | (expected[2] << 128)
    assert stream.model.counters[PROBE_HITS] == 3
    assert stream.model.slots[0].useful == 3

    driver.run(10)
    assert [word for _, word, _ in driver.l1.requests[8:]] == [element(31 + k) >> 3 for k in range(3)]


def rename_and_probe(driver, difference):
    # rename in cycle T, probe with the prediction in T+2 and the AGU address in T+3; returns in T+7
    start = driver.model.cycle
    driver.cycle(**rename(PC))
    driver.cycle()
    outputs = driver.model.core_outputs()
    assert outputs["ren_pred_valid"] & 1
    predicted = outputs["ren_pred_addr"] & MASK48
    tag = outputs["ren_pred_tag"] & 0x3F
    driver.cycle(**probes((0, predicted, tag, 3)))
    driver.cycle(**agus((0, (predicted + difference) & MASK48)))
    while driver.model.cycle < start + 7:
        driver.cycle()


def test_matching_anchor_leaves_usefulness_so_the_second_mismatch_releases():
    stream = Stream()
    driver = stream.driver
    driver.configure(store_limit=0)
    stream.learn()
    stream.claim()
    stream.confirm()
    slot = stream.model.slots[0]
    assert (slot.valid, slot.anchored, slot.confirmed, slot.useful) == (1, 0, 1, 2)

    rename_and_probe(driver, 0)
    slot = stream.model.slots[0]
    assert (slot.anchored, slot.useful, stream.model.counters[ANCHORS]) == (1, 2, 1)
    rename_and_probe(driver, 2 * STRIDE)
    slot = stream.model.slots[0]
    assert (slot.valid, slot.useful, stream.model.counters[ANCHORS]) == (1, 1, 2)
    rename_and_probe(driver, -STRIDE)
    assert stream.model.slots[0].valid == 0
    assert stream.model.counters[RELEASES] == 1

    # words picked before the release leave within two cycles
    driver.run(2)
    requests = len(driver.l1.requests)
    for _ in range(4):
        driver.cycle(**rename(PC))
        driver.cycle()
        assert driver.cycle()["ren_pred_valid"] == 0
    driver.run(30)
    assert len(driver.l1.requests) == requests
