#!/usr/bin/env python3
# Measured figures of the integration notes, from one build folder

import argparse
import json
import re
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

CLOCKS = ["fclk", "rxclk0", "rxclk1", "rxclk2", "rxclk3"]
LANES = range(4)
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CORNER_ORDER = ["SS", "TT", "FF"]
REQUIRED_CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
RAILS = ["VDD", "VSS"]
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class Missing(Exception):
    pass


def stop(message):
    raise Missing(message)


def fixed(value, places=1, sign=False):
    step = Decimal(1).scaleb(-places)
    text = str(Decimal(repr(float(value))).quantize(step, rounding=ROUND_HALF_UP))
    if text.startswith("-") and Decimal(text) == 0:
        text = text[1:]
    if sign and not text.startswith("-") and Decimal(text) != 0:
        text = "+" + text
    return text


def ps(value_ns):
    return float(value_ns) * 1000.0


def read_text(build, relative):
    path = build / relative
    if not path.is_file():
        stop(f"{relative} is missing")
    return path.read_text(errors="replace").splitlines()


def parse(relative, number, line, pattern):
    match = re.fullmatch(pattern, line.strip())
    if not match:
        stop(f"{relative} line {number} cannot be parsed: {line.strip()}")
    return match


# Lines of a log that start with a prefix, each held to its full pattern
def tagged_lines(relative, lines, prefix, pattern, containing=""):
    found = []
    for number, line in enumerate(lines, 1):
        if line.startswith(prefix) and containing in line:
            found.append(parse(relative, number, line, pattern))
    return found


class Report:
    def __init__(self, build, name):
        self.name = name
        self.relative = f"signoff/{name}/report.json"
        path = build / self.relative
        if not path.is_file():
            stop(f"{self.relative} is missing")
        try:
            self.data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            stop(f"{self.relative} is not valid JSON: {error}")
        if not isinstance(self.data.get("checks"), dict):
            stop(f"{self.relative} has no checks")

    def verdict(self):
        if "verdict" not in self.data:
            stop(f"{self.relative} has no verdict")
        return self.data["verdict"]

    def section(self, name):
        section = self.data["checks"].get(name)
        if not isinstance(section, dict):
            stop(f"{self.relative} has no checks.{name} section")
        return section

    def item(self, section, name):
        for item in self.section(section).get("items", []):
            if item.get("name") == name:
                return item["text"]
        stop(f"{self.relative} has no item {name} in checks.{section}")

    def items(self, section, pattern):
        return [item for item in self.section(section).get("items", []) if re.fullmatch(pattern, item.get("name", ""))]

    def figure(self, section, name):
        entry = self.section(section).get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            stop(f"{self.relative} has no figure {name} in checks.{section}")
        return entry["value"]


def signoff_slack(report):
    corners = set()
    for key in report.section("slack").get("figures", {}):
        match = re.fullmatch(r"(?:setup|hold)_slack_(func|shift)_(\w+)_ns", key)
        if match:
            corners.add(match.group(2))
    for corner in REQUIRED_CORNERS:
        if corner not in corners:
            stop(f"{report.relative} has no slack at {corner}")
    slack = {}
    for mode in MODES:
        for corner in sorted(corners, key=CORNER_ORDER.index):
            slack[mode, corner] = (ps(report.figure("slack", f"setup_slack_{mode}_{corner}_ns")),
                                   ps(report.figure("slack", f"hold_slack_{mode}_{corner}_ns")))
    return slack


# Sign-off's mean arrival, held against the mean printed in its port skew item
def mean_arrival(report, mode, corner, clock):
    value = ps(report.figure("clocks", f"clock_arrival_{clock}_{mode}_{corner}_ns"))
    name = f"port_skew/{mode}/{corner}/{clock}"
    text = report.item("clocks", name)
    match = re.search(r"\bmean (\d+(?:\.\d+)?)\b", text)
    if not match:
        stop(f"{report.relative} item {name} gives no mean: {text}")
    printed = Decimal(match.group(1))
    tolerance = float(Decimal(1).scaleb(printed.as_tuple().exponent)) * 1000.0 / 2
    if abs(float(printed) * 1000.0 - value) > tolerance + 1e-9:
        stop(f"{report.relative} item {name} gives mean {printed} ns, the figure {value / 1000.0} ns")
    return value


def clock_tree(build, checks, corner_name):
    relative = f"{checks}/clock_tree_{corner_name}.txt"
    lines = read_text(build, relative)
    tree = {"clock": {}, "lane": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "database":
            tree["database"] = parse(relative, number, line, r"database (\S+)").group(1)
        elif kind == "parasitics":
            tree["parasitics"] = parse(relative, number, line, r"parasitics (.+)").group(1)
        elif kind == "clock":
            match = parse(relative, number, line, rf"clock (\S+) {corner_name} (\d+) ({NUMBER}) ({NUMBER})")
            tree["clock"][match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif kind == "macros":
            match = parse(relative, number, line, rf"macros fclk {corner_name} (\d+) ({NUMBER}) ({NUMBER})")
            tree["macros"] = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
        elif kind == "lane":
            match = parse(relative, number, line,
                          rf"lane (\d) {corner_name} (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")
            tree["lane"][int(match.group(1))] = tuple(float(field) for field in match.group(2, 3, 4, 5, 6))
        else:
            stop(f"{relative} line {number} cannot be parsed: {line.strip()}")

    for key in ("database", "parasitics", "macros"):
        if key not in tree:
            stop(f"{relative} has no {key} line")
    if not tree["parasitics"].startswith("extracted"):
        stop(f"{relative} was timed with parasitics {tree['parasitics']}, not extracted ones")
    for clock in CLOCKS:
        if clock not in tree["clock"]:
            stop(f"{relative} has no clock {clock} line")
    for lane in LANES:
        if lane not in tree["lane"]:
            stop(f"{relative} has no lane {lane} line")
        if tree["lane"][lane][0] != 160:
            stop(f"{relative} lane {lane} has {tree['lane'][lane][0]:.0f} capture flops, 160 expected")
    return tree


def scan_chains(build, checks, database, added_flops):
    relative = f"{checks}/scan_shift_{database}.log"
    lines = read_text(build, relative)
    chains = {}
    summary = None
    for number, line in enumerate(lines, 1):
        if not line.startswith("scan-shift: "):
            continue
        if line.startswith("scan-shift: chain "):
            match = parse(relative, number, line, r"scan-shift: chain (\d+) length (\d+) (inverting|not inverting)")
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
        else:
            match = parse(relative, number, line,
                          r"scan-shift: (PASS|FAIL) (\d+) chains, (\d+) pattern bits through each, longest chain (\d+)")
            summary = (match.group(1), int(match.group(2)), int(match.group(4)))
    if summary is None:
        stop(f"{relative} has no PASS or FAIL line")
    if not chains:
        stop(f"{relative} has no chain lines")
    if sorted(chains) != list(range(len(chains))) or len(chains) != summary[1]:
        stop(f"{relative} lists chains {sorted(chains)}, its summary {summary[1]} chains")
    if max(length for length, _ in chains.values()) != summary[2]:
        stop(f"{relative} gives the longest chain as {summary[2]}, its chains do not")

    # Scan flops over every chain, as the trace of the netlist counts them
    relative = f"checks/{database}.netlist.log"
    counted = tagged_lines(relative, read_text(build, relative), "chains: ",
                           r"chains: (\d+) chains, (\d+) scan flops")
    if len(counted) != 1:
        stop(f"{relative} has {len(counted)} chains summary lines, 1 expected")
    flops = sum(length for length, _ in chains.values())
    if (int(counted[0].group(1)), int(counted[0].group(2))) != (len(chains), flops):
        stop(f"{relative} counts {counted[0].group(1)} chains and {counted[0].group(2)} scan flops, "
             f"the shift simulation {len(chains)} and {flops}")

    # Clock domain of each chain, from stitching
    # An ECO's new flops all join one chain after stitching.
    relative = "flow/reports/asap7/rru/base/scan_chains.rpt"
    domains = {}
    lengthened = []
    for match in tagged_lines(relative, read_text(build, relative), "chain ",
                              r"chain (\d+) (\S+) length (\d+) scan_in\[\d+\] scan_out\[\d+\]"):
        index, domain, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index not in chains:
            stop(f"{relative} stitches chain {index}, which the shift simulation does not have")
        if added_flops and length + added_flops == chains[index][0]:
            lengthened.append(index)
        elif length != chains[index][0]:
            stop(f"{relative} stitches chain {index} with {length} flops, the final netlist has {chains[index][0]}")
        domains[index] = domain
    if added_flops and len(lengthened) != 1:
        stop(f"{relative} and the final netlist differ by {added_flops} flops in {len(lengthened)} chains, 1 expected")
    for index in chains:
        if index not in domains:
            stop(f"{relative} has no line for chain {index}")
    return chains, domains, summary[0], flops


def shift_period(build):
    relative = "handoff/rru_shift_slow.sdc"
    periods = tagged_lines(relative, read_text(build, relative), "create_clock -name fclk ",
                           rf"create_clock -name fclk -period ({NUMBER}) \[get_ports \{{?fclk\}}?\]")
    if len(periods) != 1:
        stop(f"{relative} has {len(periods)} fclk clocks, 1 expected")
    return float(periods[0].group(1))


def power(build, report):
    parts = {name: report.figure("power", f"{name}_power_mw")
             for name in ("macro", "sequential", "clock", "combinational")}
    total = report.figure("power", "power_mw")
    if abs(sum(parts.values()) - total) > 0.05:
        stop(f"{report.relative} power parts add up to {sum(parts.values()):.3f} mW, the total is {total:.3f} mW")

    # Liberty power of the macros alone, to show the charge that sign-off adds
    relative = f"signoff/{report.name}/power/instances.tsv"
    lines = read_text(build, relative)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop(f"{relative} has no header line")
    macros = 0
    liberty = 0.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            stop(f"{relative} line {number} cannot be parsed: {line.strip()}")
        if fields[1].startswith("fakeregfile_"):
            try:
                liberty += float(fields[5]) * 1000.0
            except ValueError:
                stop(f"{relative} line {number} cannot be parsed: {line.strip()}")
            macros += 1
    if macros == 0:
        stop(f"{relative} holds no macro")
    return parts, total, macros, liberty, report.figure("power", "workload_ns")


def macro_boxes(build):
    relative = "flow/logs/asap7/rru/base/2_2_floorplan_macro.log"
    boxes = {}
    for match in tagged_lines(relative, read_text(build, relative), "[INFO MPL-0035] Macro ",
                              rf"\[INFO MPL-0035\] Macro (\S+) placed\. Bounding box \(({NUMBER})um, ({NUMBER})um\), "
                              rf"\(({NUMBER})um, ({NUMBER})um\)\. Orientation \S+"):
        boxes[match.group(1).replace("\\", "")] = tuple(float(field) for field in match.group(2, 3, 4, 5))
    if not boxes:
        stop(f"{relative} places no macro")
    return boxes


# Where a point lies against the macro row
def place_of(x, y, boxes):
    for name, (left, bottom, right, top) in boxes.items():
        if left <= x <= right and bottom <= y <= top:
            return f"on {name}"
    bottom = min(box[1] for box in boxes.values())
    top = max(box[3] for box in boxes.values())
    if bottom <= y <= top:
        west = [name for name, box in boxes.items() if box[2] < x]
        east = [name for name, box in boxes.items() if box[0] > x]
        west = max(west, key=lambda name: boxes[name][2]) if west else None
        east = min(east, key=lambda name: boxes[name][0]) if east else None
        if west and east:
            return f"in the macro row between {west} and {east}"
        return f"in the macro row, {'east of ' + west if west else 'west of ' + east}"
    return f"{y - top:.1f} um above the macro row"


def ir_drop(build, report):
    boxes = macro_boxes(build)
    drops = {}
    for rail in RAILS:
        text = report.item("ir", f"drop/{rail}")
        match = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)",
                             text)
        if not match:
            stop(f"{report.relative} item drop/{rail} cannot be parsed: {text}")
        percent, limit, millivolts = (float(field) for field in match.group(1, 2, 3))
        x, y = float(match.group(5)), float(match.group(6))
        drops[rail] = (percent, limit, millivolts, match.group(4), x, y, place_of(x, y, boxes))

    relative = f"signoff/{report.name}/ir/VDD.log"
    supply = tagged_lines(relative, read_text(build, relative), "Supply voltage",
                          rf"Supply voltage\s*:\s*({NUMBER}(?:e[-+]\d+)?) V")
    if len(supply) != 1:
        stop(f"{relative} has {len(supply)} supply voltage lines, 1 expected")
    return drops, float(supply[0].group(1))


def handoff_netlist(build):
    relative = "handoff/work/readback_structure.log"
    found = tagged_lines(relative, read_text(build, relative), "readback: netlist ",
                         r"readback: netlist (\d+) cells and (\d+) macros, database (\d+) and (\d+)")
    if len(found) != 1:
        stop(f"{relative} has {len(found)} netlist lines, 1 expected")
    return tuple(int(field) for field in found[0].group(1, 2, 3, 4))


# Read-back of each mode at every corner that has a log
def readback(build):
    folder = build / "handoff/work"
    if not folder.is_dir():
        stop("handoff/work is missing")
    results = {}
    for path in sorted(folder.glob("readback_*_*.log")):
        match = re.fullmatch(r"readback_(func|shift)_(\w+)\.log", path.name)
        if not match:
            continue
        mode, corner_name = match.groups()
        if corner_name not in CORNER_NAMES:
            stop(f"handoff/work/{path.name} is of an unknown corner {corner_name}")
        corner = CORNER_NAMES[corner_name]
        relative = f"handoff/work/{path.name}"
        lines = read_text(build, relative)
        figures = {}
        for check in ("setup", "hold"):
            found = tagged_lines(relative, lines, f"readback: {mode} {corner} {check} ",
                                 rf"readback: {mode} {corner} {check} ({NUMBER}) ps, sign-off ({NUMBER}) ps, "
                                 rf"difference ({NUMBER}) ps, limit {NUMBER} ps", containing=", sign-off ")
            if len(found) != 1:
                stop(f"{relative} has {len(found)} lines comparing {check} with sign-off, 1 expected")
            figures[check] = tuple(float(field) for field in found[0].group(1, 2, 3))
        verdicts = tagged_lines(relative, lines, "readback: PASS ", rf"readback: PASS {mode} {corner}")
        failed = [line for line in lines if line.startswith("readback: FAIL")]
        if failed:
            figures["verdict"] = "FAIL"
        elif len(verdicts) == 1:
            figures["verdict"] = "PASS"
        else:
            stop(f"{relative} has no PASS or FAIL line")
        results[mode, corner] = figures
    for mode in MODES:
        for corner in REQUIRED_CORNERS:
            if (mode, corner) not in results:
                stop(f"no read-back of {mode} at {corner} in handoff/work")
    return results


def figures(build, signoff, checks, database, added_flops):
    lines = [f"build {build}"]
    report = Report(build, signoff)

    # Sign-off
    lines.append(f"signoff verdict {report.verdict()}")
    slack = signoff_slack(report)
    for (mode, corner), (setup, hold) in slack.items():
        lines.append(f"signoff {mode} {corner}: setup {fixed(setup, sign=True)} ps, hold {fixed(hold, sign=True)} ps")

    # Clock insertion
    trees = {"SS": clock_tree(build, checks, "slow"), "FF": clock_tree(build, checks, "fast")}
    for corner, tree in trees.items():
        lines.append(f"clock tree {corner}: database {tree['database']}, parasitics {tree['parasitics']}")
    means = {}
    for clock in CLOCKS:
        counts = {trees[corner]["clock"][clock][0] for corner in trees}
        if len(counts) != 1:
            stop(f"{clock} has {sorted(counts)} register clock pins at SS and FF")
        fields = []
        for corner, tree in trees.items():
            count, earliest, latest = tree["clock"][clock]
            means[clock, corner] = mean_arrival(report, "func", corner, clock)
            fields.append(f"{corner} mean {fixed(means[clock, corner])} latest {fixed(latest)} "
                          f"skew {fixed(latest - earliest)} ps")
        label = "fclk func" if clock == "fclk" else clock
        lines.append(f"clock {label}: {count} register clock pins, " + ", ".join(fields))
        if clock == "fclk":
            # In shift every lane tree hangs below fclk, so fclk reaches every register.
            shift_pins = sum(trees["SS"]["clock"][name][0] for name in CLOCKS)
            shift_means = [f"{corner} mean {fixed(mean_arrival(report, 'shift', corner, 'fclk'))} ps" for corner in trees]
            lines.append(f"clock fclk shift: {shift_pins} register clock pins, " + ", ".join(shift_means))

    # FIFO storage against the capture flops
    for lane in LANES:
        fields = []
        for corner, tree in trees.items():
            latest = tree["clock"][f"rxclk{lane}"][2]
            capture = tree["lane"][lane][2]
            fields.append(f"{corner} latest register {fixed(latest)}, latest capture flop {fixed(capture)}, "
                          f"later by {fixed(latest - capture)} ps")
        lines.append(f"clock rxclk{lane} storage: " + ", ".join(fields))

    # Macro clock pins
    fields = []
    for corner, tree in trees.items():
        count, earliest, latest = tree["macros"]
        mean = means["fclk", corner]
        fields.append(f"{corner} earliest {fixed(earliest)} latest {fixed(latest)} ps, offset from the register mean "
                      f"{fixed(earliest - mean, sign=True)} to {fixed(latest - mean, sign=True)} ps")
    lines.append(f"macros fclk: {trees['SS']['macros'][0]} clock pins, " + ", ".join(fields))

    # Lane capture
    worst_setup = worst_hold = None
    for lane in LANES:
        fields = []
        for corner, tree in trees.items():
            _, earliest, latest, setup, hold = tree["lane"][lane]
            fields.append(f"{corner} insertion {fixed(latest)} skew {fixed(latest - earliest)} "
                          f"setup margin {fixed(setup)} hold margin {fixed(hold)} ps")
            if worst_setup is None or setup < worst_setup[0]:
                worst_setup = (setup, lane, corner)
            if worst_hold is None or hold < worst_hold[0]:
                worst_hold = (hold, lane, corner)
        lines.append(f"lane {lane}: " + ", ".join(fields))
    lines.append(f"lane window: worst setup margin {fixed(worst_setup[0])} ps (lane {worst_setup[1]} at "
                 f"{worst_setup[2]}), worst hold margin {fixed(worst_hold[0])} ps (lane {worst_hold[1]} at {worst_hold[2]})")

    # Scan
    chains, domains, verdict, flops = scan_chains(build, checks, database, added_flops)
    for index, (length, inverting) in sorted(chains.items()):
        lines.append(f"scan chain {index}: {domains[index]}, {length} flops, "
                     f"{'inverted' if inverting else 'not inverted'}")
    longest = max(length for length, _ in chains.values())
    period = shift_period(build)
    lines.append(f"scan: {len(chains)} chains, {flops} scan flops, longest {longest}, one load "
                 f"{fixed(longest * period / 1e6)} us at {fixed(1e6 / period, 0)} MHz, shift simulation {verdict}")
    for corner in REQUIRED_CORNERS:
        setup, hold = slack["shift", corner]
        lines.append(f"shift timing {corner}: worst setup {fixed(setup, sign=True)} ps, "
                     f"worst hold {fixed(hold, sign=True)} ps")

    # Power
    parts, total, macros, liberty, workload = power(build, report)
    lines.append(f"power macros: {fixed(parts['macro'])} mW, estimate ({macros} macros, {fixed(liberty)} mW "
                 f"from Liberty and {fixed(parts['macro'] - liberty)} mW charged)")
    lines.append(f"power registers: {fixed(parts['sequential'])} mW")
    lines.append(f"power clock trees: {fixed(parts['clock'])} mW")
    lines.append(f"power combinational: {fixed(parts['combinational'])} mW")
    lines.append(f"power total: {fixed(total)} mW, estimate")
    lines.append(f"power workload: {fixed(workload)} ns")

    # IR drop
    drops, supply = ir_drop(build, report)
    for rail, (percent, limit, millivolts, where, x, y, place) in drops.items():
        lines.append(f"ir {rail}: {fixed(percent, 2)}% ({fixed(millivolts)} mV) of {fixed(supply)} V, "
                     f"{fixed(100 * percent / limit, 0)}% of the {fixed(limit, 0)}% limit, estimate, "
                     f"at {where} ({fixed(x, 3)}, {fixed(y, 3)}) {place}")

    # Hand-off views
    cells, macro_count, database_cells, database_macros = handoff_netlist(build)
    lines.append(f"handoff netlist: {cells} cells and {macro_count} macros, "
                 f"database {database_cells} and {database_macros}")
    results = readback(build)
    for mode in MODES:
        for corner in CORNER_ORDER:
            if (mode, corner) not in results:
                continue
            result = results[mode, corner]
            fields = [f"{check} views {fixed(result[check][0], sign=True)} sign-off {fixed(result[check][1], sign=True)} "
                      f"ps (difference {fixed(result[check][2], sign=True)})" for check in ("setup", "hold")]
            lines.append(f"readback {mode} {corner}: " + ", ".join(fields) + f", {result['verdict']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measured figures of the integration notes, from a build folder.")
    parser.add_argument("build", type=Path, help="build folder of make signoff and make handoff")
    parser.add_argument("--signoff", default="rru", help="sign-off run, a folder under signoff/")
    parser.add_argument("--checks", default="checks", help="folder of the project checks' logs")
    parser.add_argument("--database", default="eco_6_final", help="flow variant and stage of the checked database")
    parser.add_argument("--added-flops", type=int, default=0, help="scan flops that an ECO added to one chain")
    arguments = parser.parse_args()
    if not arguments.build.is_dir():
        print(f"integration-figures: FAIL build folder {arguments.build} is missing", file=sys.stderr)
        return 1
    try:
        lines = figures(arguments.build, arguments.signoff, arguments.checks, arguments.database,
                        arguments.added_flops)
    except Missing as error:
        print(f"integration-figures: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
