from lap_driver import Driver, rename
from lap_model import REQUESTED, RETURNED, FillEntry

SLOT = dict(valid=1, anchored=1, pc=0x100, ptr=0x40000, faddr=0x40000, stride=64, useful=2)


def waiting_for_idle():
    driver = Driver()
    driver.held["fill_idle"] = 0
    driver.start()
    driver.set_slot(0, **SLOT)
    driver.model.banks[6].entries[3] = FillEntry(REQUESTED, 0x1234)
    return driver


def test_no_fill_request_before_fill_idle():
    driver = waiting_for_idle()
    assert all(outputs["fill_req_valid"] == 0 for outputs in driver.run(20))
    driver.cycle(fill_idle=1)
    first = driver.cycle()
    second = driver.cycle()
    assert (first["fill_req_valid"], second["fill_req_valid"]) == (0, 1)
    assert second["fill_req_addr"] == 0x40000 >> 3


def test_fill_return_while_waiting_for_fill_idle_is_dropped():
    driver = waiting_for_idle()
    response = dict(fill_rsp_valid=1, fill_rsp_id=(6 << 2) | 3, fill_rsp_data=0x55)
    driver.cycle(**response)
    driver.run(3)
    assert driver.model.banks[6].entries[3].state == REQUESTED
    driver.cycle(fill_idle=1, **response)
    driver.run(3)
    assert driver.model.banks[6].entries[3].state == REQUESTED
    driver.cycle(**response)
    driver.cycle()
    assert driver.model.banks[6].entries[3].state == RETURNED


def test_core_reset_takes_effect_two_cycles_after_rst_n():
    driver = Driver()
    driver.start()
    ready = [outputs["fill_rsp_ready"] for outputs in driver.run(2, rst_n=0)]
    ready += [outputs["fill_rsp_ready"] for outputs in driver.run(4, rst_n=0)]
    ready += [outputs["fill_rsp_ready"] for outputs in driver.run(4)]
    assert ready == [1, 1, 0, 0, 0, 0, 0, 0, 1, 1]


def test_core_reset_alone_clears_the_configuration_and_reloads_it():
    driver = Driver()
    driver.start()
    driver.set_slot(0, **SLOT)
    driver.run(4, rst_n=0)
    driver.run(2)
    model = driver.model
    assert (model.config.ctrl, model.slots[0].valid, model.reload_request) == (0, 0, 1)
    assert model.ring_registers[0] == 7
    driver.wait_for(lambda: model.config.ctrl == 7, limit=200)
    assert model.reload_request == 0


def test_ring_reset_alone_returns_prediction_off_to_the_core():
    driver = Driver()
    driver.start()
    driver.set_slot(0, **SLOT)
    driver.reset(core=False)
    assert driver.model.ring_registers[0] == 0
    driver.wait_for(lambda: driver.model.config.ctrl == 0, limit=200)
    assert driver.model.slots[0].valid == 1
    driver.cycle(**rename(0x400))
    assert all(outputs["ren_pred_valid"] == 0 for outputs in driver.run(3))
