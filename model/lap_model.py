from dataclasses import dataclass, field, replace

MASK28 = (1 << 28) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

STREAM_SLOTS = 12
BANKS = 8
ROWS = 128
FILL_ENTRIES = 4
TABLE_BANKS = 4
TABLE_ENTRIES = TABLE_BANKS * ROWS
FILL_DISTANCE = 8
SWEEP_CYCLES = 128
PIPES = 3
RENAME_LANES = 3
RETIRE_LANES = 2
STORE_LANES = 2

CTRL = 0x00
CONF_THRESHOLD = 0x01
DISTANCE = 0x02
STORE_LIMIT = 0x03
CONFIG_REGISTERS = {CTRL: (3, 0), CONF_THRESHOLD: (3, 2), DISTANCE: (4, 8), STORE_LIMIT: (4, 4)}

COUNTER_BASE = 0x10
(PROBES, PROBE_HITS, PROBE_CONFLICTS, PREDICTIONS,
 FILL_REQUESTS, FILLS_WRITTEN, FILLS_POISONED, FILL_ERRORS,
 FILLS_DELAYED, TRAINS, TRAIN_CONFLICTS, TRAIN_IGNORED,
 CLAIMS, CLAIMS_REFUSED, RELEASES, ANCHORS) = range(16)

RING_HOP_DONE = 127

CORE_INPUTS = {
    "rst_n": 1,
    "prb_valid": 3, "prb_addr": 144, "prb_size": 6, "prb_tag": 18,
    "agu_valid": 3, "agu_addr": 144,
    "fill_req_ready": 1, "fill_rsp_valid": 1, "fill_rsp_id": 5, "fill_rsp_data": 64,
    "fill_rsp_error": 1, "fill_idle": 1,
    "st_valid": 2, "st_addr": 96, "st_size": 4,
    "inv_valid": 1, "inv_addr": 42, "inv_flush": 1,
    "ren_valid": 3, "ren_pc": 144,
    "ret_valid": 2, "ret_pc": 96, "ret_addr": 96,
    "scan_en": 1, "scan_in": 17,
}
RING_INPUTS = {"ring_rst_n": 1, "ring_in_valid": 1, "ring_in_data": 46}
OUTPUTS = {
    "prb_hit": 3, "prb_data": 192,
    "fill_req_valid": 1, "fill_req_addr": 45, "fill_req_id": 5, "fill_rsp_ready": 1,
    "ren_pred_valid": 3, "ren_pred_addr": 144, "ren_pred_tag": 18,
    "ring_out_valid": 1, "ring_out_data": 46,
    "scan_out": 17,
}
INPUT_DEFAULTS = {"rst_n": 1, "ring_rst_n": 1}


def lane(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def pack(values, width):
    result = 0
    for index, value in enumerate(values):
        result |= (value & ((1 << width) - 1)) << (index * width)
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_stride(value):
    return -(1 << 15) <= value < (1 << 15)


def buffer_location(addr):
    bank = ((addr >> 3) ^ (addr >> 6) ^ (addr >> 9) ^ (addr >> 12)) & 7
    row = (addr >> 6) & 0x7F
    tag = (addr >> 13) & ((1 << 35) - 1)
    return bank, row, tag


def buffer_address(bank, row, tag):
    high = (tag << 13) | (row << 6)
    low = (bank ^ (high >> 6) ^ (high >> 9) ^ (high >> 12)) & 7
    return high | (low << 3)


def table_hash(pc, history):
    index = ((pc >> 2) ^ (pc >> 11) ^ history) & 0x1FF
    swapped = ((history & 0xFF) << 8) | (history >> 8)
    tag = ((pc >> 2) ^ (pc >> 18) ^ swapped) & 0xFFFF
    return index, tag


def store_words(addr, size):
    first = addr >> 3
    last = ((addr + (1 << size) - 1) & MASK48) >> 3
    return [first] if first == last else [first, last]


def partial_tag(word):
    return (word >> 10) & 0xFF


@dataclass
class Config:
    ctrl: int = 0
    threshold: int = 2
    distance: int = 8
    store_limit: int = 4

    @property
    def predict(self):
        return bool(self.ctrl & 1)

    @property
    def runahead(self):
        return bool(self.ctrl & 2)

    @property
    def train(self):
        return bool(self.ctrl & 4)

    @property
    def window(self):
        return min(self.distance, FILL_DISTANCE)

    def word(self):
        return self.ctrl | (self.threshold << 3) | (self.distance << 6) | (self.store_limit << 10)

    @classmethod
    def from_word(cls, word):
        return cls(word & 7, (word >> 3) & 7, (word >> 6) & 0xF, (word >> 10) & 0xF)

    @classmethod
    def from_registers(cls, registers):
        return cls(registers[CTRL], registers[CONF_THRESHOLD], registers[DISTANCE], registers[STORE_LIMIT])


@dataclass
class Slot:
    valid: int = 0
    anchored: int = 0
    pc: int = 0
    ptr: int = 0
    stride: int = 0
    confirmed: int = 0
    rlast: int = 0
    rseen: int = 0
    gen: int = 0
    useful: int = 0
    ahead: int = 0
    faddr: int = 0
    fetched0: int = 0
    stopped: int = 0
    stores: int = 0
    index: int = 0
    ttag: int = 0
    referenced: int = 0


FREE, REQUESTED, RETURNED = "free", "requested", "returned"


@dataclass
class FillEntry:
    state: str = FREE
    word: int = 0
    poisoned: int = 0
    data: int = 0
    wait: int = 0


@dataclass
class Bank:
    valid: list = field(default_factory=lambda: [0] * ROWS)
    data: list = field(default_factory=lambda: [0] * ROWS)
    tag: list = field(default_factory=lambda: [0] * ROWS)
    entries: list = field(default_factory=lambda: [FillEntry() for _ in range(FILL_ENTRIES)])


@dataclass
class TableEntry:
    valid: int = 0
    tag: int = 0
    last: int = 0
    stride: int = 0
    conf: int = 0


@dataclass
class Probe:
    valid: int = 0
    addr: int = 0
    size: int = 0
    tag: int = 0
    granted: int = 0
    agu_valid: int = 0
    agu_addr: int = 0
    bank_hit: int = 0
    agu_equal: int = 0
    data: int = 0


@dataclass
class Retire:
    pc: int
    addr: int
    index: int = 0
    tag: int = 0


@dataclass
class TableOp:
    updates: list = field(default_factory=list)
    younger: int = 0
    drop_row: int = None
    clear_index: int = None
    clear_tag: int = 0


@dataclass
class Claim:
    pc: int
    stride: int
    start: int
    index: int
    tag: int


@dataclass
class TableWrite:
    index: int
    entry: TableEntry
    claim: Claim = None
    younger: int = 0


@dataclass
class Report:
    number: int
    gen: int
    agu_valid: int
    equal: int
    difference: int
    hit: int


@dataclass
class FetchFlags:
    ready: int = 0
    self_advance: int = 0
    after_ready: int = 0


@dataclass
class Pick:
    number: int
    after: int
    bank: int
    entry: int
    row: int
    word: int


class LapModel:
    def __init__(self, stream_slots=STREAM_SLOTS, fill_age_grant=False):
        self.stream_slots = stream_slots
        self.fill_age_grant = fill_age_grant
        self.cycle = 0
        self.ring_cycle = 0

        # both reset synchronizers start asserted
        self.core_reset_sync = [1, 1]
        self.ring_reset_sync = [1, 1]

        # crossing synchronizers carry no reset
        self.config_request_sync = [0, 0]
        self.counter_request_sync = [0, 0]
        self.config_ack_sync = [0, 0]
        self.reload_sync = [0, 0]
        self.counter_ack_sync = [0, 0]

        # macro contents survive every reset
        self.banks = [Bank() for _ in range(BANKS)]
        self.table = [TableEntry() for _ in range(TABLE_ENTRIES)]

        self._reset_core()
        self._reset_ring()

    # ports

    @property
    def core_in_reset(self):
        return bool(self.core_reset_sync[1])

    @property
    def ring_in_reset(self):
        return bool(self.ring_reset_sync[1])

    def core_outputs(self):
        head = self.skid[0] if self.skid else None
        values = {
            "prb_hit": pack([hit for hit, _ in self.probe_out], 1),
            "prb_data": pack([data for _, data in self.probe_out], 64),
            "fill_req_valid": int(head is not None),
            "fill_req_addr": head[0] if head else 0,
            "fill_req_id": head[1] if head else 0,
            "fill_rsp_ready": 1,
            "ren_pred_valid": pack([p[0] for p in self.prediction_out], 1),
            "ren_pred_addr": pack([p[1] for p in self.prediction_out], 48),
            "ren_pred_tag": pack([p[2] for p in self.prediction_out], 6),
            "scan_out": 0,
        }
        # ready follows the synchronized reset, every other output clears at the end of the first reset cycle
        if self.core_in_reset:
            values["fill_rsp_ready"] = 0
        return values

    def ring_outputs(self):
        if self.ring_in_reset:
            return {"ring_out_valid": 0, "ring_out_data": 0}
        return {"ring_out_valid": self.ring_out_valid, "ring_out_data": self.ring_out_data}

    def outputs(self):
        return {**self.core_outputs(), **self.ring_outputs()}

    @staticmethod
    def _take(inputs, names):
        inputs = dict(inputs or {})
        unknown = set(inputs) - set(names)
        if unknown:
            raise KeyError(f"not an input of this clock: {sorted(unknown)}")
        result = {}
        for name, width in names.items():
            value = inputs.get(name, INPUT_DEFAULTS.get(name, 0))
            if value < 0 or value >> width:
                raise ValueError(f"{name} does not fit {width} bits")
            result[name] = value
        return result

    def step(self, inputs=None):
        """Return the port values of the current clk cycle, then apply the rising edge that ends it."""
        ins = self._take(inputs, CORE_INPUTS)
        outputs = self.outputs()
        if self.core_in_reset:
            self._reset_core()
        else:
            self._core_cycle(ins)
        self.core_reset_sync = [0 if ins["rst_n"] else 1, self.core_reset_sync[0]]
        self.config_request_sync = [self.config_request, self.config_request_sync[0]]
        self.counter_request_sync = [self.counter_request, self.counter_request_sync[0]]
        self.cycle += 1
        return outputs

    def ring_step(self, inputs=None):
        """The same for one ring_clk cycle. Call both in the order of their rising edges."""
        ins = self._take(inputs, RING_INPUTS)
        outputs = self.outputs()
        if self.ring_in_reset:
            self._reset_ring()
        else:
            self._ring_cycle(ins)
        self.ring_reset_sync = [0 if ins["ring_rst_n"] else 1, self.ring_reset_sync[0]]
        self.config_ack_sync = [self.config_ack, self.config_ack_sync[0]]
        self.reload_sync = [self.reload_request, self.reload_sync[0]]
        self.counter_ack_sync = [self.counter_ack, self.counter_ack_sync[0]]
        self.ring_cycle += 1
        return outputs

    # resets

    def _reset_core(self):
        slots = self.stream_slots
        self.priority = 0
        self.config = Config()
        self.config_seen = 0
        self.config_late = 0
        self.config_ack = 0
        self.reload_request = 1
        self.counter_seen = 0
        self.counter_ack = 0
        self.snapshot = (0, 0)
        self.counters = [0] * 16
        self.fill_idle_seen = 0

        self.rename_port = [None] * RENAME_LANES
        self.prediction_out = [(0, 0, 0)] * RENAME_LANES
        self.slots = [Slot() for _ in range(slots)]
        self.refusal_hand = 0
        self.claim_taken = None
        self.report_port = []
        self.store_seen = [0] * slots
        self.retire_seen = {}
        self.unconf = None

        self.fetch = [FetchFlags() for _ in range(slots)]
        self.moved = [0] * slots
        self.last_pick = slots - 1
        self.picked = None
        self.older = None
        self.entries_seen = [[(0, 0)] * FILL_ENTRIES for _ in range(BANKS)]
        self.skid = []

        self.probe_p1 = [Probe() for _ in range(PIPES)]
        self.probe_p2 = [Probe() for _ in range(PIPES)]
        self.probe_p3 = [Probe() for _ in range(PIPES)]
        self.probe_out = [(0, 0)] * PIPES

        self.store_port = []
        self.inv_port = None
        self.flush_port = 0
        self.fill_port = None
        for bank in self.banks:
            bank.valid = [0] * ROWS
            bank.entries = [FillEntry() for _ in range(FILL_ENTRIES)]

        self.retire_port = [None] * RETIRE_LANES
        self.history = 0
        self.sweep_count = 0
        self.drop_record = [None] * TABLE_BANKS
        self.threshold = Config().threshold
        self.claim_turn = 0xACE1
        self.table_r2 = {}
        self.table_r3 = {}
        self.table_r4 = {}
        self.claim = None

    def _reset_ring(self):
        self.ring_registers = {number: default for number, (_, default) in CONFIG_REGISTERS.items()}
        self.ring_out_valid = 0
        self.ring_out_data = 0
        self.update_pending = 1
        self.config_request = 0
        self.config_word = Config.from_registers(self.ring_registers).word()
        self.counter_request = 0
        self.counter_number = 0
        self.counter_ack_seen = 0
        self.counter_copies = [0] * 16

    # ring domain

    def ring_read(self, number):
        if number in CONFIG_REGISTERS:
            return self.ring_registers[number]
        if COUNTER_BASE <= number < COUNTER_BASE + 16:
            return self.counter_copies[number - COUNTER_BASE]
        return 0

    def _ring_cycle(self, ins):
        registers = dict(self.ring_registers)
        written = False
        out_valid = ins["ring_in_valid"]
        out_data = ins["ring_in_data"]
        if out_valid:
            write = out_data >> 45
            hop = (out_data >> 38) & 0x7F
            number = (out_data >> 32) & 0x3F
            data = out_data & MASK32
            if hop == 0:
                if write and number in CONFIG_REGISTERS:
                    width = CONFIG_REGISTERS[number][0]
                    registers[number] = data & ((1 << width) - 1)
                    written = True
                elif not write:
                    data = self.ring_read(number)
                hop = RING_HOP_DONE
            else:
                hop -= 1
            out_data = (write << 45) | (hop << 38) | (number << 32) | data

        # configuration handshake
        pending = self.update_pending or self.reload_sync[1]
        request = self.config_request
        word = self.config_word
        if self.config_request:
            if self.config_ack_sync[1]:
                request = 0
        elif pending and not self.config_ack_sync[1]:
            request = 1
            word = Config.from_registers(self.ring_registers).word()
            pending = 0

        # counter snapshot handshake, the snapshot is taken a cycle after the acknowledge that qualifies it
        counter_request = self.counter_request
        counter_number = self.counter_number
        if self.counter_request:
            if self.counter_ack_sync[1] and self.counter_ack_seen:
                number, value = self.snapshot
                self.counter_copies[number] = value
                counter_request = 0
                counter_number = (number + 1) % 16
        elif not self.counter_ack_sync[1]:
            counter_request = 1

        self.ring_registers = registers
        self.ring_out_valid = out_valid
        self.ring_out_data = out_data
        self.update_pending = int(pending or written)
        self.config_request = request
        self.config_word = word
        self.counter_request = counter_request
        self.counter_number = counter_number
        self.counter_ack_seen = self.counter_ack_sync[1]

    # core domain

    def _core_cycle(self, ins):
        cfg = self.config
        events = [0] * 16

        # configuration crossing, the word is taken two cycles after the request that qualifies it
        loaded, config_ack, reload_request = cfg, self.config_late, self.reload_request
        if self.config_late and not self.config_ack:
            loaded = Config.from_word(self.config_word)
            reload_request = 0

        # counter crossing, the snapshot is loaded a cycle ahead of the acknowledge
        snapshot = self.snapshot
        if self.counter_request_sync[1] and not self.counter_seen:
            snapshot = (self.counter_number, self.counters[self.counter_number])

        # probe pipes and rename
        probe_out, report_port = self._probe_p3(events)
        probe_p3 = self._probe_p2()
        probe_p2, taken = self._probe_p1(ins, events)
        prediction_out, matches = self._rename(cfg, events)

        # last cycle's pick allocates, then the skid buffer moves
        alloc, advanced = self._allocate()
        skid = list(self.skid)
        if skid and ins["fill_req_ready"]:
            skid.pop(0)
            events[FILL_REQUESTS] += 1
        if alloc is not None:
            bank, entry, word = alloc
            skid.append((word, (bank << 2) | entry))
        picked, last_pick = self._pick(len(skid) < 2)

        # training
        words = [word for addr, size in self.store_port for word in store_words(addr, size)]
        table_r2, history, busy_banks = self._train_r1(cfg, events)

        # confidence clear to the trainer
        unconf_free = self.unconf is None
        if self.unconf is not None and (self.unconf[0] & 3) not in busy_banks:
            index, tag = self.unconf
            table_r2[index & 3] = TableOp(clear_index=index, clear_tag=tag)
            unconf_free = True

        slots, unconf_offer, store_seen, retire_seen, fetch, moved = self._update_slots(
            cfg, matches, words, advanced, events)
        unconf = unconf_offer if unconf_free else self.unconf

        table_r4 = self._train_r3()
        claim, claim_turn = self._train_r4()

        # the engine sees the fill entries a cycle late
        entries_seen = [[(int(entry.state != FREE), (entry.word >> 3) & 0x7F) for entry in bank.entries]
                        for bank in self.banks]
        self._update_banks(taken, words, alloc, events)

        # table write port and sweep
        for write in self.table_r4.values():
            self.table[write.index] = write.entry
        # the count runs one past the sweep, so the first trained retire is on the port in cycle 128
        if self.sweep_count < SWEEP_CYCLES:
            for bank in range(TABLE_BANKS):
                self.table[(self.sweep_count << 2) | bank] = TableEntry()
        if self.sweep_count <= SWEEP_CYCLES:
            self.sweep_count += 1

        # port registers
        self.rename_port = [
            lane(ins["ren_pc"], index, 48) if lane(ins["ren_valid"], index, 1) else None
            for index in range(RENAME_LANES)
        ]
        self.retire_port = [
            Retire(lane(ins["ret_pc"], index, 48), lane(ins["ret_addr"], index, 48))
            if lane(ins["ret_valid"], index, 1) else None
            for index in range(RETIRE_LANES)
        ]
        self.store_port = [
            (lane(ins["st_addr"], index, 48), lane(ins["st_size"], index, 2))
            for index in range(STORE_LANES) if lane(ins["st_valid"], index, 1)
        ]
        self.inv_port = ins["inv_addr"] if ins["inv_valid"] else None
        self.flush_port = ins["inv_flush"]
        self.fill_port = None
        if ins["fill_rsp_valid"] and self.fill_idle_seen:
            self.fill_port = (ins["fill_rsp_id"], ins["fill_rsp_data"], ins["fill_rsp_error"])
        self.probe_p1 = [
            Probe(1, lane(ins["prb_addr"], p, 48), lane(ins["prb_size"], p, 2), lane(ins["prb_tag"], p, 6))
            if lane(ins["prb_valid"], p, 1) else Probe()
            for p in range(PIPES)
        ]

        # commit
        self.probe_out = probe_out
        self.probe_p3 = probe_p3
        self.probe_p2 = probe_p2
        self.prediction_out = prediction_out
        self.report_port = report_port
        self.slots = slots
        self.store_seen = store_seen
        self.retire_seen = retire_seen
        self.unconf = unconf
        self.fetch = fetch
        self.moved = moved
        self.older = self.picked
        self.picked = picked
        self.last_pick = last_pick
        self.entries_seen = entries_seen
        self.skid = skid
        self.history = history
        self.table_r4 = table_r4
        self.table_r3 = self.table_r2
        self.table_r2 = table_r2
        self.claim_taken = self.claim
        self.claim = claim
        self.claim_turn = claim_turn
        self.threshold = cfg.threshold
        self.fill_idle_seen = int(self.fill_idle_seen or ins["fill_idle"])
        self.priority = (self.priority + 1) % PIPES
        self.config, self.config_ack, self.reload_request = loaded, config_ack, reload_request
        self.config_late = self.config_seen
        self.config_seen = self.config_request_sync[1]
        self.snapshot = snapshot
        self.counter_ack = int(self.counter_request_sync[1] and self.counter_seen)
        self.counter_seen = self.counter_request_sync[1]
        self.counters = [(count + event) & MASK32 for count, event in zip(self.counters, events)]

    # probe pipes

    def _probe_p1(self, ins, events):
        taken = [0] * BANKS
        stage = [replace(probe) for probe in self.probe_p1]
        candidates = [[] for _ in range(BANKS)]
        for p, probe in enumerate(stage):
            if not probe.valid:
                continue
            events[PROBES] += 1
            bank, row, _ = buffer_location(probe.addr)
            if self.banks[bank].valid[row]:
                candidates[bank].append(p)
        order = [(self.priority + offset) % PIPES for offset in range(PIPES)]
        for bank, pipes in enumerate(candidates):
            if not pipes:
                continue

            # in the ECO revision an aged fill takes the bank, and every probe on it loses
            if self._aged_entry(bank) is not None:
                events[PROBE_CONFLICTS] += len(pipes)
                continue
            winner = next(p for p in order if p in pipes)
            stage[winner].granted = 1
            taken[bank] = 1
            events[PROBE_CONFLICTS] += len(pipes) - 1
        for p, probe in enumerate(stage):
            probe.agu_valid = lane(ins["agu_valid"], p, 1)
            probe.agu_addr = lane(ins["agu_addr"], p, 48)
        return stage, taken

    def _aged_entry(self, bank):
        if not self.fill_age_grant:
            return None
        return next((e for e, entry in enumerate(self.banks[bank].entries)
                     if entry.state == RETURNED and entry.wait >= 4), None)

    def _probe_p2(self):
        stage = [replace(probe) for probe in self.probe_p2]
        for probe in stage:
            if probe.granted:
                bank, row, tag = buffer_location(probe.addr)
                memory = self.banks[bank]
                probe.bank_hit = int(memory.tag[row] == tag and memory.valid[row])
                probe.data = memory.data[row]
            probe.agu_equal = int(probe.agu_valid and probe.agu_addr == probe.addr)
        return stage

    def _probe_p3(self, events):
        out = []
        reports = []
        for probe in self.probe_p3:
            one_word = (probe.addr & 7) + (1 << probe.size) <= 8
            hit = int(probe.valid and probe.bank_hit and probe.agu_equal and one_word)
            out.append((hit, probe.data if hit else 0))
            events[PROBE_HITS] += hit
            if probe.valid and (probe.tag & 0x1F) < self.stream_slots:
                reports.append(Report(probe.tag & 0x1F, probe.tag >> 5, probe.agu_valid, probe.agu_equal,
                                      (probe.agu_addr - probe.addr) & MASK48, hit))
        return out, reports

    def _slot_reports(self):
        reports = {}
        miss_clear = set()
        for report in self.report_port:
            slot = self.slots[report.number]
            if report.gen != slot.gen:
                continue
            if not report.hit:
                miss_clear.add(report.number)
            if report.agu_valid and slot.valid and report.number not in reports:
                reports[report.number] = report
        return reports, miss_clear

    # rename

    def _rename(self, cfg, events):
        matches = [0] * self.stream_slots
        out = []
        for pc in self.rename_port:
            prediction = (0, 0, 0)
            if pc is not None:
                key = (pc >> 2) & MASK32
                number = next((s for s, slot in enumerate(self.slots) if slot.valid and slot.pc == key), None)
                if number is not None:
                    slot = self.slots[number]
                    k = matches[number]
                    matches[number] += 1
                    if cfg.predict:
                        prediction = (1, (slot.ptr + k * slot.stride) & MASK48, (slot.gen << 5) | number)
                        events[PREDICTIONS] += 1
            out.append(prediction)
        return out, matches

    # run-ahead

    @staticmethod
    def _fetch_flags(slot, cfg, moved=0, last_faddr=None):
        """Registered run-ahead state of a slot as it leaves a cycle."""
        open_window = slot.valid and slot.anchored and cfg.runahead and not slot.stopped
        if not open_window:
            return FetchFlags()
        within = slot.ahead < cfg.window
        if slot.stride == 0:
            return FetchFlags(int(within and not slot.fetched0), 0, 0)
        same_word = (slot.faddr >> 3) == (((slot.faddr - slot.stride) & MASK48) >> 3)

        # the look-ahead offer needs a stride outside -7 to 7 and last cycle's faddr 2^18 bytes from either end
        last_faddr = slot.faddr if last_faddr is None else last_faddr
        clear_of_ends = 0 < (last_faddr >> 18) < (1 << 30) - 1
        after = not moved and not -7 <= slot.stride <= 7 and clear_of_ends and slot.ahead + 1 < cfg.window
        return FetchFlags(int(within and not same_word), int(within and same_word), int(after))

    def refresh_fetch(self, number):
        """Recompute a slot's registered run-ahead state from its fields, as if they had been held a cycle."""
        self.fetch[number] = self._fetch_flags(self.slots[number], self.config)
        self.moved[number] = 0

    def _allocate(self):
        picked = self.picked
        if picked is None:
            return None, None
        moved = self.moved[picked.number]
        advanced = None if moved else picked.number
        if picked.after:
            if moved:
                return None, advanced
            return (picked.bank, picked.entry, self.slots[picked.number].faddr >> 3), advanced
        return (picked.bank, picked.entry, picked.word), advanced

    def _pick(self, room):
        if not (room and self.fill_idle_seen):
            return None, self.last_pick
        recent = [pick for pick in (self.picked, self.older) if pick is not None]
        for offset in range(1, self.stream_slots + 1):
            number = (self.last_pick + offset) % self.stream_slots
            slot = self.slots[number]

            # a slot picked last cycle advances in this one, so it offers the element after its next one
            after = int(self.picked is not None and self.picked.number == number)
            if after:
                ready = self.fetch[number].after_ready
                addr = (slot.faddr + slot.stride) & MASK48
            else:
                ready = self.fetch[number].ready
                addr = slot.faddr
            if not ready:
                continue

            bank, row, _ = buffer_location(addr)
            taken = [busy for busy, _ in self.entries_seen[bank]]
            for pick in recent:
                if pick.bank == bank:
                    taken[pick.entry] = 1
            if all(taken):
                continue
            if any(busy and seen == row for busy, seen in self.entries_seen[bank]):
                continue
            if any(pick.bank == bank and pick.row == row for pick in recent):
                continue
            return Pick(number, after, bank, taken.index(0), row, slot.faddr >> 3), number
        return None, self.last_pick

    # stream slots

    def _window_hit(self, slot, words):
        if not (slot.valid and slot.anchored):
            return False
        if slot.stride == 0:
            return bool(slot.fetched0) and (slot.ptr >> 3) in words
        first, last = slot.ptr >> 3, slot.faddr >> 3
        if slot.stride > 0:
            return any(first <= word < last for word in words)
        return any(last < word <= first for word in words)

    def _retire_compare(self):
        seen = {}
        for retire in self.retire_port:
            if retire is None:
                continue
            key = (retire.pc >> 2) & MASK32
            number = next((s for s, slot in enumerate(self.slots) if slot.valid and slot.pc == key), None)
            if number is not None:
                seen.setdefault(number, []).append(retire.addr & MASK28)
        return seen

    def _confirm(self, slot, addresses):
        if len(addresses) == 2:
            difference = signed(addresses[1] - addresses[0], 28)
        elif slot.rseen:
            difference = signed(addresses[0] - slot.rlast, 28)
        else:
            difference = None
        slot.rlast = addresses[-1]
        slot.rseen = 1
        if difference is None:
            return None
        if difference == slot.stride:
            slot.confirmed = 1
            return None
        if slot.confirmed:
            slot.confirmed = 0
            return None
        return difference if fits_stride(difference) else None

    def _update_slots(self, cfg, matches, words, advanced, events):
        old = self.slots
        new = [replace(slot) for slot in old]
        count = self.stream_slots
        reports, miss_clear = self._slot_reports()
        moved = [0] * count

        # claim
        claim = self.claim_taken
        claimed = None
        passed = set()
        aged = None
        if claim is not None and not any(slot.valid and slot.pc == claim.pc for slot in old):
            claimed = next((s for s in range(count) if not old[s].valid), None)
            if claimed is not None:
                events[CLAIMS] += 1
            else:
                events[CLAIMS_REFUSED] += 1
                for offset in range(count):
                    number = (self.refusal_hand + offset) % count
                    if not old[number].referenced:
                        aged = number
                        self.refusal_hand = (number + 1) % count
                        break
                    passed.add(number)

        unconf_offer = None
        for s in range(count):
            before = old[s]
            slot = new[s]
            n = matches[s]
            if s == claimed:
                new[s] = Slot(valid=1, pc=claim.pc, ptr=claim.start, stride=claim.stride, gen=before.gen ^ 1, useful=2,
                              faddr=claim.start, index=claim.index, ttag=claim.tag)
                moved[s] = 1
                continue
            if not before.valid:
                continue

            slot.referenced = int((before.referenced and s not in passed) or n > 0)
            restride = None
            if s in self.retire_seen:
                restride = self._confirm(slot, self.retire_seen[s])

            useful = before.useful
            advance = int(s == advanced or self.fetch[s].self_advance)
            if restride is not None:
                # a restride keeps the pointer and drops this cycle's rename advance and report
                events[CLAIMS] += 1
                useful = 2
                slot.stride = restride
                slot.anchored = 0
                slot.gen = before.gen ^ 1
                slot.ahead = 0
                slot.faddr = before.ptr
                slot.fetched0 = 0
                slot.stopped = 0
                moved[s] = 1
            else:
                ptr = (before.ptr + n * before.stride) & MASK48
                anchor = False
                report = reports.get(s)
                if report is not None and (before.anchored or before.confirmed):
                    if before.anchored:
                        useful = min(3, useful + 1) if report.equal else useful - 1
                    if not before.anchored or not report.equal:
                        anchor = True
                        ptr = (ptr + report.difference) & MASK48
                slot.ptr = ptr
                if anchor:
                    events[ANCHORS] += 1
                    slot.anchored = 1
                    slot.gen = before.gen ^ 1
                    slot.ahead = 0
                    slot.faddr = ptr
                    slot.stopped = 0
                    slot.fetched0 = 0
                    moved[s] = 1
                else:
                    ahead = before.ahead + advance - n
                    if ahead < 0:
                        slot.ahead = 0
                        slot.faddr = ptr
                        moved[s] = int(before.stride != 0)
                    else:
                        slot.ahead = ahead
                        if advance:
                            # the advance that would wrap stops the slot and keeps faddr
                            faddr = before.faddr + before.stride
                            if faddr < 0 or faddr > MASK48:
                                slot.stopped = 1
                            else:
                                slot.faddr = faddr
                    if before.stride == 0:
                        if advance:
                            slot.fetched0 = 1
                        elif s in miss_clear or self.store_seen[s]:
                            slot.fetched0 = 0
            if s == aged:
                useful -= 1
            slot.useful = max(0, useful)

            store_release = False
            if self.store_seen[s]:
                slot.stores = min(15, before.stores + 1)
                store_release = cfg.store_limit != 0 and slot.stores >= cfg.store_limit
            if store_release or slot.useful == 0:
                slot.valid = 0
                events[RELEASES] += 1
                if store_release and unconf_offer is None:
                    unconf_offer = (before.index, before.ttag)

        # compares and run-ahead state registered for the next cycle
        store_seen = [int(self._window_hit(old[s], words)) for s in range(count)]
        retire_seen = self._retire_compare()
        fetch = [self._fetch_flags(new[s], cfg, moved[s], old[s].faddr) for s in range(count)]
        return new, unconf_offer, store_seen, retire_seen, fetch, moved

    # trainer

    def _train_r1(self, cfg, events):
        ops = {}
        history = self.history
        lanes = [retire for retire in self.retire_port if retire is not None]
        if not lanes:
            return ops, history, set()
        if not (cfg.train and self.sweep_count > SWEEP_CYCLES):
            events[TRAIN_IGNORED] += len(lanes)
            return ops, history, set()
        hashed = []
        for retire in lanes:
            index, tag = table_hash(retire.pc, history)
            hashed.append(Retire(retire.pc, retire.addr, index, tag))
            history = ((history << 1) | ((retire.pc >> 2) & 1)) & 0xFFFF
        first = hashed[0]
        if len(hashed) == 1:
            ops[first.index & 3] = TableOp([first])
            events[TRAINS] += 1
        else:
            second = hashed[1]
            if first.index == second.index and first.tag == second.tag:
                ops[first.index & 3] = TableOp([first, second])
                events[TRAINS] += 2
            elif (first.index & 3) == (second.index & 3):
                ops[first.index & 3] = TableOp([first], drop_row=second.index >> 2)
                events[TRAINS] += 1
                events[TRAIN_CONFLICTS] += 1
            else:
                ops[first.index & 3] = TableOp([first])
                ops[second.index & 3] = TableOp([second], younger=1)
                events[TRAINS] += 2
        return ops, history, set(ops)

    def _train_r3(self):
        writes = {}
        for bank, op in sorted(self.table_r3.items()):
            index = op.clear_index if op.clear_index is not None else op.updates[0].index

            # the write stage and earlier writes give the entry as the older updates left it
            held = self.table_r4.get(bank)
            entry = replace(held.entry if held is not None and held.index == index else self.table[index])

            if op.clear_index is not None:
                if entry.valid and entry.tag == op.clear_tag:
                    entry.conf = 0
                writes[bank] = TableWrite(index, entry)
                continue
            for update in op.updates:
                row = update.index >> 2
                address = update.addr & MASK28
                refresh = self.drop_record[bank] == row
                if refresh:
                    self.drop_record[bank] = None
                if not entry.valid or entry.tag != update.tag:
                    entry = TableEntry(1, update.tag, address, 0, 0)
                elif refresh:
                    entry.last = address
                else:
                    delta = signed(address - entry.last, 28)
                    if delta == entry.stride:
                        entry.conf = min(7, entry.conf + 1)
                    else:
                        entry.conf = 0
                        entry.stride = delta if fits_stride(delta) else 0
                    entry.last = address
            if op.drop_row is not None:
                self.drop_record[bank] = op.drop_row
            last = op.updates[-1]
            start = (last.addr + entry.stride) & MASK48
            claim = Claim((last.pc >> 2) & MASK32, entry.stride, start, last.index, last.tag)
            writes[bank] = TableWrite(index, entry, claim, op.younger)
        return writes

    def _train_r4(self):
        requests = [write for _, write in sorted(self.table_r4.items())
                    if write.claim is not None and write.entry.conf >= self.threshold]
        turn = self.claim_turn
        feedback = ((turn >> 15) ^ (turn >> 13) ^ (turn >> 12) ^ (turn >> 10)) & 1
        shifted = ((turn << 1) | feedback) & 0xFFFF
        if not requests:
            return None, shifted
        if len(requests) == 1:
            return requests[0].claim, shifted
        chosen = next(write for write in requests if write.younger == (turn & 1))
        return chosen.claim, shifted

    # buffer banks

    def _update_banks(self, taken, words, alloc, events):
        inv_line = self.inv_port
        flush = self.flush_port
        clears = [set() for _ in range(BANKS)]
        for word in words:
            bank, row, _ = buffer_location(word << 3)
            clears[bank].add(row)
        if inv_line is not None:
            for bank in range(BANKS):
                clears[bank].add(inv_line & 0x7F)
        if flush:
            clears = [set(range(ROWS)) for _ in range(BANKS)]

        for b, bank in enumerate(self.banks):
            entries = [replace(entry) for entry in bank.entries]

            def matched(entry):
                if flush:
                    return True
                row = (entry.word >> 3) & 0x7F
                for word in words:
                    if buffer_location(word << 3)[0] == b and ((word >> 3) & 0x7F) == row \
                            and partial_tag(word) == partial_tag(entry.word):
                        return True
                return inv_line is not None and (inv_line & 0x7F) == row \
                    and ((inv_line >> 7) & 0xFF) == partial_tag(entry.word)

            match = [entry.state != FREE and matched(entry) for entry in bank.entries]

            # fill write
            sets = {}
            writer = None
            if not taken[b]:
                writer = self._aged_entry(b)
                if writer is None:
                    writer = next((e for e, entry in enumerate(bank.entries) if entry.state == RETURNED), None)
            if writer is not None:
                entry = bank.entries[writer]
                _, row, tag = buffer_location(entry.word << 3)
                if entry.poisoned or match[writer]:
                    clears[b].add(row)
                    events[FILLS_POISONED] += 1
                else:
                    sets[row] = (entry.data, tag)
                    events[FILLS_WRITTEN] += 1
                if entry.wait >= 4:
                    events[FILLS_DELAYED] += 1
                entries[writer] = FillEntry()

            # waiting and poison
            for e, entry in enumerate(bank.entries):
                if e == writer:
                    continue
                if entry.state == RETURNED:
                    entries[e].wait = min(7, entry.wait + 1)
                if match[e]:
                    entries[e].poisoned = 1

            # fill return
            if self.fill_port is not None and (self.fill_port[0] >> 2) == b:
                number, data, error = self.fill_port
                e = number & 3
                if bank.entries[e].state == REQUESTED:
                    if error:
                        entries[e] = FillEntry()
                        events[FILL_ERRORS] += 1
                    else:
                        entries[e].state = RETURNED
                        entries[e].data = data
                        entries[e].wait = 0

            # allocation
            if alloc is not None and alloc[0] == b:
                entries[alloc[1]] = FillEntry(REQUESTED, alloc[2])

            # macros and valid flops, a clear beats a set
            for row, (data, tag) in sets.items():
                bank.data[row] = data
                bank.tag[row] = tag
                bank.valid[row] = 1
            for row in clears[b]:
                bank.valid[row] = 0
            bank.entries = entries
