from lap_driver import Driver, agus, probes, rename
from lap_model import REQUESTED, RETURNED, FillEntry, buffer_address, buffer_location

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
    outputs = driver.run(3)
    assert [values["fill_req_valid"] for values in outputs] == [0, 0, 1]
    assert outputs[2]["fill_req_addr"] == 0x40000 >> 3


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


def test_outputs_clear_at_the_end_of_the_first_reset_cycle_and_ready_drops_at_once():
    driver = Driver()
    driver.start()
    driver.held["fill_req_ready"] = 0
    driver.set_slot(0, **SLOT)
    addr = buffer_address(3, 12, 0x55)
    bank, row, tag = buffer_location(addr)
    memory = driver.model.banks[bank]
    memory.valid[row], memory.tag[row], memory.data[row] = 1, tag, 0xFEED
    driver.cycle(**probes((1, addr, 0, 3)))
    driver.cycle(**agus((1, addr)))
    driver.cycle(rst_n=0, **rename(SLOT["pc"] << 2))
    driver.cycle(rst_n=0)
    first = driver.cycle(rst_n=0)
    second = driver.cycle(rst_n=0)
    assert driver.model.core_in_reset
    assert (first["prb_hit"], first["prb_data"]) == (0b010, 0xFEED << 64)
    assert (first["ren_pred_valid"], first["ren_pred_addr"], first["ren_pred_tag"]) == (1, 0x40000, 0)
    assert (first["fill_req_valid"], first["fill_rsp_ready"]) == (1, 0)
    assert (second["prb_hit"], second["prb_data"], second["fill_req_valid"], second["fill_rsp_ready"]) == (0, 0, 0, 0)
    assert (second["ren_pred_valid"], second["ren_pred_addr"], second["ren_pred_tag"]) == (0, 0, 0)
