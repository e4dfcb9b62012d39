#!/usr/bin/env python3
# usage: patch.py analyse NETLIST LIBERTY_DIR OUT_DIR
#        patch.py plan OUT_DIR
#        patch.py check NETLIST PLAN

import gzip
import json
import random
import re
import sys
from collections import defaultdict, deque
from itertools import combinations
from pathlib import Path

BANKS = 8
PIPES = 3
ENTRIES = 4
SAMPLES = 256
MASK = (1 << SAMPLES) - 1

# registers of a bank that read the merged register of entry 0 as loaded[0], named as in the netlist
PICKS = {"fill_pick[0]", "fill_pick[1]", "fill_pick[2]", "fill_pick[3]"}
CANDIDATE = PICKS | {"fill_fresh"}
LOADED_ROLE = {"waited[0]", "waited[1]", "late[0]", "g_entry[0].u_data_gate"} | CANDIDATE
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"^INV\w*_ASAP7")


def fail(message):
    print(f"patch: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    return cells


def read_functions(directory):
    functions = {}
    outputs = defaultdict(set)
    for path in sorted(Path(directory).glob("asap7sc7p5t_*_SS_*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    return functions, outputs


class Design:
    def __init__(self, cells, functions, outputs):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or (master.startswith("fake") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def combinational(self, name):
        master = self.master(name)
        return any((master, pin) in self.functions for pin in self.cells[name][1]) and not master.startswith(("ICG", "SDF", "DFF", "DHL", "DLL"))

    def output(self, name):
        master, pins = self.cells[name]
        for pin, net in pins.items():
            if (master, pin) in self.functions:
                return pin, net
        return None, None

    def scan_path(self, cell, pin):
        """True for a scan input, and for a buffer or inverter whose loads are all on scan paths: a hold buffer
        that the repair put between a register and the next register's scan input carries only the chain"""
        if pin == "SI":
            return True
        master = self.master(cell)
        if not (BUFFERS.match(master) or INVERTERS.match(master)):
            return False
        loads = self.loads.get(self.output(cell)[1], ())
        return bool(loads) and all(self.scan_path(load, load_pin) for load, load_pin in loads)

    def scan_reached(self, cell, pin):
        """True for a scan input, and for a buffer or inverter from whose output some scan input is reached"""
        if pin == "SI":
            return True
        master = self.master(cell)
        if not (BUFFERS.match(master) or INVERTERS.match(master)):
            return False
        return any(self.scan_reached(load, load_pin) for load, load_pin in self.loads.get(self.output(cell)[1], ()))

    def evaluate(self, net, values, inside):
        if net in values:
            return values[net]
        driver = self.driver.get(net)
        if driver is None or driver[0] not in inside:
            values[net] = random.getrandbits(SAMPLES)
            return values[net]
        name, pin = driver
        master, pins = self.cells[name]
        scope = {}
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                scope[input_pin] = self.evaluate(input_net, values, inside)
        values[net] = eval(self.functions[(master, pin)], {}, scope) & MASK
        return values[net]


def register(design, prefix, name):
    pattern = re.compile(re.escape(prefix + name) + r"\$_\w+$")
    found = [cell for cell in design.cells if pattern.match(cell)]
    if len(found) != 1:
        fail(f"{prefix}{name}: {len(found)} registers in the netlist")
    return found[0]


def endpoint_name(design, cell, prefix):
    master = design.master(cell)
    name = cell[len(prefix):] if cell.startswith(prefix) else "/" + cell
    if master.startswith("ICG"):
        return name.rsplit("/u_icg", 1)[0]
    return name.split("$")[0]


def endpoints(design, net, prefix, cache):
    if net in cache:
        return cache[net]
    found = set()
    for cell, pin in design.loads.get(net, ()):
        if design.combinational(cell):
            found |= endpoints(design, design.output(cell)[1], prefix, cache)
        else:
            found.add(endpoint_name(design, cell, prefix))
    cache[net] = frozenset(found)
    return cache[net]


def in_bank(design, prefix):
    member = {name for name in design.cells if name.startswith(prefix)}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in design.cells.items():
            if name in member or not BUFFERS.match(master) and not INVERTERS.match(master):
                continue
            loads = design.loads.get(design.output(name)[1], [])
            if loads and all(cell in member for cell, pin in loads):
                member.add(name)
                changed = True
    return member


def keyed(design, keys, member):
    support = defaultdict(set)
    for key, net in keys.items():
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            support[current].add(key)
            for cell, pin in design.loads.get(current, ()):
                if cell in member and design.combinational(cell):
                    queue.append(design.output(cell)[1])
    return support


def request_net(design, cone, port, bank, pipe, prefix, rows):
    # the request of a pipe is its port valid and the valid bit of its row (specification, Probe pipeline)
    values = {}
    candidates = sorted({design.output(name)[1] for name in cone} | {port} | rows)
    inside = set()
    queue = deque(candidates)
    while queue:
        driver = design.driver.get(queue.popleft())
        if driver and driver[0] not in inside and design.combinational(driver[0]):
            inside.add(driver[0])
            queue.extend(net for pin, net in design.cells[driver[0]][1].items() if pin != driver[1])
    for net in candidates:
        design.evaluate(net, values, inside)
    row_bits = [values.setdefault(f"prq_row[{pipe * 56 + bank * 7 + bit}]", random.getrandbits(SAMPLES)) for bit in range(7)]
    expected = 0
    for row in range(128):
        flop = register(design, prefix, f"valid[{row}]")
        valid = ~values.setdefault(design.cells[flop][1]["QN"], random.getrandbits(SAMPLES)) & MASK
        match = MASK
        for bit in range(7):
            match &= row_bits[bit] if row >> bit & 1 else ~row_bits[bit] & MASK
        expected |= match & valid
    expected &= values.setdefault(port, random.getrandbits(SAMPLES))
    for net in candidates:
        if values[net] in (expected, ~expected & MASK):
            return {"terms": [[net, values[net] != expected]], "join": "|"}

    # synthesis may split the request and join its parts only in gates that read other pipes or the turn, as in a
    # valid read of two halves ORed inside the grant. The request is then the OR of the fewest literals that imply
    # it, or the AND of the fewest that it implies
    covers = []
    for target, join in ((expected, "|"), (~expected & MASK, "&")):
        literals = {}
        for net in candidates:
            for inverted in (False, True):
                value = ~values[net] & MASK if inverted else values[net]
                if value and not value & ~target:
                    literals.setdefault(value, [net, inverted if join == "|" else not inverted])
        widest = [value for value in literals if not any(other != value and value | other == other for other in literals)]
        covers.append((target, join, literals, sorted(widest, key=lambda value: literals[value])))
    for size in range(2, 5):
        for target, join, literals, widest in covers:
            for chosen in combinations(widest, size):
                union = 0
                for value in chosen:
                    union |= value
                if union == target:
                    return {"terms": [literals[value] for value in chosen], "join": join}
    fail(f"bank {bank} pipe {pipe}: no net of the request cone or the row's valid read, alone or two to four joined, "
         "carries the request")


def request_value(design, request, values, logic):
    value = 0 if request["join"] == "|" else MASK
    for net, inverted in request["terms"]:
        term = design.evaluate(net, values, logic)
        term = ~term & MASK if inverted else term
        value = value | term if request["join"] == "|" else value & term
    return value


def analyse_bank(design, bank):
    prefix = f"g_bank[{bank}].u_bank/"
    member = in_bank(design, prefix)
    cells = design.cells

    def pin_net(cell, pin):
        net = cells[cell][1].get(pin)
        if net is None:
            fail(f"{cell} has no {pin} connection")
        return net

    # keys of the grant: the three port valids, the turn and the held candidate
    keys = {f"valid{pipe}": f"prq_bank[{pipe * 8 + bank}]" for pipe in range(PIPES)}
    for bit in range(2):
        keys[f"turn{bit}"] = pin_net(register(design, prefix, f"turn[{bit}]"), "QN")
    for entry in range(ENTRIES):
        keys[f"pick{entry}"] = pin_net(register(design, prefix, f"fill_pick[{entry}]"), "QN")
    support = keyed(design, keys, member)

    # nets that read one pipe's row and no key, such as its valid read before the port valid joins it
    row_keys = {f"row{pipe}_{bit}": f"prq_row[{pipe * 56 + bank * 7 + bit}]" for pipe in range(PIPES) for bit in range(7)}
    row_support = keyed(design, row_keys, member)

    logic = {name for name in member if design.combinational(name)}

    # nets of the core reset, through its buffers
    resets = {"rst"}
    queue = deque(["rst"])
    while queue:
        for cell, pin in design.loads.get(queue.popleft(), ()):
            if BUFFERS.match(design.master(cell)) and design.output(cell)[1] not in resets:
                resets.add(design.output(cell)[1])
                queue.append(design.output(cell)[1])

    # request cone of each pipe: cells that depend on that port valid and on no other key
    masks = []
    lost_flags = []
    for pipe in range(PIPES):
        key = f"valid{pipe}"
        port = keys[key]
        cone = set()
        for name in member:
            if design.combinational(name):
                net = design.output(name)[1]
                if support.get(net) == {key} and net != port:
                    cone.add(name)
        lost = register(design, prefix, f"p2_lost[{pipe}]")
        gate = design.driver[pin_net(lost, "D")][0]
        while BUFFERS.match(design.master(gate)):
            gate = design.driver[pin_net(gate, "A")][0]
        boundary = defaultdict(list)
        nets = {design.output(name)[1] for name in cone} | {port}
        for net in nets:
            for cell, pin in design.loads.get(net, ()):
                if cell in member and cell not in cone:
                    boundary[net].append((cell, pin))
        rows = {net for net, read in row_support.items()
                if not support.get(net) and {name.split("_")[0] for name in read} == {f"row{pipe}"}
                and design.driver.get(net) and design.driver[net][0] in member}
        request = request_net(design, cone, port, bank, pipe, prefix, rows)

        # the lost flag reads the request unmasked and the other pipes' requests masked, which gives the revision's
        # flag unless its gate takes the probe's own request as granted; such a flag is also set on an aged entry
        own_nets = {port} | {design.output(name)[1] for name in cone}
        mine = {net: 0 for net in resets}
        wanted = request_value(design, request, mine, logic)
        inputs = {}
        for pin, net in cells[gate][1].items():
            if pin != design.output(gate)[0] and net in own_nets:
                inputs[pin] = design.evaluate(net, mine, logic)
        values = {net: value for net, value in mine.items()
                  if net in resets or not (design.driver.get(net) and design.driver[net][0] in logic)}
        values.update({keys[f"valid{other}"]: 0 for other in range(PIPES)})
        for pin, net in cells[gate][1].items():
            if pin != design.output(gate)[0] and net not in own_nets:
                inputs[pin] = design.evaluate(net, values, logic)
        flagged = eval(design.functions[(design.master(gate), design.output(gate)[0])], {}, inputs) & MASK
        if flagged != wanted:
            lost_flags.append({"pipe": pipe, "request": request, "flop": lost})

        # each request net that leaves the cone is replaced, for every reader but the lost flag, by its value with
        # the port valid masked: its cofactor with the valid low while an entry is aged
        for net in sorted(boundary):
            loads = [load for load in boundary[net] if load[0] != gate]
            if not loads:
                continue
            inside = set()
            queue = deque([net])
            while queue:
                current = queue.popleft()
                driver = design.driver.get(current)
                if driver and driver[0] in cone and driver[0] not in inside:
                    inside.add(driver[0])
                    queue.extend(input_net for pin, input_net in cells[driver[0]][1].items() if pin != driver[1])
            value = design.evaluate(net, {port: 0}, cone)
            masks.append({
                "pipe": pipe,
                "net": net,
                "port": port,
                "idle": {0: "0", MASK: "1"}.get(value, "cone"),
                "cone": sorted(inside) if value not in (0, MASK) else [],
                "loads": loads,
            })

    # the candidate registers keep the base revision's lowest returned entry, in which fill_pick[0] is also
    # loaded[0], and an aged entry overrides that candidate wherever the candidate is read
    if any(re.match(re.escape(prefix + "loaded[0]") + r"\$_\w+$", name) for name in cells):
        fail(f"bank {bank}: loaded[0] is a register of its own, and the patch is written for a netlist that merged it")
    merged = register(design, prefix, "fill_pick[0]")
    fresh = register(design, prefix, "fill_fresh")
    cache = {}

    def reached(cell, pin):
        if not design.combinational(cell):
            return {endpoint_name(design, cell, prefix)}
        return endpoints(design, design.output(cell)[1], prefix, cache)

    moves = []

    # readers of the candidate of entries 1 to 3 take the revision's candidate
    for entry in range(1, ENTRIES):
        net = pin_net(register(design, prefix, f"fill_pick[{entry}]"), "QN")
        for cell, pin in design.loads.get(net, ()):
            if not design.scan_path(cell, pin):
                moves.append({"cell": cell, "pin": pin, "to": f"pick_n[{entry}]"})

    # the fill write, and every net of the bank that carries it or its complement while a candidate is held, which
    # is all that the candidate registers' next state needs; synthesis forms it more than once there, as the absence
    # of requests among others. Nets are matched on random values of the bank's inputs and registers
    write = pin_net(prefix + "u_data/u_macro", "we_in")
    values = {}
    for name in sorted(logic):
        design.evaluate(design.output(name)[1], values, logic)
    written = design.evaluate(write, values, logic)
    held = 0
    for entry in range(ENTRIES):
        held |= ~design.evaluate(pin_net(register(design, prefix, f"fill_pick[{entry}]"), "QN"), values, logic) & MASK
    carried = {net: value & held != written & held for net, value in values.items()
               if value & held in (written & held, ~written & held) and design.driver.get(net) and design.driver[net][0] in logic}

    # synthesis may also spread the write over nets of the port valids alone, each implied by the write (or implying
    # its absence), and join them only in a gate that reads a candidate register as well. Such a part read there
    # takes the write itself, which implies every part, so the gate sees exactly the write
    pipes = {f"valid{pipe}" for pipe in range(PIPES)}
    parts = {}
    for net, value in values.items():
        if not support.get(net) or not support[net] <= pipes or net in carried or value & held in (0, held):
            continue
        if not design.driver.get(net) or design.driver[net][0] not in logic:
            continue
        if not written & held & ~value:
            parts[net] = False
        elif not written & held & value:
            parts[net] = True

    # readers of the merged register: the returned flag stays, the candidate moves, a buffer whole where it can
    def split(net, inverted):
        found = []
        whole = True
        for cell, pin in design.loads.get(net, ()):
            if cell.startswith("fill_age_"):
                continue
            if design.scan_path(cell, pin):
                # the chain keeps the register's own output, so a buffer that also feeds it cannot move whole
                whole = False
                continue
            master = design.master(cell)
            move = {"cell": cell, "pin": pin, "to": "pick" if inverted else "pick_n[0]"}
            if BUFFERS.match(master) or INVERTERS.match(master):
                inner, all_moved = split(design.output(cell)[1], inverted ^ bool(INVERTERS.match(master)))
                if all_moved:
                    found.append(move)
                else:
                    found += inner
                    whole = False
                continue
            ends = reached(cell, pin)
            # the busy flag reads it as loaded[0] where a return is taken, and as the candidate beside the write
            beside_write = any(other in carried or other in parts for other in cells[cell][1].values())
            if ends & LOADED_ROLE and ends - LOADED_ROLE <= {"entry_busy[0]"} or ends == {"entry_busy[0]"} and not beside_write:
                whole = False
            else:
                found.append(move)
        return found, whole

    moves += split(pin_net(merged, "QN"), False)[0]

    # the candidate's next state sees no write in the cycle in which another entry is aged and entry 0 stays
    for net, inverted in sorted(carried.items()):
        for cell, pin in design.loads.get(net, ()):
            if cell in logic and not (BUFFERS.match(design.master(cell)) or INVERTERS.match(design.master(cell))):
                ends = reached(cell, pin)
                if ends and ends <= PICKS:
                    moves.append({"cell": cell, "pin": pin, "to": "write_n" if inverted else "write"})
    for net, inverted in sorted(parts.items()):
        for cell, pin in design.loads.get(net, ()):
            if cell in logic and not (BUFFERS.match(design.master(cell)) or INVERTERS.match(design.master(cell))):
                if design.output(cell)[1] in parts or design.output(cell)[1] in carried:
                    continue
                ends = reached(cell, pin)
                if ends and ends <= PICKS:
                    moves.append({"cell": cell, "pin": pin, "to": "write_n" if inverted else "write"})

    # a pin that a move takes over is no reader of its mask
    taken = {(move["cell"], move["pin"]) for move in moves}
    for mask in masks:
        mask["loads"] = [load for load in mask["loads"] if tuple(load) not in taken]
    masks = [mask for mask in masks if mask["loads"]]

    # readers of the fresh flag take the candidate's, formed from the poison flags
    for cell, pin in design.loads.get(pin_net(fresh, "QN"), ()):
        if not design.scan_path(cell, pin):
            moves.append({"cell": cell, "pin": pin, "to": "fresh_n"})

    def qn(name):
        return pin_net(register(design, prefix, name), "QN")

    ports = {"fill_write": write}
    for entry in range(ENTRIES):
        ports[f"loaded_n[{entry}]"] = qn(f"fill_pick[0]") if entry == 0 else qn(f"loaded[{entry}]")
        ports[f"late_n[{entry}]"] = qn(f"late[{entry}]")
        ports[f"pick_n[{entry}]"] = qn(f"fill_pick[{entry}]")
        ports[f"poisoned_n[{entry}]"] = qn(f"poisoned[{entry}]")

    if lost_flags:
        ports["rst"] = max(sorted(resets), key=lambda net: sum(cell in member for cell, pin in design.loads.get(net, ())))

    return {
        "bank": bank,
        "ports": ports,
        "masks": masks,
        "moves": moves,
        "lost": lost_flags,
    }


def pin_of(design, cell, pin):
    return design.cells[cell][1][pin]


def write_bank(result, design, path):
    inputs = {}
    outputs = {}
    body = []

    def source(net):
        if net not in inputs:
            inputs[net] = f"in_{len(inputs)}"
        return inputs[net]

    def sink(key):
        outputs[key] = f"out_{len(outputs)}"
        return outputs[key]

    grouped = defaultdict(dict)
    for port, net in result["ports"].items():
        if port == "rst":
            continue
        name, index = re.match(r"(\w+)(?:\[(\d+)\])?$", port).groups()
        grouped[name][int(index) if index is not None else None] = source(net)
    used = {move["to"] for move in result["moves"]} | {"aged", "aged_n"}
    for port, width in (("aged", 1), ("aged_n", 1), ("pick", 1), ("pick_n", 4), ("write", 1), ("write_n", 1), ("fresh_n", 1)):
        bits = {}
        for index in range(width):
            key = f"{port}[{index}]" if width > 1 else port
            wire = f"patch_{port}_{index}"
            body.append(f"  wire {wire};")
            bits[index if width > 1 else None] = wire
            if key in used:
                body.append(f"  assign {sink(key)} = {wire};")
        grouped["next_" + port if port in ("pick", "pick_n", "write", "write_n", "fresh_n") else port] = bits
    bindings = []
    for name, bits in grouped.items():
        if None in bits:
            bindings.append(f".{name}({bits[None]})")
        else:
            bindings.append(f".{name}({{{', '.join(bits[index] for index in sorted(bits, reverse=True))}}})")
    body.append("  fill_age_patch u_patch (" + ", ".join(bindings) + ");")

    for number, mask in enumerate(result["masks"]):
        value = source(mask["net"])
        output = sink(f"mask[{number}]")
        if mask["idle"] == "0":
            body.append(f"  assign {output} = {value} & patch_aged_n_0;")
        elif mask["idle"] == "1":
            body.append(f"  assign {output} = {value} | patch_aged_0;")
        else:
            local = {}
            for cell in mask["cone"]:
                local[design.output(cell)[1]] = f"cofactor_{number}_{len(local)}"
            for wire in local.values():
                body.append(f"  wire {wire};")
            # the copied gates are written as their functions, so that yosys folds the port valid away
            for cell in mask["cone"]:
                master, pins = design.cells[cell]
                result_pin, result_net = design.output(cell)
                operands = {}
                for pin, input_net in pins.items():
                    if pin == result_pin:
                        continue
                    if input_net == mask["port"]:
                        operands[pin] = "1'b0"
                    elif input_net in local:
                        operands[pin] = local[input_net]
                    else:
                        operands[pin] = source(input_net)
                function = re.sub(r"\b[A-Z]\w*\b", lambda found: operands[found.group(0)], design.functions[(master, result_pin)])
                body.append(f"  assign {local[result_net]} = {function};")
            body.append(f"  assign {output} = patch_aged_0 ? {local[mask['net']]} : {value};")

    # a probe that loses its bank to an aged fill is reported lost
    for flag in result["lost"]:
        old = source(pin_of(design, flag["flop"], "D"))
        terms = [("~" if inverted else "") + source(net) for net, inverted in flag["request"]["terms"]]
        request = "(" + f" {flag['request']['join']} ".join(terms) + ")"
        output = sink(f"lost[{flag['pipe']}]")
        body.append(f"  assign {output} = {old} | patch_aged_0 & ~{source(result['ports']['rst'])} & {request};")

    ports = [f"  input {name}" for name in inputs.values()] + [f"  output {name}" for name in outputs.values()]
    text = "module fill_age_bank (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"
    Path(path).write_text(text)
    return {name: net for net, name in inputs.items()}, {name: key for key, name in outputs.items()}


def analyse(netlist, liberty, out):
    sys.setrecursionlimit(100000)
    random.seed(1)
    functions, outputs = read_functions(liberty)
    design = Design(read_netlist(netlist), functions, outputs)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for bank in range(BANKS):
        result = analyse_bank(design, bank)
        result["inputs"], result["outputs"] = write_bank(result, design, out / f"bank_{bank}.v")
        (out / f"bank_{bank}.json").write_text(json.dumps(result, indent=1))
        print(f"patch: bank {bank}: {len(result['masks'])} request nets masked, {len(result['moves'])} pins moved, "
              f"lost flag set on an aged entry in pipes {[flag['pipe'] for flag in result['lost']]}")


def check(netlist, plan_path):
    """every pin that the plan moves is read by functional logic alone: a moved pin from which a scan input is
    reached through buffers or inverters would hand the chain the patch's signal in place of the register's"""
    design = Design(read_netlist(netlist), *read_functions_cells(netlist))
    bad = []
    moved = 0
    for line in Path(plan_path).read_text().splitlines():
        found = re.match(r"eco_connect \{(.+?)\} (\w+) ", line)
        if not found:
            continue
        cell, pin = found.groups()
        moved += 1
        if cell not in design.cells:
            fail(f"{cell}: moved by the plan, but not in {netlist}")
        if design.scan_reached(cell, pin):
            bad.append(f"{cell}/{pin}")
    if not moved:
        fail(f"{plan_path}: no pin moved")
    if bad:
        fail(f"{len(bad)} moved pins reach a scan input: {', '.join(bad[:5])}")
    print(f"patch: {moved} moved pins, none reaching a scan input")


def read_functions_cells(netlist):
    """outputs and buffer functions for the check, from the cell names alone: every standard cell's output is Y,
    QN or Q, and only buffers and inverters are followed"""
    functions = {}
    outputs = defaultdict(set)
    for master, pins in read_netlist(netlist).values():
        for pin in pins:
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                outputs[master].add(pin)
                if BUFFERS.match(master) or INVERTERS.match(master):
                    functions[(master, pin)] = "A"
    return functions, outputs


def tcl(text):
    return "{" + text + "}"


def plan(out):
    out = Path(out)
    lines = []
    added = 0
    for bank in range(BANKS):
        result = json.loads((out / f"bank_{bank}.json").read_text())
        module = json.loads((out / f"mapped_{bank}.json").read_text())["modules"]["fill_age_bank"]
        stem = f"fill_age_bank{bank}"
        nets = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                nets[entry["bits"][0]] = result["inputs"][port]

        def net_of(bit):
            if isinstance(bit, str):
                fail(f"bank {bank}: the mapped patch ties a pin to {bit}")
            return nets.setdefault(bit, f"{stem}_n{bit}")

        driven = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "output":
                driven[result["outputs"][port]] = net_of(entry["bits"][0])

        # cells of fill_age_patch.v whose outputs nothing reads are left out
        kept = dict(module["cells"])
        while True:
            read = {bit for port, entry in module["ports"].items() if entry["direction"] == "output" for bit in entry["bits"]}
            for cell in kept.values():
                read |= {bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}
            dead = [name for name, cell in kept.items()
                    if all(bits[0] not in read for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output")]
            if not dead:
                break
            for name in dead:
                del kept[name]
        for number, (name, cell) in enumerate(sorted(kept.items())):
            pins = " ".join(f"{pin} {tcl(net_of(bits[0]))}" for pin, bits in sorted(cell["connections"].items()))
            lines.append(f"eco_cell {stem}_{number} {cell['type']} {{{pins}}}")
            added += 1
        for number, mask in enumerate(result["masks"]):
            for cell, pin in mask["loads"]:
                lines.append(f"eco_connect {tcl(cell)} {pin} {tcl(driven[f'mask[{number}]'])}")
        for move in result["moves"]:
            lines.append(f"eco_connect {tcl(move['cell'])} {move['pin']} {tcl(driven[move['to']])}")
        for flag in result["lost"]:
            lines.append(f"eco_connect {tcl(flag['flop'])} D {tcl(driven['lost[' + str(flag['pipe']) + ']'])}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"patch: {added} cells to add")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "analyse":
        analyse(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "plan":
        plan(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        fail("usage: patch.py analyse NETLIST LIBERTY_DIR OUT_DIR | plan OUT_DIR | check NETLIST PLAN")
