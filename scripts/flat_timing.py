#!/usr/bin/env python3
"""Flat timing of tofh_chip with tofh_core inside, per mode and corner, judged at zero slack."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = ("func:slow", "func:typ", "func:fast", "shift:slow", "shift:fast")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", help="command that runs scripts/flat_timing.tcl; "
                        "without it the summaries already in --work are read")
    parser.add_argument("--chip-netlist", default="build/tofh_chip/final/tofh_chip.v")
    parser.add_argument("--core-netlist", default="build/tofh_core/final/tofh_core.v")
    parser.add_argument("--chip-parasitics", default="build/tofh_chip/final/tofh_chip_{corner}.spef",
                        help="the chip's SPEF, {corner} filled in")
    parser.add_argument("--core-parasitics", default="build/tofh_core/views/tofh_core_{corner}.spef",
                        help="the core's SPEF, {corner} filled in")
    parser.add_argument("--constraints", default="constraints/tofh_chip.{mode}.sdc",
                        help="the chip's constraints, {mode} filled in")
    parser.add_argument("--core-constraints", default="constraints/tofh_core.{mode}.sdc",
                        help="the core's constraints of the same mode, whose exceptions are read under its instance")
    parser.add_argument("--sessions", default=",".join(SESSIONS),
                        help="mode:corner pairs, comma separated")
    parser.add_argument("--work", required=True, help="folder of the sessions")
    parser.add_argument("--output", required=True, help="report file")
    parser.add_argument("--signoff", help="report.json of a sign-off slack run of the chip, for comparison")
    return parser.parse_args()


def run_session(arguments, mode, corner, folder):
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.tsv"
    if summary.exists():
        summary.unlink()
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_CHIP_NETLIST=str(Path(arguments.chip_netlist).resolve()),
                       FLAT_CORE_NETLIST=str(Path(arguments.core_netlist).resolve()),
                       FLAT_CHIP_PARASITICS=str(Path(arguments.chip_parasitics.format(corner=corner)).resolve()),
                       FLAT_CORE_PARASITICS=str(Path(arguments.core_parasitics.format(corner=corner)).resolve()),
                       FLAT_CONSTRAINTS=str(Path(arguments.constraints.format(mode=mode)).resolve()),
                       FLAT_CORE_CONSTRAINTS=str(Path(arguments.core_constraints.format(mode=mode)).resolve())
                       if arguments.core_constraints else "",
                       FLAT_OUTPUT=str(folder.resolve()))
    command = arguments.timer.split() + ["-exit", "-no_init", str(ROOT / "scripts/flat_timing.tcl")]
    log = folder / "session.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    if status != 0 or not summary.exists():
        stops = []
        stopped = False
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("FLOW STOP", "Error", "flat_timing:")):
                stops.append(line)
                stopped = True
            elif stopped and line.startswith(("[WARNING", "[ERROR")):
                stops.append(line)
            else:
                stopped = False
        return seconds, "; ".join(stops) or f"the timer exited with {status}"
    return seconds, None


def read_summary(path):
    """Reads one session's summary. Every line must parse, and the file must
    end with its closing line."""
    result = {"paths": {"setup": {}, "hold": {}}, "ports": {"setup": {}, "hold": {}}, "unconstrained": [],
              "clock_outputs": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if (kind, len(fields)) in (("path", 9), ("port", 8)):
            _, check, group, slack, launch, capture, start, end = fields[:8]
            if check not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: unknown check {check}")
            entry = {"slack": float(slack), "launch": launch, "capture": capture, "from": start, "to": end}
            if kind == "path":
                entry["missing"] = int(fields[8])
            result["paths" if kind == "path" else "ports"][check][group] = entry
        elif kind == "unconstrained" and len(fields) == 3:
            result["unconstrained"].append({"endpoint": fields[1],
                                            "bound": None if fields[2] == "-" else float(fields[2])})
        elif kind == "clock_output" and len(fields) == 2:
            result["clock_outputs"].append(fields[1])
        elif kind == "seconds" and len(fields) == 3:
            result["load_seconds"], result["seconds"] = float(fields[1]), float(fields[2])
        elif kind in ("corner", "constraints", "core_exceptions") and len(fields) == 2:
            result[kind] = fields[1]
        else:
            raise ValueError(f"{path}:{number}: can't read {line!r}")
    for check in ("setup", "hold"):
        if not result["paths"][check]:
            raise ValueError(f"{path} has no {check} path")
    if "seconds" not in result:
        raise ValueError(f"{path} has no run time")
    return result


def signoff_figures(path, mode, corner):
    """The chip's sign-off slack items of one mode and corner, by check."""
    report = json.loads(Path(path).read_text())
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = {}
    pattern = re.compile(rf"^(setup|hold|output_setup|output_hold)/{mode}/(?:shift_)?{corner}_")
    for item in items:
        match = pattern.match(item["name"])
        if match:
            value = re.match(r"\s*(-?[\d.eE+-]+) ns", item["text"])
            found[match.group(1)] = (float(value.group(1)) if value else None, item["text"])
    return found


def worst(entries):
    return min(entries.items(), key=lambda item: item[1]["slack"]) if entries else None


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    sessions = [tuple(pair.split(":")) for pair in arguments.sessions.split(",")]
    results = {}
    failures = []
    run_seconds = {}
    for mode, corner in sessions:
        folder = work / f"{mode}_{corner}"
        if arguments.timer:
            seconds, problem = run_session(arguments, mode, corner, folder)
            run_seconds[(mode, corner)] = seconds
            if problem:
                failures.append(f"{mode} {corner}: session failed: {problem}")
                continue
        summary = folder / "summary.tsv"
        if not summary.exists():
            failures.append(f"{mode} {corner}: {summary} is missing")
            continue
        try:
            results[(mode, corner)] = read_summary(summary)
        except ValueError as error:
            failures.append(f"{mode} {corner}: {error}")

    lines = ["Flat timing of tofh_chip with tofh_core (u_core): worst slack per path group, ns",
             "limits: setup and hold at least 0 in every session, every endpoint bounded by a clock or a set_max_delay", ""]
    header = f"{'mode':6} {'corner':6} {'group':14} {'setup':>8} {'hold':>8}  worst setup path | worst hold path"
    lines.append(header)
    for (mode, corner), result in results.items():
        groups = list(dict.fromkeys(list(result["paths"]["setup"]) + list(result["paths"]["hold"])))
        for group in groups:
            setup = result["paths"]["setup"].get(group)
            hold = result["paths"]["hold"].get(group)
            text = [f"{mode:6} {corner:6} {group:14}",
                    f"{setup['slack']:8.3f}" if setup else f"{'-':>8}",
                    f"{hold['slack']:8.3f}" if hold else f"{'-':>8}"]
            route = " | ".join(f"{entry['from']} -> {entry['to']}" if entry else "-" for entry in (setup, hold))
            lines.append(" ".join(text) + "  " + route)
            for check, entry in (("setup", setup), ("hold", hold)):
                if entry and entry["slack"] < 0:
                    failures.append(f"{mode} {corner}: {check} {entry['slack']:.3f} ns in group {group} "
                                    f"at {entry['missing']} endpoints, worst {entry['from']} ({entry['launch']}) "
                                    f"to {entry['to']} ({entry['capture']})")
        # The first stage of a synchronizer on an asynchronous pin has no
        # clocked check, only the maximum delay from the pin, as in each
        # level's own constraints. It passes on that bound.
        for port in result["clock_outputs"]:
            lines.append(f"{mode:6} {corner:6} forwarded clock, the data outputs' reference: {port}")
        for endpoint in result["unconstrained"]:
            if endpoint["bound"] is None:
                failures.append(f"{mode} {corner}: unconstrained endpoint {endpoint['endpoint']} (nothing bounds it)")
            elif endpoint["bound"] < 0:
                failures.append(f"{mode} {corner}: {endpoint['endpoint']} misses its set_max_delay by "
                                f"{-endpoint['bound']:.3f} ns")
            else:
                lines.append(f"{mode:6} {corner:6} bounded by set_max_delay alone: {endpoint['endpoint']} "
                             f"(slack {endpoint['bound']:.3f} ns)")
    lines.append("")

    lines.append("Chip ports: worst flat path from the data inputs and to the outputs")
    lines.append(f"{'mode':6} {'corner':6} {'side':8} {'setup':>8} {'hold':>8}")
    for (mode, corner), result in results.items():
        for side in ("inputs", "outputs"):
            setup = result["ports"]["setup"].get(side)
            hold = result["ports"]["hold"].get(side)
            lines.append(f"{mode:6} {corner:6} {side:8} "
                         + (f"{setup['slack']:8.3f} " if setup else f"{'-':>8} ")
                         + (f"{hold['slack']:8.3f}" if hold else f"{'-':>8}"))
    lines.append("")

    if arguments.signoff:
        lines.append(f"Sign-off slack of the chip through the core's views ({arguments.signoff})")
        lines.append(f"{'mode':6} {'corner':6} {'check':13} {'sign-off':>9} {'flat':>8} {'flat, all paths':>16}")
        for (mode, corner), result in results.items():
            figures = signoff_figures(arguments.signoff, mode, corner)
            if not figures:
                lines.append(f"{mode:6} {corner:6} no sign-off items")
                continue
            for check in ("setup", "output_setup", "hold", "output_hold"):
                if check not in figures:
                    continue
                kind = check.split("_")[-1]
                side = "outputs" if check.startswith("output") else "inputs"
                port = result["ports"][kind].get(side)
                overall = worst(result["paths"][kind])
                value = figures[check][0]
                lines.append(f"{mode:6} {corner:6} {check:13} "
                             + (f"{value:9.3f} " if value is not None else f"{'-':>9} ")
                             + (f"{port['slack']:8.3f} " if port else f"{'-':>8} ")
                             + f"{overall[1]['slack']:16.3f}")
        lines.append("")

    lines.append("Run time, s (timer load, session, wall with start-up)")
    for (mode, corner), result in results.items():
        wall = run_seconds.get((mode, corner))
        lines.append(f"  {mode:6} {corner:6} {result['load_seconds']:6.1f} {result['seconds']:6.1f}"
                     + (f" {wall:6.1f}" if wall is not None else ""))
    lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(report)
    summary = {f"{mode}_{corner}": result for (mode, corner), result in results.items()}
    summary["failures"] = failures
    Path(arguments.output).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
