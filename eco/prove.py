#!/usr/bin/env python3
# usage: prove.py NETLIST LIBERTY_DIR PLAN BANK GOLD OUT_DIR

import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import patch

# top nets that carry a bank's input ports, by the instantiation in kanjira_lap
SHARED = ("prq_tag", "alloc_valid", "alloc_bank", "alloc_entry", "alloc_word", "rsp_valid", "rsp_id", "rsp_data",
          "rsp_error", "stw_valid", "stw_word", "invl_valid", "invl_line", "invl_flush", "rst")

# registers that the patched netlist holds in the base revision's meaning (see fill_age_patch.sv)
RECODED = {"fill_pick", "fill_fresh"}

# registers that the gold netlist holds under two names
ALIASES = {"entry_busy": ["busy"], "late": ["waited"]}


def fail(message):
    print(f"prove: FAIL {message}")
    sys.exit(1)


def port_nets(bank):
    nets = {}
    for pipe in range(3):
        nets[f"prq_bank[{pipe * 8 + bank}]"] = f"prq_valid[{pipe}]"
        for bit in range(7):
            nets[f"prq_row[{pipe * 56 + bank * 7 + bit}]"] = f"prq_row[{pipe * 7 + bit}]"
    return nets


def read_plan(path, bank):
    cells = []
    connects = []
    stem = f"fill_age_bank{bank}_"
    for line in Path(path).read_text().splitlines():
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line.replace("{{", "{").replace("}}", "}"))
        words = [braced or plain for braced, plain in words]
        if not words:
            continue
        if words[0] == "eco_cell" and words[1].startswith(stem):
            pins = re.findall(r"(\w+) \{([^{}]*)\}", line.split(" ", 3)[3])
            cells.append((words[1], words[2], dict(pins)))
        elif words[0] == "eco_connect":
            connects.append((words[1], words[2], words[3]))
    return cells, connects


def gold_ports(path):
    ports = {}
    text = Path(path).read_text()
    text = text[text.index("module gold"):]
    text = text[:text.index("endmodule")]
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;", text, re.M):
        ports[name] = direction
    return ports


def lowest(vector, entry):
    terms = [escaped(f"{vector}[{entry}]")] + [f"~{escaped(f'{vector}[{other}]')}" for other in range(entry)]
    return "(" + " & ".join(terms) + ")"


def fresh_relation(loaded, poisoned, fresh):
    picks = ", ".join(lowest(loaded, entry) for entry in range(3, -1, -1))
    flags = ", ".join(escaped(f"{poisoned}[{entry}]") for entry in range(3, -1, -1))
    returned = ", ".join(escaped(f"{loaded}[{entry}]") for entry in range(3, -1, -1))
    return f"(~|{{{returned}}} | ({fresh} == ~|({{{picks}}} & {{{flags}}})))"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def local(net):
    return escaped("net:" + net)


def main(netlist, liberty, plan, bank, gold, out):
    bank = int(bank)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    sys.setrecursionlimit(100000)
    functions, outputs = patch.read_functions(liberty)
    cells = patch.read_netlist(netlist)
    prefix = f"g_bank[{bank}].u_bank/"

    # the patch, as layout.tcl makes it
    added, connects = read_plan(plan, bank)
    for name, master, pins in added:
        cells[name] = (master, pins)
    for inst, pin, net in connects:
        if inst in cells:
            cells[inst][1][pin] = net
    design = patch.Design(cells, functions, outputs)

    # the bank: its own cells, the patch, and the buffers and inverters that serve only them
    member = {name for name in cells if name.startswith((prefix, f"fill_age_bank{bank}_"))}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in member or not (patch.BUFFERS.match(master) or patch.INVERTERS.match(master)):
                continue
            loads = design.loads.get(design.output(name)[1], [])
            if loads and all(cell in member for cell, pin in loads):
                member.add(name)
                changed = True

    ports = gold_ports(gold)
    named = port_nets(bank)
    for name in design.driver.keys() | design.loads.keys():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SHARED and name not in named:
            named[name] = name

    # inverters and buffers join nets into classes of one signal
    links = {}
    for name, (master, pins) in cells.items():
        if patch.BUFFERS.match(master) or patch.INVERTERS.match(master):
            inverted = bool(patch.INVERTERS.match(master))
            source, sink = pins.get("A"), design.output(name)[1]
            if source and sink:
                links.setdefault(source, []).append((sink, inverted))
                links.setdefault(sink, []).append((source, inverted))

    # a port of the bank first, else a register or macro output of the bank (a hold buffer chain, say)
    def resolve(net, states):
        queue = deque([(net, False)])
        seen = {net: False}
        while queue:
            current, inverted = queue.popleft()
            if current in named:
                return named[current], inverted
            for other, flip in links.get(current, ()):
                if other not in seen:
                    seen[other] = inverted ^ flip
                    queue.append((other, inverted ^ flip))
        for current, inverted in seen.items():
            if current in states:
                return current, inverted
        return None, None

    def register_name(cell):
        local = cell[len(prefix):] if cell.startswith(prefix) else cell
        found = re.fullmatch(r"(.+?)(?:\[(\d+)\])?\$_\w+", local)
        if not found:
            fail(f"bank {bank}: register {cell} has no rtl name")
        return found.groups()

    # gate model: registers and macros become ports named as the gold's
    # buffers of clocks and scan paths stay out of the model
    clocked = {}

    def clock_only(net):
        if net not in clocked:
            clocked[net] = False
            loads = design.loads.get(net, [])
            clocked[net] = bool(loads) and all(
                pin in ("CLK", "clk", "SI", "SE") or (patch.BUFFERS.match(design.master(cell)) or patch.INVERTERS.match(design.master(cell)))
                and clock_only(design.output(cell)[1]) for cell, pin in loads)
        return clocked[net]

    member = {cell for cell in member if not ((patch.BUFFERS.match(design.master(cell)) or patch.INVERTERS.match(design.master(cell)))
                                              and clock_only(design.output(cell)[1]))}

    # cells that drive nothing (a delay buffer of the clock tree left without loads) stay out too
    member = {cell for cell in member if not design.combinational(cell) or design.loads.get(design.output(cell)[1])}

    lines = []
    inputs = set()
    aliased = {}
    states = set()
    recoded = []
    compared = []
    region = set()
    queue = deque(sorted(member))
    inner = set()
    while queue:
        cell = queue.popleft()
        if cell in region:
            continue
        master, pins = cells[cell]
        region.add(cell)
        if master.startswith("fake"):
            macro = "u_data" if "/u_data/" in cell else "u_tag"
            for pin, net in pins.items():
                found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if pin.startswith("rd_out"):
                    inputs.add(f"{macro}.u_macro.{pin}")
                    lines.append(f"  assign {local(net)} = {escaped(f'{macro}.u_macro.{pin}')};")
                    inner.add(net)
                    states.add(net)
                elif pin != "clk":
                    compared.append((f"{macro}.u_macro.{pin}", net))
            continue
        if master.startswith("ICG"):
            gate = cell[len(prefix):].rsplit("/u_icg", 1)[0].replace("/", ".")
            compared.append((f"{gate}.u_icg.ENA", pins["ENA"]))
            continue
        if master.startswith(("SDF", "DFF")):
            name, index = register_name(cell)
            suffix = f"[{index}]" if index is not None else ""
            if name in RECODED:
                # the base revision's meaning: fill_pick[0] is loaded[0], the others the lowest returned entry
                if name == "fill_pick" and index == "0":
                    state = "loaded.q[0]"
                    inputs.add(state)
                    lines.append(f"  assign {local(pins['QN'])} = ~{escaped(state)};")
                    compared.append(("loaded.d[0]", pins["D"]))
                elif name == "fill_pick":
                    inputs.update(f"loaded.q[{entry}]" for entry in range(4))
                    lines.append(f"  assign {local(pins['QN'])} = ~{lowest('loaded.q', int(index))};")
                    recoded.append((f"({{T}} == {lowest('next.loaded.d', int(index))})", pins["D"]))
                elif not any(pin != "SI" and load in member for load, pin in design.loads.get(pins["QN"], ())):
                    # the patch reads the fresh flag from the poison flags, so this register is left to the scan chain
                    continue
                else:
                    inputs.add("gate.fill_fresh")
                    lines.append(f"  assign {local(pins['QN'])} = ~{escaped('gate.fill_fresh')};")
                    recoded.append((fresh_relation("next.loaded.d", "next.poisoned.d", "{T}"), pins["D"]))
                inner.add(pins["QN"])
                states.add(pins["QN"])
                continue
            state = f"{name}.q{suffix}"
            if state not in ports:
                fail(f"bank {bank}: {cell} matches no gold register ({state})")
            inputs.add(state)
            for alias in ALIASES.get(name, []):
                other = f"waited.q[{int(index) * 3 + 2}]" if alias == "waited" else f"{alias}.q{suffix}"
                if other in ports:
                    aliased[other] = state
            lines.append(f"  assign {local(pins['QN'])} = ~{escaped(state)};")
            inner.add(pins["QN"])
            states.add(pins["QN"])
            compared.append((f"{name}.d{suffix}", pins["D"]))
            continue
        out_pin, out_net = design.output(cell)
        if out_pin is None:
            fail(f"bank {bank}: {cell} ({master}) has no output with a function")
        bound = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {escaped(cell.replace('/', '.'))} ({bound});")
        inner.add(out_net)

    # every other net that the region reads is a port of the bank, found through buffers and inverters
    sources = {}
    for cell in region:
        master, pins = cells[cell]
        for pin, net in pins.items():
            if pin in ("CLK", "SE", "SI", "clk") or (cell, pin) == design.driver.get(net) or net in inner:
                continue
            if master.startswith(("SDF", "DFF")) and pin != "D":
                continue
            if master.startswith("ICG") and pin != "ENA":
                continue
            sources[net] = None
    unresolved = []
    for net in sorted(sources):
        port, inverted = resolve(net, states)
        if port in states:
            lines.append(f"  assign {local(net)} = {'~' if inverted else ''}{local(port)};")
            continue
        if port is None or port not in ports:
            unresolved.append(net)
            continue
        inputs.add(port)
        lines.append(f"  assign {local(net)} = {'~' if inverted else ''}{escaped(port)};")
    if unresolved:
        fail(f"bank {bank}: {len(unresolved)} nets reach the bank from outside without a port, first {unresolved[:5]}")

    nets = set(inner) | set(sources)
    for cell in region:
        nets |= set(cells[cell][1].values())
    declared = "\n".join(f"  wire {local(net)};" for net in sorted(nets))
    header = [f"  input {escaped(name)};" for name in sorted(inputs)]
    outputs_ = []
    checks = []
    for name, net in compared:
        if name not in ports or ports[name] != "output":
            fail(f"bank {bank}: gold has no output {name}")
        wire = f"gate_{len(outputs_)}"
        outputs_.append(f"  output {wire};\n  assign {wire} = {local(net)};")
        checks.append((name, wire))
    relations = []
    for relation, net in recoded:
        wire = f"gate_{len(outputs_)}"
        outputs_.append(f"  output {wire};\n  assign {wire} = {local(net)};")
        relations.append((relation, wire, net))
    wires = [wire for _, wire in checks] + [wire for _, wire, _ in relations]
    text = "module gate (" + ", ".join([escaped(name) for name in sorted(inputs)] + wires) + ");\n"
    text += "\n".join(header) + "\n" + declared + "\n" + "\n".join(outputs_) + "\n" + "\n".join(lines) + "\nendmodule\n"
    (out / "gate.v").write_text(text)

    # miter: the gold's inputs drive both, every register, macro pin and clock gate enable is compared, and the
    # registers held in the base meaning are compared with that meaning of the gold's state
    gold_inputs = sorted(name for name, direction in ports.items() if direction == "input")
    free = [name for name in gold_inputs if name not in aliased]
    extra = sorted(name for name in inputs if name not in ports)
    following = sorted({f"{group}.d[{entry}]" for group in ("loaded", "fill_pick", "poisoned", "late") for entry in range(4)} |
                       {f"waited.d[{entry * 3 + bit}]" for entry in range(4) for bit in range(2)} | {"fill_fresh.d"})
    points = len(checks) + len(relations)
    miter = ["module miter (" + ", ".join(escaped(name) for name in free + extra) + ", same, differ, holds, kept);"]
    miter += [f"  input {escaped(name)};" for name in free + extra]
    miter += ["  output same;", f"  output [{points - 1}:0] differ;", "  output holds;", "  output kept;"]
    miter += [f"  wire g_{wire};" for wire in wires] + [f"  wire t_{wire};" for wire in wires]
    miter += [f"  wire {escaped('next.' + bit)};" for bit in following]
    # the tree's clones of a clock gate share its gold enable, so the gold output is taken once and every clone is
    # compared with it
    compared_names = {}
    for name, wire in checks:
        compared_names.setdefault(name, wire)
    connections = [f".{escaped(name)}({escaped(aliased.get(name, name))})" for name in gold_inputs]
    connections += [f".{escaped(name)}(g_{wire})" for name, wire in compared_names.items()]
    connections += [f".{escaped(bit)}({escaped('next.' + bit)})" for bit in following if bit not in compared_names]
    miter.append("  gold u_gold (" + ", ".join(connections) + ");")
    miter.append("  gate u_gate (" + ", ".join(f".{escaped(name)}({escaped(name)})" for name in sorted(inputs)) + ", "
                 + ", ".join(f".{wire}(t_{wire})" for wire in wires) + ");")
    for name, wire in compared_names.items():
        if name in following:
            miter.append(f"  assign {escaped('next.' + name)} = g_{wire};")
    terms = [f"g_{compared_names[name]} != t_{wire}" for name, wire in checks] + [f"!{relation.replace('{T}', 't_' + wire)}" for relation, wire, _ in relations]
    miter.append("  assign differ = {" + ", ".join(reversed(terms)) + "};")
    miter.append("  assign same = ~|differ;")

    def vector(kind, group):
        bits = [f"{group}.{kind}[{entry}]" for entry in range(3, -1, -1)]
        return "{" + ", ".join(escaped(aliased.get(bit, bit)) if kind == "q" else escaped("next." + bit) for bit in bits) + "}"

    for kind, output in (("q", "holds_rtl"), ("d", "kept")):
        counts = []
        for entry in range(3, -1, -1):
            counts += [f"late.{kind}[{entry}]", f"waited.{kind}[{entry * 3 + 1}]", f"waited.{kind}[{entry * 3}]"]
        counts = "{" + ", ".join(escaped(bit) if kind == "q" else escaped("next." + bit) for bit in counts) + "}"
        fresh = escaped("fill_fresh.q") if kind == "q" else escaped("next.fill_fresh.d")
        miter.append(f"  wire {output};")
        miter.append(f"  fill_age_invariant u_{output} (.loaded({vector(kind, 'loaded')}), .pick({vector(kind, 'fill_pick')}), "
                     f".waited({counts}), .fresh({fresh}), .poisoned({vector(kind, 'poisoned')}), .holds({output}));")
    gate_fresh = fresh_relation("loaded.q", "poisoned.q", escaped("gate.fill_fresh")) if "gate.fill_fresh" in inputs else "1'b1"
    miter.append(f"  assign holds = holds_rtl & {gate_fresh};")
    miter.append("endmodule")
    (out / "miter.v").write_text("\n".join(miter) + "\n")
    names = [name for name, _ in compared] + [f"base meaning of {net}" for _, _, net in relations]
    (out / "compared.txt").write_text("\n".join(names) + "\n")
    unmatched = sorted(name for name in gold_inputs if re.search(r"\.q(\[\d+\])?$", name) and name not in inputs
                       and name not in aliased and not name.startswith(("fill_pick.", "fill_fresh.")))
    print(f"prove: bank {bank}: {len(region)} cells, {len(inputs)} inputs, {points} points compared, "
          f"gold registers left free: {unmatched if unmatched else 'none'}")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        fail("usage: prove.py NETLIST LIBERTY_DIR PLAN BANK GOLD OUT_DIR")
    main(*sys.argv[1:])
