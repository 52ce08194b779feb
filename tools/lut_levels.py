#!/usr/bin/env python3
"""LUT levels between ports and registers in a synthesized ECP5 netlist."""
import argparse
import json
import sys

# combinational cells: input pins to output pins, and the levels they add
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",), 1),
    "TRELLIS_DPR16X4": (("RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"), ("DO[0]", "DO[1]", "DO[2]", "DO[3]"), 1),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",), 1),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",), 1),
}
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
CARRY_OUTPUTS = ("S0", "S1", "COUT")


def pin_bits(cell, pin):
    """Bits of a pin, taking a pin name such as RAD[2] as one bit of RAD."""
    connections = cell["connections"]
    if pin in connections:
        return connections[pin]
    if pin.endswith("]"):
        name, index = pin[:-1].split("[")
        bits = connections.get(name, [])
        if int(index) < len(bits):
            return [bits[int(index)]]
    return []


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if top is None:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        top = tops[0] if tops else next(iter(modules))
    return top, modules[top]


def build(module):
    """Edges between nets with a weight: (levels, carry cells)."""
    edges = {}
    sinks = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            inputs, outputs, weight = COMBINATIONAL[kind]
            for pin in inputs:
                for bit in pin_bits(cell, pin):
                    for out in outputs:
                        for target in pin_bits(cell, out):
                            edges.setdefault(bit, []).append((target, weight, 0, name))
            if kind == "TRELLIS_DPR16X4":
                for pin in ("DI", "WAD", "WRE"):
                    for bit in pin_bits(cell, pin):
                        sinks.setdefault(bit, []).append((name, kind, pin))
        elif kind == "CCU2C":
            for pin in CARRY_INPUTS + ("CIN",):
                for bit in pin_bits(cell, pin):
                    for out in CARRY_OUTPUTS:
                        for target in pin_bits(cell, out):
                            edges.setdefault(bit, []).append((target, 0 if pin == "CIN" else 1, 1, name))
        else:
            # registers, block RAMs and multipliers end a path at every input
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "input" and pin not in ("CLK", "CLKA", "CLKB", "CLKI"):
                    for bit in cell["connections"][pin]:
                        sinks.setdefault(bit, []).append((name, kind, pin))
    return edges, sinks


def forward(edges, starts):
    """Longest levels from the start bits to every reachable bit, with the path's carry count."""
    best = {bit: (0, 0, None) for bit in starts}
    order = []
    visiting = set()
    done = set()

    # order the reachable bits so that every bit follows its drivers
    def visit(bit):
        stack = [(bit, iter(edges.get(bit, ())))]
        visiting.add(bit)
        while stack:
            node, children = stack[-1]
            advanced = False
            for target, _, _, _ in children:
                if target in done or target in visiting:
                    continue
                visiting.add(target)
                stack.append((target, iter(edges.get(target, ()))))
                advanced = True
                break
            if not advanced:
                stack.pop()
                visiting.discard(node)
                done.add(node)
                order.append(node)

    for bit in starts:
        if bit not in done:
            visit(bit)
    for bit in reversed(order):
        if bit not in best:
            continue
        levels, carries, _ = best[bit]
        for target, weight, carry, cell in edges.get(bit, ()):
            candidate = (levels + weight, carries + carry, (bit, cell))
            if target not in best or candidate[:2] > best[target][:2]:
                best[target] = candidate
    return best


def trace(best, bit):
    cells = []
    while best.get(bit) and best[bit][2]:
        bit, cell = best[bit][2]
        cells.append(cell)
    return list(reversed(cells))


def port_bits(module, name):
    if name not in module["ports"]:
        sys.exit(f"lut_levels: no port {name}")
    return module["ports"][name]["bits"]


def register_outputs(module):
    bits = []
    for cell in module["cells"].values():
        if cell["type"] in COMBINATIONAL or cell["type"] == "CCU2C":
            continue
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                bits.extend(cell["connections"][pin])
    for port in module["ports"].values():
        if port["direction"] == "input":
            bits.extend(port["bits"])
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--from-port", action="append", default=[],
                        help="report the deepest register input reached from this input port")
    parser.add_argument("--to-port", action="append", default=[],
                        help="report the deepest path from any register or input into this output port")
    parser.add_argument("--through", nargs=2, action="append", default=[], metavar=("INPUT", "OUTPUT"),
                        help="report the deepest path from one port to another")
    parser.add_argument("--apart", nargs=2, action="append", default=[], metavar=("INPUT", "OUTPUT"),
                        help="fail when the input port reaches the output port at all")
    parser.add_argument("--max-levels", type=int,
                        help="fail when a reported path has more LUT levels or any carry cell")
    arguments = parser.parse_args()
    failures = []

    def judge(text, levels, carries):
        print(text)
        if arguments.max_levels is not None and (levels > arguments.max_levels or carries > 0):
            failures.append(text)

    top, module = load(arguments.netlist, arguments.top)
    edges, sinks = build(module)

    # from an input port into registers
    for port in arguments.from_port:
        best = forward(edges, port_bits(module, port))
        worst = None
        for bit, (levels, carries, _) in best.items():
            for sink in sinks.get(bit, ()):
                if worst is None or (levels, carries) > worst[:2]:
                    worst = (levels, carries, sink, bit)
        if worst is None:
            print(f"{top}: {port} reaches no register")
            failures.append(port)
            continue
        levels, carries, (cell, kind, pin), bit = worst
        judge(f"{top}: {port} -> {kind} {cell}.{pin}: {levels} levels, {carries} CCU2C", levels, carries)
        print("  via " + " ".join(trace(best, bit)))

    # from registers and inputs into an output port
    for port in arguments.to_port:
        best = forward(edges, register_outputs(module))
        worst = max((best.get(bit, (0, 0, None))[:2], bit) for bit in port_bits(module, port))
        (levels, carries), bit = worst
        judge(f"{top}: registers -> {port}: {levels} levels, {carries} CCU2C", levels, carries)
        print("  via " + " ".join(trace(best, bit)))

    # from one port to another
    for source, target in arguments.through:
        best = forward(edges, port_bits(module, source))
        reached = [(best[bit][:2], bit) for bit in port_bits(module, target) if bit in best]
        if not reached:
            print(f"{top}: {source} does not reach {target}")
            continue
        (levels, carries), bit = max(reached)
        judge(f"{top}: {source} -> {target}: {levels} levels, {carries} CCU2C", levels, carries)
        print("  via " + " ".join(trace(best, bit)))

    # ports that must stay apart
    for source, target in arguments.apart:
        best = forward(edges, port_bits(module, source))
        reached = [(best[bit][:2], bit) for bit in port_bits(module, target) if bit in best]
        if reached:
            (levels, carries), bit = max(reached)
            print(f"{top}: {source} reaches {target} through {levels} levels")
            print("  via " + " ".join(trace(best, bit)))
            failures.append(source)
        else:
            print(f"{top}: {source} does not reach {target}")

    if failures:
        print(f"lut_levels: FAIL, {len(failures)} of the paths above exceed {arguments.max_levels} levels")
        sys.exit(1)
    if arguments.max_levels is not None:
        print(f"lut_levels: every path above within {arguments.max_levels} levels")


if __name__ == "__main__":
    main()
