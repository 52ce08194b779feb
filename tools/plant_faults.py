#!/usr/bin/env python3
# Planted-fault table: draw and run
import argparse
import concurrent.futures
import difflib
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fault_operators  # noqa: E402
import fault_text  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TABLE = "tests/cases/planted_faults.tsv"
COLUMNS = ["id", "group", "file", "module", "scope", "anchor", "names", "site", "operator", "detail",
           "original", "faulty", "check", "seed", "status", "reason"]
TABLE_HEADER = ("# Planted faults, drawn by tools/plant_faults.py draw and run by tools/plant_faults.py run.\n"
                "# A row leaves only if it does not build or its logic is deleted. An equivalent fault\n"
                "# stays, with status equivalent and its reason.\n")
FLOW_FILES = ["constraints/kb_top.lpf", "mk/flow.mk", "flow/split.tcl", "flow/synth_unit.tcl", "flow/synth_top.tcl",
              "flow/stitch.tcl"]
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
COPY_SKIP = {"build", ".git", "runs", "__pycache__"}
FUZZY_ACCEPT = 0.75
FUZZY_MARGIN = 0.04
SCOPE_WEIGHT = 0.2

# checks by source file, the quickest CI target that exercises each
RTL_CHECKS = {
    "rtl/capture/kb_video_fifo.sv": "front-fifo",
    "rtl/capture/": "front-unit",
    "rtl/output/": "front-unit",
    "rtl/control/kb_geometry.sv": "control-geometry",
    "rtl/control/": "control-unit",
    "rtl/top/": "control-unit",
    "rtl/engine/kb_crc32.sv": "meta-test-crc",
    "rtl/engine/kb_engine_frame.sv": "meta-test-frame",
    "rtl/engine/kb_grouping.sv": "meta-test-grouping",
    "rtl/engine/kb_record_handoff.sv": "meta-test-handoff",
    "rtl/engine/kb_late_": "late-test",
    "rtl/engine/kb_segment_scheduler.sv": "late-test",
    "rtl/engine/kb_strip_crossbar.sv": "crossbar-test",
    "rtl/engine/kb_scanner": "scanner-test",
    "rtl/engine/kb_stage_evaluator.sv": "scanner-test",
    "rtl/engine/kb_scaler": "scaler-test",
    "rtl/engine/kb_strip_buffer.sv": "strip-test",
    "rtl/engine/kb_engine.sv": "tb-normal3",
    "rtl/top/kb_top.sv": "tb-normal3",
}
TOP_CHECK = "tb-normal3"
FLOW_TARGETS = ("lint", "synth", "pack", "doc-check")

print_lock = threading.Lock()
running = set()


def say(message):
    with print_lock:
        print(f"faults: {message}", flush=True)


# table

def read_table(path):
    rows = []
    if not path.exists():
        return rows
    lines = [line for line in path.read_text().split("\n") if line and not line.startswith("#")]
    if not lines:
        return rows
    header = lines[0].split("\t")
    if header != COLUMNS:
        raise ValueError(f"{path}: columns are {header}, expected {COLUMNS}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}: row {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in ("live", "equivalent"):
            raise ValueError(f"{path}: {row['id']}: status '{row['status']}' is neither live nor equivalent")
        if row["status"] == "equivalent" and not row["reason"].strip():
            raise ValueError(f"{path}: {row['id']}: an equivalent row needs its reason")
        if row["operator"] not in fault_operators.BY_NAME:
            raise ValueError(f"{path}: {row['id']}: unknown operator {row['operator']}")
        rows.append(row)
    return rows


def write_table(path, rows):
    def clean(value):
        return str(value).replace("\t", " ").replace("\n", " ")
    lines = ["\t".join(COLUMNS)] + ["\t".join(clean(row[c]) for c in COLUMNS) for row in rows]
    path.write_text(TABLE_HEADER + "\n".join(lines) + "\n")


# sources

def package_files(root):
    files = sorted(str(p.relative_to(root)) for p in (root / "rtl").rglob("*.sv")
                   if p.parent.name == "pkg" or p.name.endswith("_pkg.sv"))
    files.sort(key=lambda name: (not name.endswith("/kb_pkg.sv"), name))
    return files


def rtl_files(root):
    packages = set(package_files(root))
    result = []
    for path in sorted((root / "rtl").rglob("*.sv")):
        name = str(path.relative_to(root))
        text = path.read_text()
        if name in packages or fault_text.is_generated(text) or "module" not in text:
            continue
        result.append(name)
    return result


def module_files(root):
    modules = {}
    for name in rtl_files(root):
        for line in fault_text.scan_sv((root / name).read_text()):
            if line.tokens and line.tokens[0].text == "module" and line.module:
                modules[line.module] = name
    return modules


class Context:
    def __init__(self, root, path, lines):
        self.root = root
        self.path = path
        self.kind = fault_text.kind_of(path)
        self.lines = lines
        self._spare = None

    def spare_sites(self, current):
        if self._spare is None:
            data = json.loads(DATABASE.read_text())
            locations = data["packages"][PACKAGE]
            metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
            used = set()
            for line in self.lines:
                index = fault_operators.lpf_value(line, "SITE")
                if line.tokens and line.tokens[0].text == "LOCATE" and index is not None:
                    used.add(line.tokens[index].text.strip('"'))
            self._spare = {"used": used, "bank": {}}
            for pin, location in locations.items():
                entry = metadata.get((location["row"], location["col"], location["pio"]), {})
                self._spare["bank"][pin] = entry.get("bank")
        bank = self._spare["bank"].get(current)
        return sorted(pin for pin, pin_bank in self._spare["bank"].items()
                      if pin_bank == bank and pin not in self._spare["used"])


def load(root, path):
    text = (root / path).read_text()
    lines = fault_text.scan(path, text)
    return text, lines, Context(root, path, lines)


def line_faults(line, context):
    faults = []
    for operator in fault_operators.OPERATORS:
        if context.kind not in operator.kinds:
            continue
        for site, details in operator.sites(line, context):
            if details is not None and not details:
                continue
            faults.append((operator, site, details))
    return faults


def check_for(path, line):
    if path.startswith("rtl/"):
        for prefix, check in sorted(RTL_CHECKS.items(), key=lambda item: -len(item[0])):
            if path.startswith(prefix):
                return check
        return TOP_CHECK
    if path.endswith(".lpf"):
        return "control-manifest"
    if path.startswith("flow/"):
        return "synth"
    for target in FLOW_TARGETS:
        if target in line.scope.split("/")[-1].split(".")[0] or line.scope == target:
            return target
    return "pack"


# elaboration

def vendor_primitives():
    datdir = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True).stdout.strip()
    names = set()
    for library in Path(datdir, "ecp5").glob("*.v*"):
        names.update(re.findall(r"^\s*module\s+(\w+)", library.read_text(errors="replace"), re.M))
    return names


def elaborate(root, path, log):
    """Elaborate every module of one RTL file with the files it instantiates."""
    modules = module_files(root)
    needed = {path}
    pending = [path]
    while pending:
        name = pending.pop()
        words = {t.text for line in fault_text.scan_sv((root / name).read_text()) for t in line.tokens}
        for module, file in modules.items():
            if module in words and file not in needed:
                needed.add(file)
                pending.append(file)
    tops = [m for m, f in modules.items() if f == path]
    if not tops:
        log.write_text(f"no module in {path}\n")
        return False

    # read the PLL wrappers with the Verilog frontend, because read_slang drops primitive parameters
    primitive = sorted(f for f in needed if "EHXPLLL" in (root / f).read_text())
    others = sorted(needed - set(primitive))
    defined = {line.module for f in needed for line in fault_text.scan_sv((root / f).read_text())
               if line.tokens and line.tokens[0].text == "module"}
    script = "" if defined & vendor_primitives() else "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
    if primitive:
        script += f"read_verilog -sv {' '.join(primitive)}; "
    if others:
        slang_tops = " ".join(f"--top {t}" for t in tops if path in others)
        script += f"read_slang {slang_tops} {' '.join(package_files(root) + others)}; "
    script += "hierarchy -check" + (f" -top {tops[0]}" if len(tops) == 1 else "")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=root,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode == 0


# anchors

class AnchorError(Exception):
    pass


def is_name(text):
    return bool(re.fullmatch(r'[A-Za-z_][\w$]*|"[^"]*"', text)) and text not in KEYWORDS


def name_counts(pool):
    counts = {}
    for line in pool:
        for token in line.tokens:
            if is_name(token.text):
                counts[token.text] = counts.get(token.text, 0) + 1
    return counts


def anchor_names(line, pool):
    counts = name_counts(pool)
    names = sorted({t.text for t in line.tokens if is_name(t.text)})
    return ",".join(f"{name}={counts[name]}" for name in names)


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second, autojunk=False).ratio()


def find_line(root, row):
    """Find the row's line in the tree under root. Returns (path, line, site, context, notes)."""
    path = row["file"]
    anchor = row["anchor"].split(" ")
    site = int(row["site"])
    notes = []
    module = row["module"]

    # find the module first, wherever its file now is
    if row["group"] == "rtl":
        holder = module_files(root).get(module)
        if holder is None:
            for name in rtl_files(root):
                hits = [line for line in load(root, name)[1] if line.anchor == row["anchor"]]
                if len(hits) == 1:
                    notes.append(f"module {module} renamed to {hits[0].module} in {name}")
                    holder, module = name, hits[0].module
                    break
            else:
                raise AnchorError(f"module {module} not found under rtl/")
        if holder != path:
            notes.append(f"module {module} is now in {holder}")
            path = holder
    if not (root / path).exists():
        raise AnchorError(f"{path} not found")

    _, lines, context = load(root, path)
    pool = [line for line in lines if line.tokens and (row["group"] != "rtl" or line.module == module)]

    # an unchanged line, told apart by its scope when its text repeats
    exact = [line for line in pool if line.anchor == row["anchor"]]
    if len(exact) > 1:
        exact = [line for line in exact if line.scope == row["scope"]]
    if len(exact) == 1:
        return path, exact[0], site, context, notes
    if len(exact) > 1:
        places = ", ".join(str(line.number) for line in exact)
        raise AnchorError(f"anchor matches lines {places} of {path} in the same scope")

    # follow a rewritten line: best token alignment, with the faulted token in an unchanged run.
    # A name of the anchor that is gone from the module may match a name that the anchor lacks
    # and that occurs as often as the lost one did, but only while most of the names remain.
    operator = fault_operators.BY_NAME[row["operator"]]
    scope = row["scope"].split(" ")
    counts = name_counts(pool)
    anchor_names = set(anchor)
    drawn = dict(item.rsplit("=", 1) for item in row["names"].split(",") if item)
    gone = {t for t in anchor if is_name(t) and t not in counts}
    if len(gone) > max(1, len({t for t in anchor if is_name(t)}) // 2):
        gone = set()
    vanished = {int(drawn.get(t, -1)) for t in gone}
    wildcard = "\0"
    relaxed = [wildcard if t in gone else t for t in anchor]
    scored = []
    for line in pool:
        tokens = [wildcard if is_name(t.text) and t.text not in anchor_names and counts[t.text] in vanished
                  else t.text for t in line.tokens]
        matcher = difflib.SequenceMatcher(None, relaxed, tokens, autojunk=False)
        score = (1 - SCOPE_WEIGHT) * matcher.ratio() + SCOPE_WEIGHT * similarity(scope, line.scope.split(" "))
        mapped = None
        for first, second, size in matcher.get_matching_blocks():
            if first <= site < first + size:
                mapped = second + site - first
        scored.append((score, line, mapped))
    scored.sort(key=lambda item: -item[0])
    if not scored or scored[0][0] < FUZZY_ACCEPT:
        best = f", best {scored[0][0]:.2f} at line {scored[0][1].number}" if scored else ""
        raise AnchorError(f"anchor not found in {path}{best}")
    if len(scored) > 1 and scored[0][0] - scored[1][0] < FUZZY_MARGIN:
        raise AnchorError(f"anchor ambiguous in {path}: lines {scored[0][1].number} and {scored[1][1].number} "
                          f"score {scored[0][0]:.2f} and {scored[1][0]:.2f}")
    score, line, mapped = scored[0]
    if mapped is None:
        raise AnchorError(f"line {line.number} of {path} follows the anchor ({score:.2f}) "
                          f"but the faulted token was rewritten")
    if mapped not in [s for s, _ in operator.sites(line, context)]:
        raise AnchorError(f"line {line.number} of {path} follows the anchor ({score:.2f}) "
                          f"but {row['operator']} no longer applies there")
    notes.append(f"line rewritten, followed to line {line.number} (similarity {score:.2f})")
    return path, line, mapped, context, notes


def plant(root, row):
    """Apply the row's fault to the tree under root. Returns (path, line number, new text, notes)."""
    path, line, site, context, notes = find_line(root, row)
    operator = fault_operators.BY_NAME[row["operator"]]
    if site not in [s for s, _ in operator.sites(line, context)]:
        raise AnchorError(f"{row['operator']} does not apply at token {site} of {path}:{line.number}")
    new = operator.apply(line, site, row["detail"])
    if new is None or new == line.text:
        raise AnchorError(f"{row['operator']} leaves {path}:{line.number} unchanged")
    text = (root / path).read_text().split("\n")
    if text[line.number - 1] != line.text:
        raise AnchorError(f"{path}:{line.number} changed under the scan")
    if new == "":
        del text[line.number - 1]
    else:
        text[line.number - 1] = new
    (root / path).write_text("\n".join(text))
    return path, line.number, new, notes


# draw

def anchor_is_distinct(tree, row, number):
    original = (tree / row["file"]).read_text()
    lines = original.split("\n")
    del lines[number - 1]
    (tree / row["file"]).write_text("\n".join(lines))
    try:
        find_line(tree, row)
        return False
    except AnchorError:
        return True
    finally:
        (tree / row["file"]).write_text(original)


def candidates(root, group):
    files = rtl_files(root) if group == "rtl" else [f for f in FLOW_FILES if (root / f).exists()]
    result = []
    for path in files:
        _, lines, context = load(root, path)
        keys = {}
        for line in lines:
            if line.tokens:
                key = (line.module, line.scope, line.anchor)
                keys[key] = keys.get(key, 0) + 1
        for line in lines:
            if not line.eligible or keys[(line.module, line.scope, line.anchor)] != 1:
                continue
            faults = line_faults(line, context)
            if faults:
                result.append((path, line, context, faults))
    return result


def draw(arguments):
    table_path = ROOT / arguments.table
    rows = read_table(table_path)
    taken = {(row["file"], row["module"], row["anchor"]) for row in rows}
    targets = {"rtl": arguments.rtl, "flow": arguments.flow}
    scratch = Path(arguments.build).resolve() / "draw"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    tree = scratch / "tree"
    copy_tree(ROOT, tree)
    clean = {}
    added = 0

    for group, target in targets.items():
        live = sum(1 for row in rows if row["group"] == group and row["status"] == "live")
        say(f"draw {group}: {live} live rows, target {target}")
        if live >= target:
            continue
        pool = candidates(tree, group)
        say(f"draw {group}: {len(pool)} candidate lines")
        generator = random.Random(f"{arguments.seed}:{group}")
        order = list(range(len(pool)))
        generator.shuffle(order)
        for index in order:
            if live >= target:
                break
            path, line, context, faults = pool[index]
            if (path, line.module, line.anchor) in taken:
                continue
            names = sorted({operator.name for operator, _, _ in faults})
            name = generator.choice(names)
            operator, site, details = generator.choice([fault for fault in faults if fault[0].name == name])
            detail = generator.choice(details) if details else ""
            faulty = operator.apply(line, site, detail)
            if faulty is None or faulty == line.text:
                continue
            number = max([int(row["id"][1:]) for row in rows] + [0]) + 1
            row = {"id": f"F{number:03d}", "group": group, "file": path, "module": line.module,
                   "scope": line.scope, "anchor": line.anchor,
                   "names": anchor_names(line, [other for other in context.lines
                                                if group != "rtl" or other.module == line.module]),
                   "site": site, "operator": operator.name,
                   "detail": detail, "original": line.text.strip(), "faulty": faulty.strip() or "(line removed)",
                   "check": check_for(path, line), "seed": arguments.seed, "status": "live", "reason": ""}

            # pass over lines whose anchor would land on another line once they are deleted
            if not anchor_is_distinct(tree, row, line.number):
                say(f"draw {group}: {path}:{line.number} has a near twin, drawing again")
                continue

            # screen out faults that do not build
            if group == "rtl":
                original = (tree / path).read_text()
                if path not in clean:
                    clean[path] = elaborate(tree, path, scratch / "elaborate.log")
                    if not clean[path]:
                        say(f"draw {group}: {path} does not build unmodified, its lines are passed over")
                if not clean[path]:
                    continue
                plant(tree, row)
                builds = elaborate(tree, path, scratch / "elaborate.log")
                (tree / path).write_text(original)
                if not builds:
                    say(f"draw {group}: {path}:{line.number} {operator.name} does not build, drawing again")
                    continue
            rows.append(row)
            taken.add((path, line.module, line.anchor))
            live += 1
            added += 1
            say(f"draw {group}: {row['id']} {path}:{line.number} {operator.name}, check {row['check']}")
        if live < target:
            say(f"draw {group}: FAIL: only {live} live rows could be drawn")
            return 1

    write_table(table_path, rows)
    say(f"draw: {added} rows added, {len(rows)} in {arguments.table}")
    return 0


# run

def copy_tree(source, destination):
    destination.mkdir(parents=True, exist_ok=True)
    target = destination.resolve()
    for entry in source.iterdir():
        if entry.name in COPY_SKIP:
            continue
        # Skip a folder that holds the copy, such as a build folder of another name,
        # because copying it would copy the copy again.
        if entry.is_dir() and target.is_relative_to(entry.resolve()):
            continue
        if entry.is_dir():
            shutil.copytree(entry, destination / entry.name, symlinks=True,
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(entry, destination / entry.name)


def make_environment():
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMINAL_OUTPUT")}
    environment["BUILD"] = "build"
    return environment


def run_check(tree, check, log, timeout):
    """Run one make target in the copy. Returns 'passed', 'failed' or 'timed out'."""
    with open(log, "w") as output:
        process = subprocess.Popen(["make", "-j2", "BUILD=build", check], cwd=tree, env=make_environment(),
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        running.add(process)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timed out"
        finally:
            running.discard(process)
    return "passed" if status == 0 else "failed"


def last_failure(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").split("\n") if line.strip()]
    lines = [line for line in lines if not line.startswith("make")]
    for word in ("FAIL", "%Error", "failed", "error", "Error"):
        for line in lines:
            if word in line:
                return line[:160]
    return lines[-1][:160] if lines else "(empty log)"


def baseline(build, check, timeout):
    work = build / f"baseline-{check}"
    shutil.rmtree(work, ignore_errors=True)
    copy_tree(ROOT, work / "tree")
    say(f"baseline {check}: running on the unmodified tree")
    start = time.time()
    result = run_check(work / "tree", check, work / "check.log", timeout)
    say(f"baseline {check}: {result} in {time.time() - start:.0f} s")
    if result != "passed":
        say(f"baseline {check}: {last_failure(work / 'check.log')}")
    return result


def run_row(build, row, timeout, reuse, keep):
    work = build / row["id"]
    shutil.rmtree(work, ignore_errors=True)
    tree = work / "tree"
    copy_tree(ROOT, tree)

    # start from the baseline's build products; the planted file is newer, so its stages are redone
    products = build / f"baseline-{row['check']}" / "tree" / "build"
    if reuse and products.is_dir():
        shutil.copytree(products, tree / "build", symlinks=True)
    try:
        path, number, new, notes = plant(tree, row)
    except AnchorError as error:
        say(f"{row['id']}: NOT APPLIED: {error}")
        return "not applied"
    for note in notes:
        say(f"{row['id']}: {note}")
    say(f"{row['id']}: planted {row['operator']} at {path}:{number}: {new.strip() or '(line removed)'}")
    if row["group"] == "rtl" and not elaborate(tree, path, work / "elaborate.log"):
        say(f"{row['id']}: DOES NOT BUILD, see {work / 'elaborate.log'}")
        return "does not build"
    say(f"{row['id']}: running make {row['check']}")
    start = time.time()
    result = run_check(tree, row["check"], work / "check.log", timeout)
    elapsed = time.time() - start
    if result == "failed":
        say(f"{row['id']}: caught by {row['check']} in {elapsed:.0f} s: {last_failure(work / 'check.log')}")
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)
        return "caught"
    if result == "timed out":
        say(f"{row['id']}: TIMED OUT after {timeout} s in {row['check']}")
        return "timed out"
    say(f"{row['id']}: MISSED, {row['check']} passed in {elapsed:.0f} s with the fault planted")
    return "missed"


def run(arguments):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        rows = read_table(ROOT / arguments.table)
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only.split(",")]
    if not rows:
        say("FAIL: no rows to run")
        print("0 passed, 1 failed")
        return 1
    say(f"{len(rows)} rows in {arguments.table}")

    # report a table that differs from the committed one
    status = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", arguments.table],
                            stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
    if status.returncode != 0:
        say("note: git status failed, the commit state of the table is not checked")
    elif status.stdout.strip():
        say(f"note: {arguments.table} has changes that are not committed")

    live = [row for row in rows if row["status"] == "live"]
    for row in rows:
        if row["status"] == "equivalent":
            say(f"{row['id']}: skipped, equivalent: {row['reason']}")

    checks = sorted({row["check"] for row in live})
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baselines = dict(zip(checks, pool.map(lambda check: baseline(build, check, arguments.timeout), checks)))
        runnable = []
        for row in live:
            if baselines[row["check"]] != "passed":
                say(f"{row['id']}: CHECK BROKEN, {row['check']} does not pass on the unmodified tree")
                results[row["id"]] = "check broken"
            else:
                runnable.append(row)
        outcomes = pool.map(lambda row: run_row(build, row, arguments.timeout, not arguments.fresh, arguments.keep),
                            runnable)
        for row, result in zip(runnable, outcomes):
            results[row["id"]] = result

    # drop the copies that passed or caught their fault; the others stay for inspection
    if not arguments.keep:
        for check, result in baselines.items():
            if result == "passed":
                shutil.rmtree(build / f"baseline-{check}" / "tree", ignore_errors=True)

    print("faults: summary")
    for row in live:
        print(f"  {row['id']}  {results[row['id']]:14s}  {row['operator']:20s} {row['file']}  ({row['check']})")
    passed = sum(1 for result in results.values() if result == "caught")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# anchor self-test

KEYWORDS = {"if", "else", "begin", "end", "assign", "always", "always_ff", "always_comb", "always_latch", "posedge",
            "negedge", "or", "and", "not", "case", "casez", "endcase", "default", "for", "genvar", "int", "logic",
            "unique", "priority", "return", "localparam", "parameter", "automatic", "signed", "unsigned",
            "LOCATE", "COMP", "SITE", "IOBUF", "PORT", "IO_TYPE", "FREQUENCY", "MHZ", "NET", "PULLMODE"}


def renameable(row):
    anchor = row["anchor"].split(" ")
    site = int(row["site"])
    for index, token in enumerate(anchor):
        if index == site or token in KEYWORDS:
            continue
        if re.fullmatch(r"[A-Za-z_]\w{2,}", token):
            return token, token + "_renamed"
        match = re.fullmatch(r'"([A-Za-z_]\w{2,})(.*)"', token)
        if match:
            return match.group(1), match.group(1) + "_renamed"
    return None


def rename(text, old, new):
    return re.sub(rf"(?<![\w$]){re.escape(old)}(?![\w$])", new, text)


def comment_prefix(path):
    return "//" if fault_text.kind_of(path) == "rtl" else "#"


def selftest_row(build, row):
    """Plant the row as committed, after a move, after a rename and after its deletion."""
    work = build / "selftest" / row["id"]
    problems = []

    def fresh():
        shutil.rmtree(work, ignore_errors=True)
        copy_tree(ROOT, work)
        return work

    def planted_text(tree):
        path, number, new, _ = plant(tree, row)
        return path, number, new.strip()

    # as committed
    tree = fresh()
    try:
        path, number, new = planted_text(tree)
    except AnchorError as error:
        return [f"as committed: {error}"]
    unchanged = load(ROOT, path)[1][number - 1].text.strip() == row["original"]
    if unchanged and new != row["faulty"].replace("(line removed)", ""):
        problems.append(f"as committed: planted '{new}', table has '{row['faulty']}'")
    say(f"selftest {row['id']}: as committed, line {number}")

    # moved and re-indented
    tree = fresh()
    lines = (tree / path).read_text().split("\n")
    target = lines[number - 1]
    indent = "\t" if target.startswith("\t") else ""
    lines[number - 1] = indent + "  " + target[len(indent):]
    lines[1:1] = ["", f"{comment_prefix(path)} inserted by the self-test"]
    (tree / path).write_text("\n".join(lines))
    try:
        _, moved_number, moved = planted_text(tree)
        if moved != new:
            problems.append(f"moved: planted '{moved}', expected '{new}'")
        else:
            say(f"selftest {row['id']}: moved to line {moved_number}, same fault")
    except AnchorError as error:
        problems.append(f"moved: {error}")

    # file renamed, for RTL rows
    if row["group"] == "rtl":
        tree = fresh()
        moved_path = Path("rtl") / "moved" / Path(path).name
        (tree / moved_path).parent.mkdir(parents=True, exist_ok=True)
        (tree / path).rename(tree / moved_path)
        try:
            landed, _, relocated = planted_text(tree)
            if landed != str(moved_path) or relocated != new:
                problems.append(f"file moved: planted '{relocated}' in {landed}")
            else:
                say(f"selftest {row['id']}: file moved to {moved_path}, same fault")
        except AnchorError as error:
            problems.append(f"file moved: {error}")

    # renamed
    names = renameable(row)
    if names is None:
        say(f"selftest {row['id']}: renamed: not tried, the line has no name to change")
    else:
        tree = fresh()
        (tree / path).write_text(rename((tree / path).read_text(), *names))
        try:
            _, renamed_number, renamed = planted_text(tree)
            if renamed != rename(new, *names) or renamed_number != number:
                problems.append(f"renamed: planted line {renamed_number} '{renamed}', "
                                f"expected line {number} '{rename(new, *names)}'")
            else:
                say(f"selftest {row['id']}: {names[0]} renamed, followed to line {renamed_number}")
        except AnchorError as error:
            say(f"selftest {row['id']}: {names[0]} renamed, not followed, the row would need a new anchor ({error})")

    # deleted
    tree = fresh()
    lines = (tree / path).read_text().split("\n")
    del lines[number - 1]
    (tree / path).write_text("\n".join(lines))
    try:
        _, wrong_number, wrong = planted_text(tree)
        problems.append(f"deleted: the fault moved to line {wrong_number}: {wrong}")
    except AnchorError as error:
        say(f"selftest {row['id']}: deleted, not applied as expected ({error})")
    shutil.rmtree(work, ignore_errors=True)
    return problems


def selftest(arguments):
    build = Path(arguments.build).resolve()
    try:
        rows = read_table(ROOT / arguments.table)
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for row in rows:
        problems = selftest_row(build, row)
        for problem in problems:
            say(f"selftest {row['id']}: FAIL: {problem}")
        failed += bool(problems)
        passed += not problems
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not rows else 0


# plant one row into a copy of its file, for a proof that it is equivalent

def plant_one(arguments):
    rows = {row["id"]: row for row in read_table(ROOT / arguments.table)}
    if arguments.id not in rows:
        print(f"plant: FAIL: no row {arguments.id} in {arguments.table}")
        return 1
    row = rows[arguments.id]
    tree = Path(arguments.build) / f"plant_{row['id']}"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / row["file"]).parent.mkdir(parents=True)
    shutil.copy(ROOT / row["file"], tree / row["file"])
    try:
        path, number, new, notes = plant(tree, row)
    except AnchorError as error:
        print(f"plant: FAIL: {row['id']}: {error}")
        return 1
    for note in notes:
        say(f"{row['id']}: {note}")
    print(f"plant: {row['id']} planted in {tree / path} line {number}: {new.strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults into the table, or run them")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, required=True, help="live RTL rows wanted")
    draw_parser.add_argument("--flow", type=int, required=True, help="live constraint and flow rows wanted")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=2)
    run_parser.add_argument("--timeout", type=int, default=300)
    run_parser.add_argument("--only", help="comma-separated row ids")
    run_parser.add_argument("--fresh", action="store_true", help="build every row from scratch")
    run_parser.add_argument("--keep", action="store_true", help="keep every copy of the tree")
    commands.add_parser("selftest")
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("--id", required=True)
    arguments = parser.parse_args()

    # stop the checks' process groups as well when the run is stopped
    def stop(number, frame):
        for process in list(running):
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        sys.exit(128 + number)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    return {"draw": draw, "run": run, "selftest": selftest, "plant": plant_one}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
