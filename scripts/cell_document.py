#!/usr/bin/python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_report import IDENTIFIER, INSTANCE, KEYWORDS, SLVT_LIMIT_PCT, kit_cells, strip_comments  # noqa: E402
from restrict_liberty import PHYSICAL, excluded_reason, split_name  # noqa: E402

FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO = "fakeregfile_64x64"


def fail(message):
    sys.exit(f"cell_document: FAIL: {message}")


# INSTANCES BY NAME
# Names are compared without escapes, which the netlists and the database write differently.
def netlist_instances(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0][1]
    instances = {}
    for statement in body[body.find(";") + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0].split("(")[0] in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"{path}: cannot parse statement: {statement[:120]}")
        instances[found.group(2).replace("\\", "")] = found.group(1).lstrip("\\")
    if not instances:
        fail(f"{path}: no instance")
    return instances


DUMP = """
read_db {%s}
set block [ord::get_db_block]
if { $block eq "NULL" } { error "no block in the database" }
set count 0
foreach inst [$block getInsts] {
  puts "INST [$inst getName] [[$inst getMaster] getName]"
  incr count
}
puts "COUNT $count"
"""


def database_instances(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP % os.path.abspath(path))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    instances = {}
    total = None
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            _, name, master = line.split(" ")
            instances[name.replace("\\", "")] = master
        elif line.startswith("COUNT "):
            total = int(line[6:])
    if total is None or total != len(instances):
        fail(f"openroad listing of {path} is incomplete")
    return instances


def read_instances(path):
    if path.endswith(".odb"):
        return database_instances(path)
    if path.endswith(".v"):
        return netlist_instances(path)
    fail(f"{path} is neither a .v netlist nor an .odb database")


# CLASSIFICATION
def classify(instances, known):
    """Vt counts, excluded cells, physical and macro counts of one snapshot."""
    flavors = collections.Counter()
    excluded = collections.Counter()
    physical = 0
    macros = 0
    for master in instances.values():
        if master == MACRO:
            macros += 1
            continue
        base, flavor = split_name(master)
        if master not in known or flavor not in FLAVORS:
            fail(f"{master} is neither a kit cell of LVT, RVT or SLVT nor the macro")
        if PHYSICAL.match(base):
            physical += 1
            continue
        flavors[flavor] += 1
        reason = excluded_reason(master)
        if reason:
            excluded[(master, reason)] += 1
    return flavors, excluded, physical, macros


# Name prefixes that the flow's steps give new instances.
STEPS = [
    ("input", "port buffer (buffer_ports, or insert_buffer on scan_en)"),
    ("output", "port buffer (buffer_ports)"),
    ("hold_scan", "hold buffer on a scan hop (cts_repair.tcl)"),
    ("hold", "hold buffer (repair_timing -hold)"),
    ("clkskew", "useful-skew buffer (cts.tcl)"),
    ("clkgate_delay", "gated-branch balance buffer (cts.tcl)"),
    ("clkbuf", "clock tree buffer (clock_tree_synthesis)"),
    ("clkload", "clock tree dummy load (clock_tree_synthesis)"),
    ("rebuffer", "buffer of repair_timing"),
    ("split", "buffer of repair_timing"),
    ("clone", "gate cloned by repair_timing"),
    ("wire", "long-wire buffer of repair_design"),
    ("load_slew", "slew buffer of repair_design"),
    ("max_cap", "capacitance buffer of repair_design"),
    ("place", "buffer of the placement repair (repair_design, repair_timing)"),
]


def step_of(name, master):
    if master.startswith("TIE"):
        return "tie", "tie cell (repair_tie_fanout), named after its load"
    leaf = name.split("/")[-1]
    for prefix, step in STEPS:
        if leaf.startswith(prefix):
            return prefix, step
    return "other", "other name"


def vt_text(counter):
    total = sum(counter.values())
    return ", ".join(f"{flavor} {counter[flavor]}" for flavor in FLAVORS if counter[flavor]) or "-" if total else "-"


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def log_lines(path, patterns):
    if not os.path.isfile(path):
        fail(f"log {path} not found")
    found = []
    with open(path) as handle:
        for line in handle:
            if any(re.search(pattern, line) for pattern in patterns):
                found.append(line.rstrip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/l2pf")
    parser.add_argument("--run", required=True, help="run record in runs/ that made the build")
    parser.add_argument("--out", default="doc/cell_report.rst")
    args = parser.parse_args()

    build = args.build
    snapshots = [
        ("synthesized netlist", "1_synth.v", "synthesis"),
        ("placed netlist", "3_place.v", "global placement, scan and placement"),
        ("clock tree database", "4_cts.odb", "clock tree and its repair"),
        ("routed database before the ECO", "5_route.odb", "routing and its repair"),
        ("final netlist", "6_final.v", None),
        ("routed database", "6_final.odb", "ECO and finish"),
    ]
    for _, file, _ in snapshots:
        if not os.path.isfile(os.path.join(build, file)):
            fail(f"{os.path.join(build, file)} not found")
    swaps_file = os.path.join(build, "5_2_eco_swaps.txt")
    if not os.path.isfile(swaps_file):
        fail(f"{swaps_file} not found")

    known = kit_cells()
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(read_instances, os.path.join(build, file)) for _, file, _ in snapshots]
        instances = [future.result() for future in futures]

    # Vt mix
    problems = []
    vt_rows = []
    for (label, file, _), snapshot in zip(snapshots, instances):
        flavors, excluded, physical, macros = classify(snapshot, known)
        counted = sum(flavors.values())
        if not counted:
            fail(f"{file}: no standard cell counted")
        shares = {flavor: 100.0 * flavors[flavor] / counted for flavor in FLAVORS}
        if shares["SLVT"] > SLVT_LIMIT_PCT:
            problems.append(f"{file}: SLVT {shares['SLVT']:.1f}% above {SLVT_LIMIT_PCT:g}%")
        if excluded:
            problems.append(f"{file}: {sum(excluded.values())} excluded cells")
        vt_rows.append([label, f"{counted:,}"] + [f"{flavors[flavor]:,} ({shares[flavor]:.1f}%)" for flavor in FLAVORS]
                       + [f"{sum(excluded.values())}", f"{physical:,}"])

    # Cells added by each stage
    added_rows = []
    previous = instances[0]
    for (label, file, stage), snapshot in zip(snapshots, instances):
        if stage is None or stage == "synthesis":
            if stage == "synthesis":
                previous = snapshot
            continue
        groups = collections.defaultdict(collections.Counter)
        masters = collections.defaultdict(collections.Counter)
        for name, master in snapshot.items():
            if name in previous or master == MACRO:
                continue
            base, flavor = split_name(master)
            if PHYSICAL.match(base):
                continue
            key = step_of(name, master)
            groups[key][flavor] += 1
            masters[key][master.replace("_ASAP7_75t", "")] += 1
            if excluded_reason(master):
                problems.append(f"{file}: added instance {name} is an excluded cell {master}")
        resized = collections.Counter()
        for name, master in snapshot.items():
            if name in previous and previous[name] != master:
                resized[split_name(master)[1]] += 1
        for (prefix, step), counter in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
            common = ", ".join(f"{master} {count}" for master, count in masters[(prefix, step)].most_common(3))
            names = "load's name" if prefix == "tie" else f"{prefix}*"
            added_rows.append([stage, names, step, f"{sum(counter.values()):,}", vt_text(counter), common])
        if resized:
            added_rows.append([stage, "(same name)", "resized or Vt-swapped, now", f"{sum(resized.values()):,}",
                               vt_text(resized), "-"])
        removed = collections.Counter()
        for name, master in previous.items():
            base, flavor = split_name(master)
            if name not in snapshot and master != MACRO and not PHYSICAL.match(base):
                removed[flavor] += 1
        if removed:
            added_rows.append([stage, "(gone)", "removed by the stage's repair", f"{sum(removed.values()):,}",
                               vt_text(removed), "-"])
        previous = snapshot

    # ECO swaps
    swap_rows = []
    with open(swaps_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                fail(f"{swaps_file}: cannot read line: {line.strip()}")
            for master in words[1:]:
                if master not in known or excluded_reason(master):
                    problems.append(f"{swaps_file}: {master} is not an allowed kit cell")
            swap_rows.append(words)
    # An empty list stands only where the ECO's log says that it chose no swap.
    if not swap_rows:
        eco_log = os.path.join(build, "logs", "5_2_eco.log")
        if not log_lines(eco_log, [r"^eco: 0 swaps chosen$"]):
            fail(f"{swaps_file} lists no swap, and {eco_log} does not say 'eco: 0 swaps chosen'")

    logs = os.path.join(build, "logs")
    repair_lines = []
    for log in ["3_1_global_place.log", "3_place.log", "4_cts_repair.log", "5_route.log", "5_2_eco.log"]:
        for line in log_lines(os.path.join(logs, log), [r"RSZ-00(27|28|32|38|40|42|49|51)\]", r"buffers on scan hops"]):
            repair_lines.append(f"{log:20s} {line}")
    if not repair_lines:
        fail("no repair line in the stage logs")

    generator = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    lines = [
        "Cell list and Vt report",
        "=======================",
        "",
        f"This report is written by ``{generator}`` (``make cell-document``) from the build of the",
        f"run recorded in runs/{args.run}.rst. It counts the instances of ``l2pf`` in the synthesized,",
        "placed and final netlists and in the routed database, checks every cell against the",
        "restricted cell list, and lists what each stage after synthesis added. Fill, decap, tap and",
        "endcap cells are left out of every count, and the 20 register file macros too.",
        "",
        "Instances by Vt",
        "---------------",
        "",
        f"SLVT may make up at most {SLVT_LIMIT_PCT:g}% of the instances, and no excluded cell may appear.",
        "",
    ]
    lines += table(["snapshot", "instances", "LVT", "RVT", "SLVT", "excluded", "left out"], vt_rows)
    lines += [
        "",
        "Cells added after synthesis",
        "---------------------------",
        "",
        "Each stage's new instances are those whose names its database has and the one before it",
        "lacks, grouped by the name prefix that the flow's steps give them. Cells that kept their",
        "name but changed master (resizing and Vt swaps) are counted on their own line, and so are",
        "the cells that a stage removed. Every added and every resized cell comes from the",
        "restricted libraries, so none is excluded.",
        "",
    ]
    lines += table(["stage", "names", "step", "cells", "Vt", "most used"], added_rows)
    lines += [
        "",
        "The ECO swaps Vt flavours of the same footprint on the routed database and adds no cell.",
    ]
    if swap_rows:
        lines += [f"Its list (``{os.path.relpath(swaps_file, build)}`` in the build):", ""]
        lines += table(["instance", "before", "after"], swap_rows)
    else:
        lines += ["On this build setup met its margin before the ECO, which chose no swap",
                  f"(``eco: 0 swaps chosen`` in ``logs/5_2_eco.log``; ``{os.path.relpath(swaps_file, build)}`` is empty)."]
    lines += [
        "",
        "The repair steps also report counts in the stage logs (``logs/`` in the build). A log line",
        "counts one pass of its step, and the table above counts what the databases hold:",
        "",
        "::",
        "",
    ]
    lines += [f"    {line}" for line in repair_lines]
    lines += [""]
    if problems:
        lines += ["Failures", "--------", ""] + [f"- {problem}" for problem in problems] + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_document: wrote {args.out}")
    if problems:
        fail("; ".join(problems))
    print("cell_document: PASS")


if __name__ == "__main__":
    main()
