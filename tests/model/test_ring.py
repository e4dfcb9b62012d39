import pytest

from lap_driver import Driver, agus, packet, probes
from lap_model import COUNTER_BASE, PROBES

DEFAULTS = {0x00: 0, 0x01: 2, 0x02: 8, 0x03: 4}


def ring():
    driver = Driver()
    driver.reset()
    return driver


@pytest.mark.parametrize("number, value", sorted(DEFAULTS.items()))
def test_register_defaults(number, value):
    driver = ring()
    out = driver.ring_access(0, number, data=0xDEAD)
    assert out == {"ring_out_valid": 1, "ring_out_data": packet(0, 127, number, value)}


@pytest.mark.parametrize("number", [0x04, 0x0F, 0x20, 0x3F] + list(range(COUNTER_BASE, COUNTER_BASE + 16)))
def test_unlisted_registers_and_counters_read_zero_and_ignore_writes(number):
    driver = ring()
    written = driver.ring_access(1, number, data=0x1234_5678)
    assert written["ring_out_data"] == packet(1, 127, number, 0x1234_5678)
    assert driver.ring_access(0, number)["ring_out_data"] == packet(0, 127, number, 0)


def test_write_reaches_the_register_and_keeps_its_data():
    driver = ring()
    assert driver.ring_access(1, 0x02, data=0xFFFF_FFF5)["ring_out_data"] == packet(1, 127, 0x02, 0xFFFF_FFF5)
    assert driver.ring_access(0, 0x02)["ring_out_data"] == packet(0, 127, 0x02, 0x5)


@pytest.mark.parametrize("hop", [1, 5, 126, 127])
def test_other_hop_counts_pass_with_one_less(hop):
    driver = ring()
    out = driver.ring_access(1, 0x00, data=3, hop=hop)
    assert out == {"ring_out_valid": 1, "ring_out_data": packet(1, hop - 1, 0x00, 3)}
    assert driver.model.ring_registers[0] == 0


def test_node_delays_the_ring_by_one_cycle():
    driver = ring()
    driver.ring_inputs = {"ring_in_valid": 1, "ring_in_data": packet(0, 9, 0x01)}
    first = driver.ring_cycles()
    driver.ring_inputs = {}
    second = driver.ring_cycles()
    assert (first["ring_out_valid"], second["ring_out_valid"]) == (1, 0)


def test_packet_during_ring_reset_is_dropped():
    driver = ring()
    driver.ring_inputs = {"ring_rst_n": 0}
    driver.ring_cycles(2)
    driver.ring_inputs = {"ring_rst_n": 0, "ring_in_valid": 1, "ring_in_data": packet(1, 0, 0x00, 7)}
    out = driver.ring_cycles()
    assert out["ring_out_valid"] == 0
    driver.ring_inputs = {}
    driver.ring_cycles(2)
    assert driver.model.ring_registers[0] == 0
    assert driver.ring_access(1, 0x00, data=7)["ring_out_valid"] == 1
    assert driver.model.ring_registers[0] == 7


def test_counter_reads_return_the_ring_copy():
    driver = ring()
    driver.configure(ctrl=0)
    for _ in range(5):
        driver.cycle(**probes((0, 0x1000, 0, 3)))
    driver.cycle(**agus((0, 0x1000)))
    assert driver.model.counters[PROBES] == 5
    driver.ring_cycles(120)
    assert driver.ring_access(0, COUNTER_BASE + PROBES)["ring_out_data"] & 0xFFFF_FFFF == 5


def test_ring_out_is_low_from_the_first_cycle_in_reset():
    driver = ring()
    driver.ring_inputs = {"ring_rst_n": 0}
    driver.ring_cycles()
    driver.ring_inputs = {"ring_rst_n": 0, "ring_in_valid": 1, "ring_in_data": packet(0, 3, 0x01)}
    driver.ring_cycles()
    assert driver.model.ring_out_valid == 1 and driver.model.ring_in_reset
    assert driver.model.ring_outputs()["ring_out_valid"] == 0
    driver.ring_inputs = {}
    driver.ring_cycles(3)


def test_configuration_is_taken_two_cycles_after_the_synchronized_request():
    driver = ring()
    model = driver.model
    driver.wait_for(lambda: not (model.config_request or model.update_pending or model.config_ack or model.config_seen
                                 or model.config_late or any(model.config_request_sync)), limit=400)
    driver.ring_access(1, 0x00, data=5)
    driver.wait_for(lambda: model.config_request_sync[1] == 1, limit=200)
    driver.cycle()
    driver.cycle()
    assert model.config.ctrl == 0 and model.config_ack == 0
    driver.cycle()
    assert model.config.ctrl == 5 and model.config_ack == 1


def test_core_loads_the_snapshot_a_cycle_ahead_of_its_acknowledge():
    driver = ring()
    driver.configure(ctrl=0)
    model = driver.model
    driver.wait_for(lambda: model.counter_request_sync[1] and not model.counter_seen, limit=400)
    number = model.counter_number
    model.counters[number] = 0x55
    driver.cycle()
    assert model.snapshot == (number, 0x55) and model.counter_ack == 0
    driver.cycle()
    assert model.counter_ack == 1


def test_ring_takes_the_snapshot_a_cycle_after_the_synchronized_acknowledge():
    driver = ring()
    model = driver.model
    driver.wait_for(lambda: model.counter_request and model.counter_ack_sync[1] and not model.counter_ack_seen,
                    limit=400)
    number = model.counter_number
    model.snapshot = (number, 0xABCD)
    driver.ring_cycles()
    assert model.counter_request == 1 and model.counter_copies[number] != 0xABCD
    driver.ring_cycles()
    assert model.counter_request == 0 and model.counter_copies[number] == 0xABCD


def test_ring_copies_the_counter_that_the_snapshot_names():
    driver = ring()
    model = driver.model
    model.counters[7] = 0x1234
    driver.wait_for(lambda: model.counter_request and model.counter_ack_seen, limit=400)
    number = model.counter_number
    model.snapshot = (7, 0x1234)
    driver.ring_cycles()
    assert model.counter_copies[7] == 0x1234
    assert model.counter_number == 8 and number != 7


def test_core_reset_during_a_snapshot_keeps_every_copy_right():
    driver = ring()
    driver.configure(ctrl=0)
    model = driver.model
    driver.wait_for(lambda: model.counter_seen and not model.counter_ack, limit=400)
    driver.run(4, rst_n=0)
    driver.run(2)
    for number in range(16):
        model.counters[number] = 0x100 + number
    driver.ring_cycles(150)
    assert model.counter_copies == [0x100 + number for number in range(16)]
