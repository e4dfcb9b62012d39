import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from lap_model import (  # noqa: E402
    CTRL, CONF_THRESHOLD, DISTANCE, STORE_LIMIT, STREAM_SLOTS, LapModel, pack,
)

CORE_PERIOD_PS = 1176
RING_PERIOD_PS = 10000
# the offset keeps the two clocks from ever sharing an edge
RING_OFFSET_PS = 500
MASK64 = (1 << 64) - 1


def memory_word(word):
    return (word * 0x9E3779B97F4A7C15 + 0x5DEECE66D) & MASK64


def packet(write, hop, number, data=0):
    return (write << 45) | (hop << 38) | (number << 32) | data


def rename(*pcs):
    return {"ren_valid": (1 << len(pcs)) - 1, "ren_pc": pack(pcs, 48)}


def retire(*loads):
    return {
        "ret_valid": (1 << len(loads)) - 1,
        "ret_pc": pack([pc for pc, _ in loads], 48),
        "ret_addr": pack([addr for _, addr in loads], 48),
    }


def probes(*items):
    valid = addr = size = tag = 0
    for pipe, address, probe_tag, probe_size in items:
        valid |= 1 << pipe
        addr |= address << (48 * pipe)
        size |= probe_size << (2 * pipe)
        tag |= probe_tag << (6 * pipe)
    return {"prb_valid": valid, "prb_addr": addr, "prb_size": size, "prb_tag": tag}


def agus(*items):
    valid = addr = 0
    for pipe, address in items:
        valid |= 1 << pipe
        addr |= address << (48 * pipe)
    return {"agu_valid": valid, "agu_addr": addr}


def stores(*items):
    return {
        "st_valid": (1 << len(items)) - 1,
        "st_addr": pack([addr for addr, _ in items], 48),
        "st_size": pack([size for _, size in items], 2),
    }


class L1:
    def __init__(self, latency=4, ready=None, error=None):
        self.latency = latency
        self.ready = ready or (lambda cycle: True)
        self.error = error or (lambda word: False)
        self.pending = deque()
        self.requests = []
        self.responses = []

    def inputs(self, cycle):
        result = {"fill_req_ready": int(self.ready(cycle))}
        if self.pending and self.pending[0][0] <= cycle:
            _, number, word = self.pending.popleft()
            error = int(self.error(word))
            self.responses.append((cycle, number))
            result.update(fill_rsp_valid=1, fill_rsp_id=number, fill_rsp_data=0 if error else memory_word(word),
                          fill_rsp_error=error)
        return result

    def observe(self, cycle, inputs, outputs):
        if outputs["fill_req_valid"] and inputs["fill_req_ready"]:
            self.requests.append((cycle, outputs["fill_req_addr"], outputs["fill_req_id"]))
            self.pending.append((cycle + self.latency, outputs["fill_req_id"], outputs["fill_req_addr"]))


class Driver:
    def __init__(self, stream_slots=STREAM_SLOTS, l1=None, fill_age_grant=False):
        self.model = LapModel(stream_slots, fill_age_grant)
        self.l1 = l1
        self.time = 0
        self.next_ring_edge = RING_OFFSET_PS
        self.ring_inputs = {}
        self.ring_trace = []
        self.held = {"fill_idle": 1, "fill_req_ready": 1}
        self.reset_end = None
        self.trace = []

    @property
    def n(self):
        return self.model.cycle - self.reset_end

    def cycle(self, **inputs):
        edge = self.time + CORE_PERIOD_PS
        while self.next_ring_edge < edge:
            self.model.ring_step(self.ring_inputs)
            self.ring_trace.append(self.model.ring_outputs())
            self.next_ring_edge += RING_PERIOD_PS
        values = dict(self.held)
        if self.l1 is not None:
            values.update(self.l1.inputs(self.model.cycle))
        values.update(inputs)
        if self.reset_end is None and not self.model.core_in_reset:
            self.reset_end = self.model.cycle
        cycle = self.model.cycle
        outputs = self.model.step(values)
        if self.l1 is not None:
            self.l1.observe(cycle, values, outputs)
        self.trace.append(outputs)
        self.time = edge
        return outputs

    def run(self, cycles, **inputs):
        return [self.cycle(**inputs) for _ in range(cycles)]

    def ring_cycles(self, count=1):
        target = len(self.ring_trace) + count
        while len(self.ring_trace) < target:
            self.cycle()
        return self.ring_trace[-1]

    def ring_access(self, write, number, data=0, hop=0):
        self.ring_inputs = {"ring_in_valid": 1, "ring_in_data": packet(write, hop, number, data)}
        self.ring_cycles()
        self.ring_inputs = {}
        return self.model.ring_outputs()

    def wait_for(self, condition, limit=400):
        for _ in range(limit):
            if condition():
                return
            self.cycle()
        raise AssertionError("condition not reached")

    def configure(self, **fields):
        numbers = {"ctrl": CTRL, "threshold": CONF_THRESHOLD, "distance": DISTANCE, "store_limit": STORE_LIMIT}
        for name, value in fields.items():
            self.ring_access(1, numbers[name], value)
        self.wait_for(lambda: all(getattr(self.model.config, name) == value for name, value in fields.items()))

    def reset(self, core=True, ring=True, ring_cycles=4):
        if ring:
            self.ring_inputs = {"ring_rst_n": 0}
        start = len(self.ring_trace)
        count = 0
        while count < 4 or (ring and len(self.ring_trace) < start + ring_cycles):
            self.cycle(rst_n=0 if core else 1)
            count += 1
        self.ring_inputs = {}
        if core:
            self.reset_end = None
            self.cycle()
            self.cycle()
            assert not self.model.core_in_reset
        while self.model.ring_in_reset:
            self.ring_cycles()

    def set_slot(self, number, **fields):
        slot = self.model.slots[number]
        for name, value in fields.items():
            assert hasattr(slot, name), name
            setattr(slot, name, value)
        self.model.refresh_fetch(number)

    def start(self, ctrl=7, **fields):
        self.reset()
        self.configure(ctrl=ctrl, **fields)
        self.wait_for(lambda: self.model.sweep_count > 128)

