import random

from lap_driver import Driver
from lap_model import buffer_address, buffer_location


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def test_fields_follow_the_address_bits():
    rng = random.Random(7)
    for _ in range(2000):
        addr = rng.getrandbits(48)
        bank = bits(addr, 5, 3) ^ bits(addr, 8, 6) ^ bits(addr, 11, 9) ^ bits(addr, 14, 12)
        assert buffer_location(addr) == (bank, bits(addr, 12, 6), bits(addr, 47, 13))


def test_bank_row_and_tag_give_back_the_word():
    rng = random.Random(11)
    samples = [rng.getrandbits(48) for _ in range(5000)] + [0, (1 << 48) - 1, 0x7FF8, 0x8000]
    for addr in samples:
        assert buffer_address(*buffer_location(addr)) == addr & ~7


def test_map_is_one_to_one_over_a_region():
    seen = {}
    for word in range(1 << 15):
        key = buffer_location(word << 3)
        assert key not in seen
        seen[key] = word


def test_line_spans_all_banks_on_one_row():
    rng = random.Random(3)
    for _ in range(200):
        line = rng.getrandbits(42) << 6
        places = [buffer_location(line + 8 * word) for word in range(8)]
        assert sorted(bank for bank, _, _ in places) == list(range(8))
        assert len({row for _, row, _ in places}) == 1


def test_power_of_two_strides_use_every_bank():
    for shift in range(6, 13):
        stride = 1 << shift
        for base in (0, 0x12345 << 15, 0x7FFF << 20):
            assert {buffer_location(base + k * stride)[0] for k in range(8)} == set(range(8)), stride


def test_fill_id_names_the_bank_of_the_word():
    driver = Driver()
    driver.start()
    requests = []
    for number, base in enumerate((0x10000, 0x23448, 0x7FF00)):
        driver.set_slot(number, valid=1, anchored=1, pc=number, ptr=base, faddr=base, stride=520, useful=2)
    for _ in range(40):
        outputs = driver.cycle()
        if outputs["fill_req_valid"]:
            requests.append((outputs["fill_req_addr"], outputs["fill_req_id"]))
    assert len(requests) >= 12
    for word, number in requests:
        assert number >> 2 == buffer_location(word << 3)[0]
