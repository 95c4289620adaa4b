#!/usr/bin/env python3
# Hand-off excerpts of a run

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")
PATH_MODES = ("func", "shift")
SIMULATIONS = ("bist", "reset", "testmode", "scan")
VIEWS = ["butare_ps.gds", "butare_ps.lef", "butare_ps.v"] \
    + [f"butare_ps_{corner}.{kind}" for kind in ("lib", "spef") for corner in ("slow", "typ", "fast")] \
    + [f"butare_ps_{mode}.sdc" for mode in MODES]
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Missing(Exception):
    pass


def say(text):
    print(f"excerpts: {text}", flush=True)


def shown(path):
    try:
        return str(path.absolute().relative_to(ROOT))
    except ValueError:
        return str(path)


def read(path):
    if not path.is_file():
        raise Missing(f"{shown(path)} is missing")
    return path.read_text(errors="replace")


def matches(path, pattern, text):
    found = list(re.finditer(pattern, text, re.M))
    if not found:
        raise Missing(f"no line like '{pattern}' in {shown(path)}")
    return found


def table(headers, rows):
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [headers] + rows]
    return [rule, lines[0], rule] + lines[1:] + [rule, ""]


def literal(lines):
    return ["::", ""] + [f"   {line}" for line in lines] + [""]


# flow and sign-off slack

def flow_timing(reports):
    path = reports / "flow_timing.txt"
    pattern = rf"^report_modes: (\w+) (\w+) setup WNS ({NUMBER}) TNS ({NUMBER}) hold WNS ({NUMBER}) TNS ({NUMBER})$"
    figures = {}
    for line in read(path).splitlines():
        match = re.match(pattern, line)
        if not match:
            raise Missing(f"unparsed line in {shown(path)}: {line}")
        figures[match.group(1), match.group(2)] = list(match.groups()[2:])
    absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in figures]
    if absent:
        raise Missing(f"no line for {', '.join(absent)} in {shown(path)}")
    say(f"flow timing: {len(figures)} lines from {shown(path)}")
    return figures


def signoff_slack(signoff):
    # WNS from the figures setup_slack_MODE_CORNER_ns, TNS from the slack check's item CHECK/MODE/CORNER
    path = signoff / "report.json"
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise Missing(f"{shown(path)} cannot be read: {error!r}")
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            names = {name.split("/")[2] for name in items if name.startswith(f"setup/{mode}/{corner}_")}
            if len(names) != 1:
                raise Missing(f"{shown(path)} has {len(names)} {corner} corners in {mode}: {sorted(names)}")
            library = names.pop()
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{library}_ns"
                item = items.get(f"{check}/{mode}/{library}")
                total = re.search(rf"by ({NUMBER}) ns in all", item["text"]) if item else None
                if not isinstance(figures.get(key), (int, float)) or item is None:
                    raise Missing(f"no {check} slack for {mode} {library} in {shown(path)}")
                if not total and item["status"] != "pass":
                    raise Missing(f"no total in {check}/{mode}/{library} of {shown(path)}: {item['text']}")
                slack[mode, corner, check] = [f"{figures[key]:.3f}", f"-{total.group(1)}" if total else "met"]
    say(f"sign-off slack: {len(slack)} figures from {shown(path)}")
    return slack, verdict


# paths of the flow's timing reports

def paths(path):
    blocks = []
    for line in read(path).splitlines():
        if line.startswith("Startpoint:"):
            blocks.append({"lines": [], "fields": False})
        if not blocks or "slack" in blocks[-1]:
            continue
        block = blocks[-1]
        block["lines"].append(line)
        block["fields"] |= line.startswith("Fanout")
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                block[key] = line.split(":", 1)[1].strip()
        slack = re.match(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            block["slack"] = float(slack.group(1))
    for block in blocks:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "slack"):
            if key not in block:
                raise Missing(f"a path without {key} in {shown(path)}: {block['lines'][0]}")
        block["start"] = block["Startpoint"].split()[0]
        block["end"] = block["Endpoint"].split()[0]
    for path_type in ("max", "min"):
        if not any(block["fields"] and block["Path Type"] == path_type for block in blocks):
            raise Missing(f"no {path_type} path group section in {shown(path)}")
    return blocks


def port_paths(blocks, path):
    # the port sections are reported without the slew, cap and fanout fields
    worst = []
    for check, path_type in (("setup", "max"), ("hold", "min")):
        for kind in ("input", "output"):
            chosen = [block for block in blocks if not block["fields"] and block["Path Type"] == path_type
                      and f"({kind} port" in block["Startpoint" if kind == "input" else "Endpoint"]]
            if not chosen:
                raise Missing(f"no {kind} port path for {check} in {shown(path)}")
            block = min(chosen, key=lambda b: b["slack"])
            worst.append(f"{block['slack']:.3f} ({block['start' if kind == 'input' else 'end']})")
    return worst


def raw_lines(block, count=3):
    # keep the header, the largest steps of the data path and the slack
    steps = []
    for index, line in enumerate(block["lines"]):
        if "data arrival time" in line:
            arrival = line
            break
        tokens = line.split()
        edge = next((n for n, token in enumerate(tokens) if token in ("^", "v")), 0)
        if edge >= 2 and re.fullmatch(NUMBER, tokens[edge - 2]):
            steps.append((float(tokens[edge - 2]), index))
    else:
        raise Missing(f"no data arrival line in the path to {block['end']}")
    largest = sorted(index for _, index in sorted(steps, reverse=True)[:count])
    header = [line for line in block["lines"][:4] if not line.startswith("Path")]
    return header + ["..."] + [block["lines"][index] for index in largest] + ["...", arrival, block["lines"][-1]]


# own checks and sign-off logs

def clock_report(own):
    rows, verdicts = [], []
    pattern = (rf"^clock_report: (\S+) every clock pin, (\d+) pins: insertion min ({NUMBER}), "
               rf"mean ({NUMBER}), max ({NUMBER}) ns, skew ({NUMBER}) ns$")
    for corner in CORNERS:
        path = own / f"clock_{corner}.log"
        text = read(path)
        found = matches(path, pattern, text)
        if "clk" not in [match.group(1) for match in found]:
            raise Missing(f"no clk insertion line in {shown(path)}")
        for match in found:
            clock, pins, low, mean, high, skew = match.groups()
            rows.append([corner, clock, pins, f"{low} / {mean} / {high}", skew])
        verdicts.append(f"{corner}: " + matches(path, r"^clock_report: (PASS|FAIL.*)$", text)[-1].group(1))
    say(f"clock report: {len(rows)} rows")
    return rows, verdicts


def static_ir(signoff):
    rows = []
    for rail in ("VDD", "VSS"):
        path = signoff / "ir" / f"{rail}.log"
        text = read(path)
        power, drop, percent = (matches(path, rf"^{label}\s*:\s*({NUMBER}) {unit}", text)[-1].group(1)
                                for label, unit in (("Total power", "W"), ("Worstcase IR drop", "V"),
                                                    ("Percentage drop", "%")))
        rows.append([rail, f"{float(power) * 1e3:.1f}", f"{float(drop) * 1e3:.1f}", percent])
    say("static IR: VDD and VSS")
    return rows


def shift_ir(own):
    path = own / "shift_ir.log"
    text = read(path)
    power = {match.group(1): match.groups()[1:] for match in matches(
        path, rf"^shift_ir: group (\d): ({NUMBER}) mW \(macros {NUMBER} mW\), ({NUMBER}) mW at 1.25 times$", text)}
    drops = {match.group(1, 2): match.group(3) for match in matches(
        path, rf"^shift_ir: group (\d) (VDD|VSS): worst drop {NUMBER} mV, ({NUMBER})% of", text)}
    rows = []
    for group in "0123":
        if group not in power or (group, "VDD") not in drops or (group, "VSS") not in drops:
            raise Missing(f"group {group} is incomplete in {shown(path)}")
        rows.append([group, *power[group], drops[group, "VDD"], drops[group, "VSS"]])
    say("shift IR: four groups")
    return rows, matches(path, r"^shift_ir: (PASS|FAIL).*$", text)[-1].group(0)


def shift_hold(own):
    rows, verdicts = [], []
    for corner in CORNERS:
        path = own / f"shift_hold_{corner}.log"
        text = read(path)
        pattern = rf"^shift_hold: {corner} group (\d): worst hold slack ({NUMBER}) ns at (\S+), (\d+ of \d+) SCD pins"
        groups = {match.group(1): match.groups()[1:] for match in matches(path, pattern, text)}
        for group in "0123":
            if group not in groups:
                raise Missing(f"no group {group} line in {shown(path)}")
            slack, pin, violating = groups[group]
            rows.append([corner, group, slack, f"``{pin}``", violating])
        verdicts.append(matches(path, rf"^shift_hold: {corner} corner: .*$", text)[-1].group(0))
    say(f"shift hold: {len(rows)} groups")
    return rows, verdicts


def simulations(own):
    lines = []
    for simulation in SIMULATIONS:
        path = own / f"sim_{simulation}.log"
        text = read(path)
        verdict = matches(path, r"^netlist_sim: (PASS|FAIL) .*$", text)[-1].group(0)
        runs = re.findall(r"^netlist_sim: (?:pass|FAIL) \S+ in \d+ s.*$", text, re.M)
        lines += [f"sim_{simulation}.log"] + [f"  {line}" for line in runs + [verdict]]
    say(f"netlist simulations: {len(SIMULATIONS)} logs")
    return lines


def views(folder):
    if not folder.is_dir():
        raise Missing(f"{shown(folder)} is missing")
    missing = [name for name in VIEWS if not (folder / name).is_file()]
    if missing:
        raise Missing(f"views missing from {shown(folder)}: {', '.join(missing)}")
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.suffix != ".log")
    say(f"views: {len(files)} files in {shown(folder)}")
    return [[f"``{path.name}``", f"{path.stat().st_size:,}"] for path in files]


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off excerpts of one run.")
    parser.add_argument("variant")
    parser.add_argument("run")
    parser.add_argument("out", type=Path)
    for folder in ("reports", "signoff", "own_checks", "views"):
        parser.add_argument(f"--{folder}", type=Path, help=f"default build/{folder}/VARIANT")
    arguments = parser.parse_args()
    folders = {name: getattr(arguments, name) or ROOT / "build" / name / arguments.variant
               for name in ("reports", "signoff", "own_checks", "views")}
    reports, signoff, own = folders["reports"], folders["signoff"], folders["own_checks"]
    say(f"{arguments.run}, variant {arguments.variant}")

    # read every figure before writing
    flow = flow_timing(reports)
    slack, verdict = signoff_slack(signoff)
    group_rows, port_rows, worst = [], [], None
    for mode in MODES:
        for corner in CORNERS:
            path = reports / f"timing_{mode}_{corner}.rpt"
            blocks = paths(path)
            port_rows.append([mode, corner] + port_paths(blocks, path))
            for block in [block for block in blocks if block["fields"] and mode in PATH_MODES]:
                check = "setup" if block["Path Type"] == "max" else "hold"
                group_rows.append([mode, corner, check, block["Path Group"], f"``{block['start']}``",
                                   f"``{block['end']}``", f"{block['slack']:.3f}"])
                if check == "setup" and (worst is None or block["slack"] < worst[1]["slack"]):
                    worst = (f"{mode}, {corner} corner", block)
    say(f"timing reports: {len(group_rows)} group paths, {len(port_rows)} port rows")
    clock_rows, clock_verdicts = clock_report(own)
    ir_rows = static_ir(signoff)
    shift_ir_rows, shift_ir_verdict = shift_ir(own)
    hold_rows, hold_verdicts = shift_hold(own)
    simulation_lines = simulations(own)
    view_rows = views(folders["views"])

    title = f"{arguments.run}: hand-off excerpts"
    sources = ", ".join(f"``{shown(folder)}``" for folder in folders.values())
    text = [f".. Generated by scripts/excerpts.py {arguments.variant} {arguments.run}; do not edit.", "",
            title, "=" * len(title), "",
            f"Variant {arguments.variant}, read from {sources}. The sign-off verdict was {verdict}.", ""]
    slack_rows = [[mode, corner, *flow[mode, corner], *slack[mode, corner, "setup"], *slack[mode, corner, "hold"]]
                  for mode in MODES for corner in CORNERS]
    sections = {
        "Slack": ["The flow's figures are from ``flow_timing.txt`` and sign-off's from ``report.json``, in ns.",
                  "The flow's hold figures include removal, which sign-off reports apart.", ""]
        + table(["mode", "corner", "flow setup WNS", "flow setup TNS", "flow hold WNS", "flow hold TNS",
                 "sign-off setup WNS", "sign-off setup TNS", "sign-off hold WNS", "sign-off hold TNS"], slack_rows),
        "Worst path per path group":
        table(["mode", "corner", "check", "group", "startpoint", "endpoint", "slack (ns)"], group_rows)
        + [f"The worst setup path of these ({worst[0]}):", ""] + literal(raw_lines(worst[1])),
        "Port paths": ["Worst slack in ns, with its port.", ""]
        + table(["mode", "corner", "inputs, setup", "outputs, setup", "inputs, hold", "outputs, hold"], port_rows),
        "Clock tree": table(["corner", "clock", "clock pins", "insertion min / mean / max (ns)", "skew (ns)"],
                            clock_rows) + literal(clock_verdicts),
        "IR drop": ["Static drop at the workload's power, from sign-off:", ""]
        + table(["rail", "power (mW)", "worst drop (mV)", "worst drop (%)"], ir_rows)
        + ["Scan shift per group at 50% toggle, an estimate at the typical corner:", ""]
        + table(["group", "power (mW)", "power at 1.25 times (mW)", "VDD drop at 1.25 times (%)",
                 "VSS drop at 1.25 times (%)"], shift_ir_rows) + literal([shift_ir_verdict]),
        "Shift hold": table(["corner", "group", "worst slack (ns)", "pin", "SCD pins violating"], hold_rows)
        + literal(hold_verdicts),
        "Netlist simulations": literal(simulation_lines),
        "Views": table(["file", "bytes"], view_rows),
    }
    for heading, body in sections.items():
        text += [heading, "-" * len(heading), ""] + body

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text).rstrip() + "\n")
    say(f"wrote {shown(arguments.out)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as error:
        say(f"FAIL {error}")
        sys.exit(1)
