#!/usr/bin/env python3
"""Insertion delay and skew of clk_core in tofh_core, per sink group and corner."""

import argparse
import os
import statistics
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Internal clock latency of the SRAMs, from the plan (Budgets, SRAM internal
# clock latency). Each SRAM clock pin counts at its arrival plus this.
SRAM_LATENCY_NS = {"slow": 0.85, "fast": 0.34}

READOUT_PATTERNS = ("u_readout.u_output.rdo_*", "u_readout.u_output.u_rdo_clock.u_invert/A")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", help="layout database (.odb or .def)")
    parser.add_argument("--timer", help="command that runs scripts/clock_arrivals.tcl; "
                        "without it the arrival files already in --work are read")
    parser.add_argument("--constraints", default=str(ROOT / "constraints/tofh_core.func.sdc"))
    parser.add_argument("--parasitics", choices=("placement", "extraction"), default="placement")
    parser.add_argument("--rules", help="extraction rules, with --parasitics extraction")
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
    environment = dict(os.environ,
                       ARRIVALS_DATABASE=str(Path(arguments.database).resolve()),
                       ARRIVALS_CORNER=corner,
                       ARRIVALS_CONSTRAINTS=str(Path(arguments.constraints).resolve()),
                       ARRIVALS_PARASITICS=arguments.parasitics,
                       ARRIVALS_RULES=arguments.rules or "",
                       ARRIVALS_OUTPUT=str(output))
    command = arguments.timer.split() + ["-exit", "-no_init", str(ROOT / "scripts/clock_arrivals.tcl")]
    log = output.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.exists():
        sys.exit(f"clock_report: the timer failed at the {corner} corner, see {log}")


def read_arrivals(path):
    sinks = []
    window = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "sink":
            _, pin, kind, clocks, arrival = fields
            sinks.append({"pin": pin, "kind": kind, "clocks": clocks.split(","), "arrival": float(arrival)})
        elif fields[0] == "window":
            window[fields[1]] = float(fields[2])
    if not sinks:
        sys.exit(f"clock_report: no sinks in {path}")
    return sinks, window


def is_readout(pin):
    return any(fnmatch(pin, pattern) for pattern in READOUT_PATTERNS)


def group_sinks(sinks, corner):
    """Sorts the clk_core sinks into flops, SRAMs and the readout leaf, with
    each SRAM at its pin arrival plus its internal latency."""
    groups = {"flops": [], "SRAMs": [], "readout leaf": []}
    others = {}
    for sink in sinks:
        arrival = sink["arrival"]
        if sink["kind"] == "sram":
            arrival += SRAM_LATENCY_NS[corner]
        entry = (arrival, sink["pin"])
        if "clk_core" not in sink["clocks"]:
            for clock in sink["clocks"]:
                others.setdefault(clock, []).append(entry)
        elif is_readout(sink["pin"]):
            groups["readout leaf"].append(entry)
        elif sink["kind"] == "sram":
            groups["SRAMs"].append(entry)
        else:
            groups["flops"].append(entry)
    return groups, others


def block_of(pin):
    name = pin.split("/")[0]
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
        if not arguments.database:
            sys.exit("clock_report: --timer needs --database")
        if arguments.parasitics == "extraction" and not arguments.rules:
            sys.exit("clock_report: extraction needs --rules")
        for corner in SRAM_LATENCY_NS:
            run_timer(arguments, corner, work / f"arrivals_{corner}.tsv")
    if arguments.arrivals_only:
        return 0
    if not arguments.output:
        sys.exit("clock_report: --output is needed")

    lines = ["Clock report of tofh_core: clk_core from its core pin",
             f"limits: insertion {arguments.max_insertion:.2f} ns, skew {arguments.max_skew:.2f} ns",
             "arrivals: late, rising edge, derates included; SRAMs at pin plus "
             + ", ".join(f"{value:.2f} ns {corner}" for corner, value in SRAM_LATENCY_NS.items()),
             ""]
    failures = []
    for corner in SRAM_LATENCY_NS:
        path = work / f"arrivals_{corner}.tsv"
        if not path.exists():
            sys.exit(f"clock_report: {path} is missing; run with --timer first")
        sinks, window = read_arrivals(path)
        groups, others = group_sinks(sinks, corner)
        lines.append(f"{corner} corner ({path.read_text().splitlines()[0].lstrip('# ')})")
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
        total = summary(everything)
        lines.append(f"  {'all':14} {total['count']:6d} {total['min']:7.3f} {total['mean']:7.3f} "
                     f"{total['max']:7.3f} {total['skew']:7.3f}")
        lines.append(f"  earliest {total['first']} ({total['min']:.3f}), latest {total['last']} ({total['max']:.3f})")
        lines.append(f"  left for the chip's pad and wire: {arguments.max_insertion - total['max']:.3f} ns")
        if total["max"] > arguments.max_insertion:
            failures.append(f"{corner}: insertion {total['max']:.3f} ns over {arguments.max_insertion:.2f} ns")
        if total["skew"] > arguments.max_skew:
            failures.append(f"{corner}: skew {total['skew']:.3f} ns over {arguments.max_skew:.2f} ns")

        blocks = {}
        for entry in groups["flops"]:
            blocks.setdefault(block_of(entry[1]), []).append(entry)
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
            if check in window:
                lines.append(f"  readout window {check} slack {window[check]:.3f} ns")
                if window[check] < 0:
                    failures.append(f"{corner}: readout window {check} slack {window[check]:.3f} ns")
        lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock report: " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
