#!/usr/bin/env python3
# usage: scan_chains.py NETLIST OUT_DIR CELL_MODELS...

import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=~]")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def name(token):
    return token[1:] if token.startswith("\\") else token


def signal(items, at):
    net = name(items[at])
    at += 1
    if at + 2 < len(items) and items[at] == "[" and items[at + 2] == "]":
        net = f"{net}[{items[at + 1]}]"
        at += 3
    return net, at


def declared_pins(items):
    # port declarations and ANSI module headers alike
    direction = None
    depth = 0
    for at, token in enumerate(items):
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth:
            continue
        elif token in ("input", "output", "inout"):
            direction = token
        elif direction and token not in ("logic", "wire", "reg", "signed") and re.match(r"[A-Za-z_\\]", token):
            if at + 1 == len(items) or items[at + 1] in (",", ")"):
                yield name(token), direction


def follow(assigns, net, source):
    # inversions from source to net, or None where the cell is more than a buffer or an inverter
    inversions = 0
    for _ in range(len(assigns) + 1):
        if net == source:
            return inversions
        expression = assigns.get(net)
        if expression and len(expression) == 2 and expression[0] == "~":
            inversions += 1
            expression = expression[1:]
        if not expression or len(expression) != 1:
            return None
        net = name(expression[0])
    return None


# directions and one-input functions of the cell models
def read_models(paths):
    directions = defaultdict(dict)
    single = {}
    module = None
    assigns = {}
    for path in paths:
        for statement in statements(path):
            if not statement:
                continue
            if statement[0] == "module":
                module = name(statement[1])
                assigns = {}
                directions[module].update(declared_pins(statement[2:]))
            elif statement[0] in ("input", "output") and module:
                directions[module].update(declared_pins(statement))
            elif statement[0] == "assign" and module:
                assigns[name(statement[1])] = statement[3:] if statement[2] == "=" else None
            elif statement[0] == "endmodule" and module:
                pins = directions[module]
                inputs = [pin for pin, way in pins.items() if way == "input"]
                outputs = [pin for pin, way in pins.items() if way == "output"]
                if len(inputs) == 1 and len(outputs) == 1:
                    inversions = follow(assigns, outputs[0], inputs[0])
                    if inversions is not None:
                        single[module] = (inputs[0], outputs[0], inversions % 2)
                module = None
    return directions, single


def read_netlist(path, directions):
    masters = {}
    connections = {}
    drivers = {}
    ports = {}
    top = None
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if top is not None:
                fail(f"{path} is not flat: {top} and {name(statement[1])}")
            top = name(statement[1])
        elif head in ("input", "output"):
            width = None
            items = statement[1:]
            if items[0] == "[":
                width = (int(items[1]), int(items[3]))
                items = items[5:]
            for token in items:
                if token == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name(token)}[{bit}]"] = head
                else:
                    ports[name(token)] = head
        elif head in ("wire", "inout", "endmodule"):
            continue
        elif head == "assign":
            target, at = signal(statement, 1)
            if statement[at] != "=":
                fail(f"cannot read 'assign {' '.join(statement[1:])}'")
            if re.match(r"\d", statement[at + 1]):
                drivers[target] = ("assign", statement[at + 1])
            else:
                source, _ = signal(statement, at + 1)
                drivers[target] = ("assign", source)
        else:
            master = name(head)
            instance = name(statement[1])
            if master not in directions:
                fail(f"{instance} is a {master}, which has no cell model")
            masters[instance] = master
            pins = {}
            at = 3
            while at < len(statement) and statement[at] == ".":
                pin = statement[at + 1]
                at += 3
                if statement[at] == ")":
                    at += 1
                elif statement[at] == "{":
                    depth = 0
                    while True:
                        depth += {"{": 1, "}": -1}.get(statement[at], 0)
                        at += 1
                        if depth == 0:
                            break
                    at += 1
                elif re.match(r"\d", statement[at]):
                    pins[pin] = statement[at]
                    at += 2
                else:
                    net, at = signal(statement, at)
                    pins[pin] = net
                    at += 1
                if at < len(statement) and statement[at] == ",":
                    at += 1
            if statement[2] != "(" or at != len(statement) - 1:
                fail(f"cannot read the pins of {instance}")
            connections[instance] = pins
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)
    return top, masters, connections, drivers, ports


def is_scan_flop(master):
    return master.startswith("SDFH")


def clock_port(net, masters, connections, drivers, single, ports):
    # through buffers, inverters and clock gates to a port
    seen = set()
    while net not in seen:
        seen.add(net)
        if ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        master = masters[instance]
        if master in single:
            net = connections[instance].get(single[master][0])
        elif master.startswith("ICG"):
            net = connections[instance].get("CLK")
        else:
            return None
    return None


def main():
    netlist, out = sys.argv[1:3]
    models = sys.argv[3:]
    directions, single = read_models(models)
    if not any(is_scan_flop(master) for master in directions):
        fail("the cell models hold no SDFH")
    top, masters, connections, drivers, ports = read_netlist(netlist, directions)
    if top is None:
        fail(f"{netlist} holds no module")

    outputs = sorted((int(re.match(r"scan_out\[(\d+)\]", port).group(1)) for port in ports
                      if re.match(r"scan_out\[\d+\]$", port)))
    if not outputs or outputs != list(range(len(outputs))):
        fail(f"{netlist} has no scan_out bus")

    # walk each chain backwards from its output
    chains = []
    on_chain = {}
    for index in outputs:
        net = f"scan_out[{index}]"
        flops = []
        buffers = 0
        inversions = 0
        visited = set()
        while True:
            if net == f"scan_in[{index}]":
                break
            if net in visited:
                fail(f"chain {index} loops at net {net}")
            visited.add(net)
            if ports.get(net) == "input":
                fail(f"chain {index} reaches input {net}, not scan_in[{index}]")
            driver = drivers.get(net)
            if driver is None:
                fail(f"chain {index} is broken: net {net} has no driver after {len(flops)} flops")
            instance, pin = driver
            if instance == "assign":
                if re.match(r"\d", pin):
                    fail(f"chain {index} is tied to {pin} after {len(flops)} flops")
                net = pin
                continue
            master = masters[instance]
            if is_scan_flop(master) and pin == "QN":
                if instance in on_chain:
                    fail(f"chain {index} runs into {instance}, already on chain {on_chain[instance]}")
                on_chain[instance] = index
                flops.append(instance)
                inversions += 1
                net = connections[instance].get("SI")
            elif master in single:
                buffers += 1
                inversions += single[master][2]
                net = connections[instance].get(single[master][0])
            else:
                fail(f"chain {index} leaves the scan path at {instance} ({master}, pin {pin}) after {len(flops)} flops")
            if net is None:
                fail(f"chain {index} is broken at {instance}: its input is not connected")
        if not flops:
            fail(f"chain {index} holds no scan flop")
        flops.reverse()
        clocks = {clock_port(connections[flop].get("CLK"), masters, connections, drivers, single, ports)
                  for flop in flops}
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {index} is clocked from {', '.join(sorted(str(clock) for clock in clocks))}")
        clock = clocks.pop()
        expected = "ring_clk" if index == outputs[-1] else "clk"
        if clock != expected:
            fail(f"chain {index} is clocked from {clock}, not {expected}")
        chains.append((index, clock, len(flops), inversions % 2, buffers, flops))

    # every scan flop belongs to a chain
    orphans = sorted(instance for instance, master in masters.items()
                     if is_scan_flop(master) and instance not in on_chain)
    if orphans:
        fail(f"{len(orphans)} scan flops are on no chain, {orphans[0]} first")

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    # functions rather than array parameters, which iverilog does not take
    with open(out / "scan_chains.svh", "w") as header:
        header.write(f"// made by scripts/scan_chains.py from {netlist}\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int SHIFTS = {max(chain[2] for chain in chains) + 256};\n")
        for function, kind, values in (
                ("chain_length", "int", [chain[2] for chain in chains]),
                ("chain_inverted", "bit", [chain[3] for chain in chains]),
                ("chain_ring", "bit", [int(chain[1] == "ring_clk") for chain in chains])):
            header.write(f"\nfunction automatic {kind} {function}(int chain);\n  case (chain)\n")
            for index, value in enumerate(values):
                header.write(f"    {index}: return {value};\n")
            header.write("    default: return 0;\n  endcase\nendfunction\n")
    with open(out / "scan_chains.txt", "w") as table:
        for index, clock, length, inverted, buffers, flops in chains:
            table.write(f"{index} {clock} {length} {'inverted' if inverted else 'true'} {buffers} {flops[0]} {flops[-1]}\n")
    for index, clock, length, inverted, buffers, flops in chains:
        print(f"scan: chain {index} on {clock}: {length} flops, {buffers} buffers between them, "
              f"scan_out {'inverted' if inverted else 'true'}")
    print(f"scan: {len(on_chain)} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
