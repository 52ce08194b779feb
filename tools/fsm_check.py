#!/usr/bin/env python3
# State machines that synthesis extracted without a reset
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^(\d+(?:\.\d+)*)\. Executing (\S+) pass")
NAME = r"(\S+)"
QUOTED = r"`(.*)'"

# lines of each pass of the fsm script, anything else is refused
DETECT = [
    ("found", re.compile(rf"^Found FSM state register {NAME}\.$")),
    ("skip", re.compile(rf"^Not marking {NAME} as FSM state register:$")),
    ("reason", re.compile(r"^    (Register is connected to module port|Users of register don't seem to benefit "
                          r"from recoding|Register has an initialization value|Circuit seems to be "
                          r"self-resetting)\.$")),
    ("forced", re.compile(rf"^FSM state register {NAME} already has fsm_encoding attribute\.$")),
    ("forced", re.compile(rf"^Warning: Regarding the user-specified fsm_encoding attribute on {NAME}:$")),
    ("init_ignored", re.compile(r"^    Initialization value on FSM state register is ignored\. "
                                r"Possible simulation-synthesis mismatch!$")),
    ("reason", re.compile(r"^    (Forcing FSM recoding on module port might result in larger circuit|Users of state "
                          r"reg look like FSM recoding might result in larger circuit)\.$")),
    ("reason", re.compile(r"^    (Doesn't look like a proper FSM|FSM seems to be self-resetting)\. "
                          r"Possible simulation-synthesis mismatch!$")),
    ("reason", re.compile(rf"^Warning: Removing fsm_encoding attribute from 1-bit net: {NAME}$")),
    ("reason", re.compile(r"^Warning: logic loop in mux tree at signal .* in module \S+\.$")),
]
EXTRACT = [
    ("extract", re.compile(rf"^Extracting FSM {QUOTED} from module {QUOTED}\.$")),
    ("register", re.compile(r"^  found (\$dff|\$adff) cell for state register: .*$")),
    ("reset", re.compile(r"^  found reset state: (\S+) \((from async reset|guessed from mux tree)\)$")),
    ("failed", re.compile(r"^  fsm extraction failed: .*\.$")),
    ("detail", re.compile(r"^  (root of input selection tree|found ctrl input|found ctrl output|found state code|"
                          r"ctrl inputs|ctrl outputs): .*$")),
    ("detail", re.compile(r"^  found (\d+ combined drivers|no driver) for state signal .*\.$")),
    ("detail", re.compile(r"^  unexpected cell type \S+ \(.*\) found in state selection tree\.$")),
    ("detail", re.compile(r"^  transition: .* -> .*$")),
]
OPTIMIZE = [
    ("detail", re.compile(rf"^Optimizing FSM {QUOTED} from module {QUOTED}\.$")),
    ("detail", re.compile(r"^  Removing (unreachable state|unused output signal|unused input signal) .*\.$")),
    ("detail", re.compile(r"^  Optimize handling of signal .* that is connected to "
                          r"(inputs \d+ and \d+|input \d+ and output \d+)\.$")),
    ("detail", re.compile(r"^  Merging pattern \S+ and \S+ from group \(\d+ \d+ \S+\)\.$")),
]
CLEAN = [
    ("detail", re.compile(r"^Finding unused cells or wires in module .*\.\.$")),
    ("detail", re.compile(r"^Removed \d+ unused cells and \d+ unused wires\.$")),
    ("detail", re.compile(r"^<suppressed ~\d+ debug messages>$")),
]
RECODE = [
    ("recode", re.compile(rf"^Recoding FSM {QUOTED} from module {QUOTED} using {QUOTED} encoding:$")),
    ("encoding", re.compile(r"^  mapping auto encoding to `(\S+)` for this FSM\.$")),
    ("detail", re.compile(r"^  (nothing to do for encoding `\S+'|existing encoding is already a packed "
                            r"binary encoding|unknown encoding `\S+': using auto instead)\.$")),
    ("detail", re.compile(r"^  [01xz-]+ -> [01xz-]+$")),
]
INFO = [
    ("info_module", re.compile(rf"^FSM {QUOTED} from module `(.*)':$")),
    ("info", re.compile(r"^  Information on FSM (\S+) \((.*)\):$")),
    ("info_reset", re.compile(r"^ +\d+: +\S+  <RESET STATE>$")),
    ("detail", re.compile(r"^-+$")),
    ("detail", re.compile(r"^  Number of (input signals|output signals|state bits): +\d+$")),
    ("detail", re.compile(r"^  (Input signals|Output signals|State encoding|"
                          r"Transition Table \(state_in, ctrl_in, state_out, ctrl_out\)):$")),
    ("detail", re.compile(r"^ +\d+: +\S.*$")),
]
MAP = [
    ("detail", re.compile(rf"^Mapping FSM {QUOTED} from module {QUOTED}\.$")),
]
PASSES = {"FSM": [], "FSM_DETECT": DETECT, "FSM_EXTRACT": EXTRACT, "FSM_OPT": OPTIMIZE, "OPT_CLEAN": CLEAN,
          "FSM_RECODE": RECODE, "FSM_INFO": INFO, "FSM_MAP": MAP}


class Refused(Exception):
    pass


def fsm_section(path):
    lines = path.read_text(errors="replace").splitlines()
    starts = [i for i, line in enumerate(lines) if re.match(r"^\d+(\.\d+)*\. Executing FSM pass ", line)]
    if len(starts) != 1:
        raise Refused(f"{len(starts)} runs of the fsm pass, expected exactly one")
    number = HEADER.match(lines[starts[0]])[1]
    section = []
    for index in range(starts[0], len(lines)):
        header = HEADER.match(lines[index])
        if header and not (header[1] == number or header[1].startswith(number + ".")):
            return section
        section.append((index + 1, lines[index]))
    raise Refused("the log ends inside the fsm pass")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def check_log(path):
    machines = {}
    order = []
    current = None
    info_module = None
    info_cell = None
    recoded = None
    forced = None
    patterns = None
    for number, line in fsm_section(path):
        header = HEADER.match(line)
        if header:
            if header[2] not in PASSES:
                raise Refused(f"line {number}: pass {header[2]} inside the fsm pass")
            patterns = PASSES[header[2]]
            continue
        if not line.strip():
            continue
        if patterns is None:
            raise Refused(f"line {number} not understood: {line}")
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Refused(f"line {number} not understood: {line}")

        # follow each machine from extraction to its final encoding
        if kind == "extract":
            current = (unescape(match[2]), unescape(match[1]))
            if current in machines:
                raise Refused(f"line {number}: {current[1]} extracted twice")
            machines[current] = {"register": None, "reset": None, "failed": False, "info": False,
                                 "info_reset": False, "encoding": None}
            order.append(current)
        elif kind in ("register", "reset", "failed"):
            if current is None:
                raise Refused(f"line {number} outside an extraction: {line}")
            machines[current][kind] = True if kind == "failed" else " ".join(match.groups())
        elif kind == "forced":
            forced = match[1]
        elif kind == "init_ignored":
            raise Refused(f"line {number}: the fsm_encoding attribute of {forced} drops its initial value")
        elif kind == "recode":
            recoded = (unescape(match[2]), re.sub(r"^\$fsm\$\\?(.*)\$\d+$", r"\1", match[1]))
            if recoded not in machines:
                raise Refused(f"line {number}: recoding of {match[1]}, which was not extracted")
            machines[recoded]["encoding"] = match[3]
        elif kind == "encoding":
            if recoded is None:
                raise Refused(f"line {number} outside a recoding: {line}")
            machines[recoded]["encoding"] = match[1]
        elif kind == "info_module":
            info_module = unescape(match[2])
        elif kind == "info":
            info_cell = (info_module, unescape(match[2]))
            if info_cell not in machines:
                raise Refused(f"line {number}: information on {match[1]}, which was not extracted")
            machines[info_cell]["info"] = True
        elif kind == "info_reset":
            if info_cell is None:
                raise Refused(f"line {number} outside the information on a machine: {line}")
            machines[info_cell]["info_reset"] = True

    # every extracted machine must reach the information dump, and only those
    for key in order:
        machine = machines[key]
        if machine["failed"] == machine["info"]:
            raise Refused(f"{key[1]} in {key[0]}: extraction {'failed' if machine['failed'] else 'succeeded'} "
                          f"but the information dump {'lists' if machine['info'] else 'omits'} it")
        if not machine["failed"] and machine["register"] is None:
            raise Refused(f"{key[1]} in {key[0]}: no state register found")
        if not machine["failed"] and (machine["reset"] is None) != (not machine["info_reset"]):
            raise Refused(f"{key[1]} in {key[0]}: the extraction and the information dump disagree on the reset state")
    return [(key, machines[key]) for key in order if not machines[key]["failed"]]


def logs_of(arguments):
    if arguments[:1] == ["--split"] and len(arguments) == 2:
        split = Path(arguments[1])
        try:
            units = (split / "units.txt").read_text().split()
        except OSError as error:
            print(f"fsm_check: FAIL, no unit list: {error}")
            sys.exit(1)
        return [split / "top.log"] + [split / "units" / f"unit{index}.log" for index in range(1, len(units) + 1)]
    if arguments and not arguments[0].startswith("-"):
        return [Path(argument) for argument in arguments]
    print("usage: fsm_check.py --split DIR | fsm_check.py LOG...")
    sys.exit(2)


def main():
    failures = 0
    machines = 0
    for path in logs_of(sys.argv[1:]):
        try:
            found = check_log(path)
        except (Refused, OSError) as error:
            print(f"fsm_check: FAIL, {path}: {error}")
            failures += 1
            continue
        for (module, register), machine in found:
            machines += 1
            if machine["reset"] is None:
                print(f"fsm_check: FAIL, {module}: state register {register} extracted with no reset state "
                      f"({machine['register']}, recoded {machine['encoding']})")
                failures += 1
            else:
                print(f"fsm_check: {module}: {register}, reset state {machine['reset']}, recoded {machine['encoding']}")
    print(f"fsm_check: {machines} state machines extracted, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
