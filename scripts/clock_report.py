#!/usr/bin/env python3
"""Insertion delay and skew of clk_core per sink group and corner, in tofh_core alone or in the flat chip."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Internal clock latency of the SRAMs as the plan gives it (Budgets, SRAM
# internal clock latency). The report reads the latency of each SRAM and
# clock pin from its Liberty, and this rounded table only guards that
# reading.
PLAN_SRAM_LATENCY_NS = {"slow": 0.85, "fast": 0.34}
PLAN_TOLERANCE_NS = 0.01

READOUT_PATTERNS = ("u_readout.u_output.rdo_*", "u_readout.u_output.u_rdo_clock.u_invert/A")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("core", "chip"), default="core",
                        help="the core alone from its clk_core pin, or the flat chip from its clk_core pad")
    parser.add_argument("--database", help="core layout database (.odb or .def)")
    parser.add_argument("--timer", help="command that runs scripts/clock_arrivals.tcl; "
                        "without it the arrival files already in --work are read")
    parser.add_argument("--constraints", help="constraints of the level "
                        "(default constraints/tofh_core.func.sdc or constraints/tofh_chip.func.sdc)")
    parser.add_argument("--parasitics", choices=("placement", "extraction"), default="placement",
                        help="wires of the core alone")
    parser.add_argument("--rules", help="extraction rules, with --parasitics extraction")
    parser.add_argument("--chip-netlist", default="build/tofh_chip/final/tofh_chip.v")
    parser.add_argument("--core-netlist", default="build/tofh_core/final/tofh_core.v")
    parser.add_argument("--chip-parasitics", default="build/tofh_chip/final/tofh_chip_{corner}.spef",
                        help="the chip's SPEF, {corner} filled in")
    parser.add_argument("--core-parasitics", default="build/tofh_core/views/tofh_core_{corner}.spef",
                        help="the core's SPEF, {corner} filled in")
    parser.add_argument("--core-constraints", default=str(ROOT / "constraints/tofh_core.func.sdc"),
                        help="the core's constraints, whose exceptions the chip reads under the core's instance")
    parser.add_argument("--work", required=True, help="folder of the arrival files")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--arrivals-only", action="store_true",
                        help="write the arrival files with --timer and stop")
    parser.add_argument("--max-insertion", type=float, default=3.5,
                        help="limit on the latest arrival in ns (default 3.5)")
    parser.add_argument("--max-skew", type=float, default=0.6,
                        help="limit on the spread of arrivals in ns (default 0.6)")
    return parser.parse_args()


def run_timer(arguments, corner, output):
    constraints = arguments.constraints or str(ROOT / f"constraints/tofh_{arguments.level}.func.sdc")
    environment = dict(os.environ,
                       ARRIVALS_LEVEL=arguments.level,
                       ARRIVALS_CORNER=corner,
                       ARRIVALS_CONSTRAINTS=str(Path(constraints).resolve()),
                       ARRIVALS_OUTPUT=str(output.resolve()))
    if arguments.level == "core":
        environment.update(ARRIVALS_DATABASE=str(Path(arguments.database).resolve()),
                           ARRIVALS_PARASITICS=arguments.parasitics,
                           ARRIVALS_RULES=arguments.rules or "")
    else:
        environment.update(
            ARRIVALS_CHIP_NETLIST=str(Path(arguments.chip_netlist).resolve()),
            ARRIVALS_CORE_NETLIST=str(Path(arguments.core_netlist).resolve()),
            ARRIVALS_CHIP_PARASITICS=str(Path(arguments.chip_parasitics.format(corner=corner)).resolve()),
            ARRIVALS_CORE_PARASITICS=str(Path(arguments.core_parasitics.format(corner=corner)).resolve()),
            ARRIVALS_CORE_CONSTRAINTS=str(Path(arguments.core_constraints).resolve()))
    command = arguments.timer.split() + ["-exit", "-no_init", str(ROOT / "scripts/clock_arrivals.tcl")]
    log = output.with_suffix(".log")
    if output.exists():
        output.unlink()
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.exists():
        sys.exit(f"clock_report: the timer failed at the {corner} corner, see {log}")


def read_arrivals(path):
    arrivals = {"sinks": [], "window": {}, "libraries": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "sink" and len(fields) == 6:
                _, pin, kind, master, clocks, arrival = fields
                arrivals["sinks"].append({"pin": pin, "kind": kind, "master": master,
                                          "clocks": clocks.split(","), "arrival": float(arrival)})
            elif fields[0] == "window" and len(fields) == 3:
                arrivals["window"][fields[1]] = float(fields[2])
            elif fields[0] == "scope" and len(fields) == 2:
                arrivals["scope"] = fields[1]
            elif fields[0] == "reference" and len(fields) == 3:
                arrivals["reference"] = (fields[1], float(fields[2]))
            elif fields[0] == "library" and len(fields) == 3:
                arrivals["libraries"][fields[1]] = fields[2]
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"clock_report: {path}:{number}: can't read {line!r}")
    for key in ("scope", "reference"):
        if key not in arrivals:
            sys.exit(f"clock_report: {path} has no {key} line")
    if not arrivals["sinks"]:
        sys.exit(f"clock_report: no sinks in {path}")
    return arrivals


def liberty_group(text, start):
    """The text of the group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def sram_latency(library, clock_pin):
    """The SRAM's internal clock latency at one clock pin: the hold constraint
    of its port's address against that clock, at the smallest slews."""
    port = clock_pin.split("_")[0]
    text = Path(library).read_text()
    header = re.search(rf"\bbus\s*\(\s*{port}_ADDR\s*\)", text)
    if not header:
        raise ValueError(f"no {port}_ADDR bus in {library}")
    group = liberty_group(text, header.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", group):
        body = liberty_group(group, timing.end())
        if (re.search(r"timing_type\s*:\s*\"?hold_rising\"?", body)
                and re.search(rf"related_pin\s*:\s*\"{clock_pin}\"", body)):
            table = re.search(r"rise_constraint\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"\s*([-\d.]+)", body, re.S)
            if table:
                return float(table.group(1))
    raise ValueError(f"no hold_rising of {port}_ADDR against {clock_pin} in {library}")


def is_readout(pin, scope):
    return any(fnmatch(pin, scope + pattern) for pattern in READOUT_PATTERNS)


def group_sinks(arrivals, corner):
    """Sorts the clk_core sinks into flops, SRAMs and the readout leaf, each
    counted from the reference pin, and each SRAM at its pin arrival plus
    its internal latency."""
    groups = {"flops": [], "SRAMs": [], "readout leaf": []}
    others = {}
    latencies = {}
    scope = arrivals["scope"]
    origin = arrivals["reference"][1]
    for sink in arrivals["sinks"]:
        arrival = sink["arrival"] - origin
        if sink["kind"] == "sram":
            clock_pin = sink["pin"].rsplit("/", 1)[1]
            key = (sink["master"], clock_pin)
            if key not in latencies:
                if sink["master"] not in arrivals["libraries"]:
                    sys.exit(f"clock_report: no Liberty named for {sink['master']}")
                try:
                    latencies[key] = sram_latency(arrivals["libraries"][sink["master"]], clock_pin)
                except (OSError, ValueError) as error:
                    sys.exit(f"clock_report: {error}")
            arrival += latencies[key]
        entry = (arrival, sink["pin"])
        if "clk_core" not in sink["clocks"]:
            for clock in sink["clocks"]:
                others.setdefault(clock, []).append(entry)
        elif is_readout(sink["pin"], scope):
            groups["readout leaf"].append(entry)
        elif sink["kind"] == "sram":
            groups["SRAMs"].append(entry)
        else:
            groups["flops"].append(entry)
    return groups, others, latencies


def block_of(pin, scope):
    name = pin[len(scope):].split("/")[0] if pin.startswith(scope) else pin.split("/")[0]
    if name.startswith("g_bank["):
        return name[:len("g_bank[0]")]
    return name.split(".")[0] if "." in name else "top level"


def summary(entries):
    arrivals = [arrival for arrival, _ in entries]
    return {"count": len(arrivals), "min": min(arrivals), "mean": statistics.fmean(arrivals),
            "max": max(arrivals), "skew": max(arrivals) - min(arrivals),
            "first": min(entries)[1], "last": max(entries)[1]}


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.timer:
        if arguments.level == "core" and not arguments.database:
            sys.exit("clock_report: --timer needs --database for the core")
        if arguments.level == "core" and arguments.parasitics == "extraction" and not arguments.rules:
            sys.exit("clock_report: extraction needs --rules")
        for corner in PLAN_SRAM_LATENCY_NS:
            run_timer(arguments, corner, work / f"arrivals_{corner}.tsv")
    if arguments.arrivals_only:
        return 0
    if not arguments.output:
        sys.exit("clock_report: --output is needed")

    failures = []
    sections = []
    references = set()
    for corner in PLAN_SRAM_LATENCY_NS:
        path = work / f"arrivals_{corner}.tsv"
        if not path.exists():
            sys.exit(f"clock_report: {path} is missing; run with --timer first")
        arrivals = read_arrivals(path)
        references.add(arrivals["reference"][0])
        scope = arrivals["scope"]
        groups, others, latencies = group_sinks(arrivals, corner)
        lines = [f"{corner} corner ({path.read_text().splitlines()[0].lstrip('# ')})",
                 f"  reference {arrivals['reference'][0]}, arrival {arrivals['reference'][1]:.3f} ns taken off"]
        for (master, clock_pin), latency in sorted(latencies.items()):
            lines.append(f"  SRAM latency {master}/{clock_pin}: {latency:.3f} ns")
            if abs(latency - PLAN_SRAM_LATENCY_NS[corner]) > PLAN_TOLERANCE_NS:
                failures.append(f"{corner}: SRAM latency {latency:.3f} ns of {master}/{clock_pin} differs from "
                                f"the plan's {PLAN_SRAM_LATENCY_NS[corner]:.2f} ns")
        lines.append(f"  {'group':14} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        everything = []
        for name, entries in groups.items():
            if not entries:
                failures.append(f"{corner}: no sinks in group {name}")
                continue
            everything += entries
            figures = summary(entries)
            lines.append(f"  {name:14} {figures['count']:6d} {figures['min']:7.3f} {figures['mean']:7.3f} "
                         f"{figures['max']:7.3f} {figures['skew']:7.3f}")
        if not everything:
            sys.exit(f"clock_report: no clk_core sinks in {path}")
        total = summary(everything)
        lines.append(f"  {'all':14} {total['count']:6d} {total['min']:7.3f} {total['mean']:7.3f} "
                     f"{total['max']:7.3f} {total['skew']:7.3f}")
        lines.append(f"  earliest {total['first']} ({total['min']:.3f}), latest {total['last']} ({total['max']:.3f})")
        if arguments.level == "core":
            lines.append(f"  left for the chip's pad and wire: {arguments.max_insertion - total['max']:.3f} ns")
        if total["max"] > arguments.max_insertion:
            failures.append(f"{corner}: insertion {total['max']:.3f} ns over {arguments.max_insertion:.2f} ns")
        if total["skew"] > arguments.max_skew:
            failures.append(f"{corner}: skew {total['skew']:.3f} ns over {arguments.max_skew:.2f} ns")

        blocks = {}
        for entry in groups["flops"]:
            blocks.setdefault(block_of(entry[1], scope), []).append(entry)
        lines.append("  flops by block:")
        for block in sorted(blocks):
            figures = summary(blocks[block])
            lines.append(f"    {block:24} {figures['count']:6d} {figures['min']:7.3f} {figures['mean']:7.3f} "
                         f"{figures['max']:7.3f}")
        for clock in sorted(others):
            figures = summary(others[clock])
            lines.append(f"  other clock {clock}: {figures['count']} sinks, {figures['min']:.3f} to "
                         f"{figures['max']:.3f} ns (no limit here)")
        for check in ("setup", "hold"):
            if check not in arrivals["window"]:
                failures.append(f"{corner}: no readout window {check} slack")
                continue
            lines.append(f"  readout window {check} slack {arrivals['window'][check]:.3f} ns")
            if arrivals["window"][check] < 0:
                failures.append(f"{corner}: readout window {check} slack {arrivals['window'][check]:.3f} ns")
        sections += lines + [""]

    where = ("tofh_core: clk_core from its core pin" if arguments.level == "core"
             else "tofh_chip, flat: clk_core from the pad's input pin " + ", ".join(sorted(references)))
    lines = [f"Clock report of {where}",
             f"limits: insertion {arguments.max_insertion:.2f} ns, skew {arguments.max_skew:.2f} ns",
             "arrivals: late, rising edge, derates included; SRAMs at pin plus their Liberty's internal latency",
             ""] + sections
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock report: " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
