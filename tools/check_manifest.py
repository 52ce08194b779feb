#!/usr/bin/env python3
# Pin manifest check
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = ROOT / "constraints" / "pin_manifest.tsv"
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# VCCIO that each standard needs
VCCIO = {"LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVCMOS12": "1.2",
         "LVCMOS15": "1.5"}

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', re.IGNORECASE)


class Check:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"check_manifest: FAIL {message}")


def read_manifest(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: expected 6 tab-separated fields, got {len(fields)}")
        port, direction, site, bank, io_type, frequency = fields
        if port in ports:
            raise ValueError(f"{path}:{number}: port {port} listed twice")
        ports[port] = {"direction": direction, "site": site, "bank": int(bank),
                       "io_type": io_type, "frequency": float(frequency) if frequency else None}
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def read_lpf(path):
    sites, attributes, frequencies = {}, {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if match := LOCATE.match(line):
            sites[match[1]] = match[2]
        elif match := IOBUF.match(line):
            attributes[match[1]] = dict(item.split("=") for item in match[2].split())
        elif match := FREQUENCY.match(line):
            frequencies[match[2]] = float(match[3])
        else:
            raise ValueError(f"{path}:{number}: line not understood: {raw}")
    return sites, attributes, frequencies


def read_database():
    data = json.loads(DATABASE.read_text())
    locations = data["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, location in locations.items():
        key = (location["row"], location["col"], location["pio"])
        pins[pin] = dict(metadata.get(key, {}), **location)
    return pins


def check_lpf(check, manifest, lpf, pins):
    sites, attributes, frequencies = lpf
    print(f"check_manifest: {len(manifest)} ports in the manifest")

    for port, entry in manifest.items():
        check.expect(sites.get(port) == entry["site"],
                     f"{port}: LPF site {sites.get(port)}, manifest {entry['site']}")
        io_type = attributes.get(port, {}).get("IO_TYPE")
        check.expect(io_type == entry["io_type"],
                     f"{port}: LPF IO_TYPE {io_type}, manifest {entry['io_type']}")
        check.expect(frequencies.get(port) == entry["frequency"],
                     f"{port}: LPF frequency {frequencies.get(port)}, manifest {entry['frequency']}")
        pin = pins.get(entry["site"])
        check.expect(pin is not None, f"{port}: site {entry['site']} is not a {PACKAGE} pin")
        if pin is not None:
            check.expect(pin.get("bank") == entry["bank"],
                         f"{port}: site {entry['site']} is in bank {pin.get('bank')}, manifest {entry['bank']}")

    for port in sorted(set(sites) | set(attributes) | set(frequencies)):
        check.expect(port in manifest, f"{port}: in the LPF but not in the manifest")

    used = {}
    for port, entry in manifest.items():
        used.setdefault(entry["site"], []).append(port)
    for site, ports in used.items():
        check.expect(len(ports) == 1, f"site {site} used by {', '.join(ports)}")

    banks = {}
    for port, entry in manifest.items():
        banks.setdefault(entry["bank"], set()).add(VCCIO.get(entry["io_type"], "unknown"))
    for bank, voltages in sorted(banks.items()):
        check.expect(len(voltages) == 1 and "unknown" not in voltages,
                     f"bank {bank} needs VCCIO {', '.join(sorted(voltages))}")
        print(f"check_manifest: bank {bank} VCCIO {', '.join(sorted(voltages))} V")


def check_routed(check, manifest, path, pins):
    design = json.loads(Path(path).read_text())
    by_location = {(pin["row"], pin["col"], pin["pio"]): name for name, pin in pins.items()}
    placed = {}
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_IO":
                continue
            bel = cell["attributes"].get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/PIO([A-D])$", bel)
            if not match:
                check.expect(False, f"{name}: IO cell without a placed PIO ({bel})")
                continue
            site = by_location.get((int(match[2]), int(match[1]), match[3]))
            port = name.removesuffix("$tr_io")
            io_type = cell["attributes"].get("IO_TYPE", cell["parameters"].get("IO_TYPE", ""))
            placed[port] = (site, io_type.strip())
    print(f"check_manifest: {len(placed)} IO cells placed in {path}")
    for port, entry in manifest.items():
        site, io_type = placed.get(port, (None, None))
        check.expect(site == entry["site"], f"{port}: placed at {site}, manifest {entry['site']}")
        check.expect(io_type == entry["io_type"], f"{port}: placed IO_TYPE {io_type}, manifest {entry['io_type']}")
    for port in placed:
        check.expect(port in manifest, f"{port}: placed but not in the manifest")


def main():
    parser = argparse.ArgumentParser(description="Compare the LPF and a routed design with the pin manifest")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--manifest", default=str(MANIFEST))
    parser.add_argument("--json", help="nextpnr --write output to compare as well")
    arguments = parser.parse_args()

    check = Check()
    try:
        manifest = read_manifest(Path(arguments.manifest))
        lpf = read_lpf(Path(arguments.lpf))
        pins = read_database()
        print(f"check_manifest: comparing {arguments.lpf} with {arguments.manifest}")
        check_lpf(check, manifest, lpf, pins)
        if arguments.json:
            check_routed(check, manifest, arguments.json, pins)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_manifest: FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{check.checks - check.failures} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
