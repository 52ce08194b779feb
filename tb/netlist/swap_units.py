#!/usr/bin/env python3
# Exchange two unit netlists
import json
import sys
from pathlib import Path


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def main():
    if len(sys.argv) != 4:
        print("usage: swap_units.py UNIT_DIR MODULE MODULE")
        sys.exit(2)
    folder = Path(sys.argv[1])
    names = sys.argv[2:4]

    # find the file of each module
    found = {}
    for path in sorted(folder.glob("*.json")):
        netlist = json.loads(path.read_text())
        for name in netlist["modules"]:
            if name in names:
                found[name] = (path, netlist)
    missing = [name for name in names if name not in found]
    if missing:
        print(f"swap_units: no netlist for {', '.join(missing)} in {folder}")
        sys.exit(1)

    # The join needs equal ports, and a swap of equal netlists proves nothing.
    first, second = (found[name][1]["modules"][name] for name in names)
    if ports(first) != ports(second):
        print("swap_units: the two units have different ports")
        sys.exit(1)
    if first["cells"] == second["cells"]:
        print("swap_units: the two units have the same cells")
        sys.exit(1)

    # write each module's contents under the other's name
    for name, other in ((names[0], second), (names[1], first)):
        path, netlist = found[name]
        netlist["modules"][name] = other
        path.write_text(json.dumps(netlist))
        print(f"swap_units: {path.name} now holds the other unit's {len(other['cells'])} cells as {name}")


if __name__ == "__main__":
    main()
