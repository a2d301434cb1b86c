#!/usr/bin/env python3
"""Insertion delay and skew of clk_core per sink group and corner, in tofh_core alone or in the flat chip,
as a text report and, for the hand-off, as reStructuredText."""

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

READOUT_LEAF = "u_readout.u_output.rdo_*"
READOUT_DRIVER = "u_readout.u_output.u_rdo_clock.u_invert/A"
# The forwarded clock's own gate runs on the inverted clock, so its rising
# edge follows clk_core's falling edge. It belongs to rdo_clk and is left out.
READOUT_GATE = "u_readout.u_output.u_rdo_clock.*"

CLOCKS = ("clk_core", "clk_link", "spi_sck")
WINDOW_KEYS = ("setup", "hold", "clock_early", "clock_late", "data_earliest", "data_latest")


def stop(message):
    sys.exit(f"FAIL clock report: {message}")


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
    parser.add_argument("--output", help="text report")
    parser.add_argument("--document", action="append", default=[],
                        help="reStructuredText report of the flat chip, may be given more than once")
    parser.add_argument("--run", default="unnamed", help="name of the run that made the layout, for --document")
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
        stop(f"the timer failed at the {corner} corner, see {log}")


def read_arrivals(path):
    arrivals = {"sinks": [], "window": {}, "libraries": {}, "references": {}}
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"{path} can't be read: {error}")
    for number, line in enumerate(lines, 1):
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
            elif fields[0] == "reference" and len(fields) == 4:
                arrivals["references"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "library" and len(fields) == 3:
                arrivals["libraries"][fields[1]] = fields[2]
            else:
                raise ValueError
        except ValueError:
            stop(f"{path}:{number}: can't read {line!r}")
    if "scope" not in arrivals:
        stop(f"{path} has no scope line")
    for clock in CLOCKS:
        if clock not in arrivals["references"]:
            stop(f"{path} has no reference line for {clock}")
    for key in WINDOW_KEYS:
        if key not in arrivals["window"]:
            stop(f"{path} has no readout window {key} line")
    if not arrivals["sinks"]:
        stop(f"no sinks in {path}")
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


def in_scope(pin, scope, pattern):
    return fnmatch(pin, scope + pattern)


def group_sinks(arrivals):
    """Sorts the sinks by clock and group, each counted from its clock's
    reference pin, and each SRAM at its pin arrival plus its internal
    latency. A group is a tuple: flops with their block, an SRAM master and
    clock pin, the readout leaf, the rdo_clk driver or the clock gates."""
    clocks = {clock: {} for clock in CLOCKS}
    latencies = {}
    scope = arrivals["scope"]
    for sink in arrivals["sinks"]:
        arrival = sink["arrival"]
        if sink["kind"] == "sram":
            clock_pin = sink["pin"].rsplit("/", 1)[1]
            key = (sink["master"], clock_pin)
            if key not in latencies:
                if sink["master"] not in arrivals["libraries"]:
                    stop(f"no Liberty named for {sink['master']}")
                try:
                    latencies[key] = sram_latency(arrivals["libraries"][sink["master"]], clock_pin)
                except (OSError, ValueError) as error:
                    stop(str(error))
            arrival += latencies[key]
            group = ("SRAM",) + key
        elif sink["kind"] == "gate":
            if in_scope(sink["pin"], scope, READOUT_GATE):
                continue
            group = ("clock gates",)
        elif in_scope(sink["pin"], scope, READOUT_DRIVER):
            group = ("rdo_clk driver",)
        elif in_scope(sink["pin"], scope, READOUT_LEAF):
            group = ("readout leaf",)
        else:
            group = ("flops", block_of(sink["pin"], scope))
        owners = ["clk_core"] if "clk_core" in sink["clocks"] else sink["clocks"]
        for clock in owners:
            if clock not in clocks:
                stop(f"{sink['pin']} is clocked by {clock or 'no clock'}, which has no reference")
            entry = (arrival - arrivals["references"][clock][1], sink["pin"])
            clocks[clock].setdefault(group, []).append(entry)
    return clocks, latencies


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


GROUP_ORDER = ("flops", "SRAM", "readout leaf", "rdo_clk driver", "clock gates")


def ordered(groups):
    return sorted(groups, key=lambda group: (GROUP_ORDER.index(group[0]), group[1:]))


def merged(groups, kind):
    return [entry for group, entries in groups.items() if group[0] == kind for entry in entries]


def counted(groups):
    """The sinks under the limits: every flop and SRAM clock pin, the
    readout leaf and the rdo_clk driver. Clock gates sit inside the tree."""
    return [entry for group, entries in groups.items() if group[0] != "clock gates" for entry in entries]


def sram_size(master):
    match = re.search(r"_(\d+x\d+)_", master)
    return match.group(1) if match else master


def group_label(group):
    if group[0] == "flops":
        return "flops, top level" if group[1] == "top level" else f"flops, ``{group[1]}``"
    if group[0] == "SRAM":
        return f"SRAM {sram_size(group[1])}, ``{group[2]}``"
    if group[0] == "readout leaf":
        return "readout leaf (``rdo_data``, ``rdo_valid``)"
    if group[0] == "rdo_clk driver":
        return "rdo_clk driver (inverter input)"
    return group[0]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    return lines + [""]


def commit():
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], env=environment,
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 env=environment, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("-dirty" if changes else "")


def text_report(results, arguments, failures):
    lines = []
    for result in results:
        arrivals = result["arrivals"]
        core = result["clocks"]["clk_core"]
        reference = arrivals["references"]["clk_core"]
        lines += [f"{result['corner']} corner ({result['header']})",
                  f"  reference {reference[0]}, arrival {reference[1]:.3f} ns taken off"]
        for (master, clock_pin), latency in sorted(result["latencies"].items()):
            lines.append(f"  SRAM latency {master}/{clock_pin}: {latency:.3f} ns")
        lines.append(f"  {'group':14} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        rows = [(name, merged(core, kind)) for name, kind in
                (("flops", "flops"), ("SRAMs", "SRAM"), ("readout leaf", "readout leaf"),
                 ("rdo_clk driver", "rdo_clk driver"))]
        for name, entries in rows + [("all", result["counted"])]:
            if entries:
                figures = summary(entries)
                lines.append(f"  {name:14} {figures['count']:6d} {figures['min']:7.3f} {figures['mean']:7.3f} "
                             f"{figures['max']:7.3f} {figures['skew']:7.3f}")
        total = result["total"]
        lines.append(f"  earliest {total['first']} ({total['min']:.3f}), latest {total['last']} ({total['max']:.3f})")
        if arguments.level == "core":
            lines.append(f"  left for the chip's pad and wire: {arguments.max_insertion - total['max']:.3f} ns")
        gates = core.get(("clock gates",), [])
        if gates:
            figures = summary(gates)
            lines.append(f"  clock gates {figures['count']}, {figures['min']:.3f} to {figures['max']:.3f} ns "
                         f"(inside the tree, not counted)")
        lines.append("  flops by block:")
        for group in ordered(core):
            if group[0] == "flops":
                figures = summary(core[group])
                lines.append(f"    {group[1]:24} {figures['count']:6d} {figures['min']:7.3f} {figures['mean']:7.3f} "
                             f"{figures['max']:7.3f}")
        for clock in CLOCKS[1:]:
            entries = counted(result["clocks"][clock])
            if entries:
                figures = summary(entries)
                lines.append(f"  other clock {clock}: {figures['count']} sinks, {figures['min']:.3f} to "
                             f"{figures['max']:.3f} ns from {arrivals['references'][clock][0]} (no limit here)")
        for check in ("setup", "hold"):
            lines.append(f"  readout window {check} slack {arrivals['window'][check]:.3f} ns")
        lines.append("")

    where = ("tofh_core: clk_core from its core pin" if arguments.level == "core"
             else "tofh_chip, flat: clk_core from the pad's input pin " + results[0]["arrivals"]["references"]["clk_core"][0])
    lines = [f"Clock report of {where}",
             f"limits: insertion {arguments.max_insertion:.2f} ns, skew {arguments.max_skew:.2f} ns",
             "arrivals: late, rising edge, derates included; SRAMs at pin plus their Liberty's internal latency",
             ""] + lines
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock report: " + ("FAIL" if failures else "PASS"))
    return "\n".join(lines) + "\n"


def figures_row(label, entries):
    figures = summary(entries)
    return [label, str(figures["count"])] + [f"{figures[key]:.3f}" for key in ("min", "mean", "max", "skew")]


def document(results, arguments, failures):
    corners = [result["corner"] for result in results]
    first = results[0]["arrivals"]["references"]
    lines = [f".. Generated by make clock-report-doc (scripts/clock_report.py) from the layout of run "
             f"{arguments.run}, commit {commit()}. Edit the script, not this file.",
             "",
             "Lugoj-TOFH clock report",
             "=======================",
             "",
             f"``clk_core`` enters at its pad in the northwest corner (``{first['clk_core'][0].split('/')[0]}``), and",
             "its tree in tofh_core reaches every flop, SRAM clock pin and clock gate.",
             "The figures below come from the flat chip, with the netlists",
             "of both levels and their extracted parasitics (SPEF), timed in",
             f"functional mode at the {' and the '.join(corners)} corner. The typical corner and scan",
             "shift mode were not run for this report.",
             "",
             "Arrivals are late, of the rising edge, with the derates of the chip's",
             "constraints. Insertion counts from each clock's pad input pin, and the",
             "arrival at that pin, which the board's driving cell sets, is taken off.",
             "An SRAM's insertion is the arrival at its clock pin plus its internal",
             "clock latency. That latency is read per master and clock pin from the",
             "kit's SRAM Liberty of each corner (the hold constraint of the port's",
             "address at the smallest slews), not taken from the rounded table of the",
             "plan (Lugoj-TOFH plan, Budgets, SRAM internal clock latency). The SRAM",
             "figures therefore rest on the kit's SRAM Liberty.",
             ""]
    lines += list_table("Reference pins", ["clock", "pad input pin"] + [f"arrival, {corner} (ns)" for corner in corners],
                        [[f"``{clock}``", f"``{first[clock][0]}``"]
                         + [f"{result['arrivals']['references'][clock][1]:.3f}" for result in results]
                         for clock in CLOCKS])
    keys = sorted(results[0]["latencies"])
    lines += list_table("SRAM internal clock latency", ["SRAM", "clock pin"] + [f"{corner} (ns)" for corner in corners],
                        [[f"``{master}``", f"``{clock_pin}``"]
                         + [f"{result['latencies'][(master, clock_pin)]:.3f}" if (master, clock_pin) in result["latencies"]
                            else "not found" for result in results]
                         for master, clock_pin in keys])

    header = ["group", "sinks", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)"]
    lines += ["clk_core", "--------", "",
              "The flops are grouped by block as the tree is built, and they include",
              "the scan lockup latches. The readout leaf and the input of the rdo_clk",
              "inverter form their own branch.",
              ""]
    for result in results:
        groups = result["clocks"]["clk_core"]
        lines += list_table(f"clk_core, {result['corner']} corner", header,
                            [figures_row(group_label(group), groups[group]) for group in ordered(groups)])
    lines += [f"The specification's limits are {arguments.max_insertion:g} ns of insertion to every flop and",
              f"SRAM clock pin, and {arguments.max_skew:g} ns of skew across ``clk_core``. Every group above",
              "counts except the clock gates, which sit inside the tree.",
              ""]
    rows = []
    for result in results:
        total = result["total"]
        misses = []
        if total["max"] > arguments.max_insertion:
            misses.append("insertion")
        if total["skew"] > arguments.max_skew:
            misses.append("skew")
        rows.append([result["corner"], str(total["count"]), f"{total['max']:.3f}", f"{total['skew']:.3f}",
                     "FAIL (" + ", ".join(misses) + ")" if misses else "pass"])
    lines += list_table("clk_core against the limits",
                        ["corner", "sinks", f"insertion, max {arguments.max_insertion:g} (ns)",
                         f"skew, max {arguments.max_skew:g} (ns)", "result"], rows)

    lines += ["clk_link and spi_sck", "--------------------", "",
              "These clocks have no limits of their own. ``clk_link`` comes with the link",
              "data and ``spi_sck`` from the SPI host, each through its own pad.",
              ""]
    for clock in CLOCKS[1:]:
        for result in results:
            groups = result["clocks"][clock]
            lines += list_table(f"{clock}, {result['corner']} corner", header,
                                [figures_row(group_label(group), groups[group]) for group in ordered(groups)])

    lines += ["Readout window", "--------------", "",
              "``rdo_clk`` is ``clk_core`` inverted in the core and forwarded through its",
              "own pad, and the readout data leave on the rising edge of ``clk_core``.",
              "Times count from that edge at the ``clk_core`` package pin. The",
              "``rdo_clk`` edge in the table follows the falling edge half a period",
              "later, and the data launched at 0 ns must settle before it. Early and",
              "late arrivals are both given here. The slacks are the timer's, against",
              "the output delays of the chip's constraints on ``rdo_data`` and",
              "``rdo_valid``, with clock uncertainty and reconvergence pessimism.",
              ""]
    window_rows = [("``rdo_clk`` rises at its pin, earliest (ns)", "clock_early"),
                   ("``rdo_clk`` rises at its pin, latest (ns)", "clock_late"),
                   ("data change at their pins, earliest (ns)", "data_earliest"),
                   ("data change at their pins, latest (ns)", "data_latest"),
                   ("setup slack (ns)", "setup"),
                   ("hold slack (ns)", "hold")]
    lines += list_table("Readout window", ["figure"] + corners,
                        [[label] + [f"{result['arrivals']['window'][key]:.3f}" for result in results]
                         for label, key in window_rows])

    lines += ["Result", "------", ""]
    if failures:
        lines += ["The report fails:", ""] + [f"* FAIL {failure}" for failure in failures]
    else:
        lines.append(f"The report passes at the {' and the '.join(corners)} corner.")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.timer:
        if arguments.level == "core" and not arguments.database:
            stop("--timer needs --database for the core")
        if arguments.level == "core" and arguments.parasitics == "extraction" and not arguments.rules:
            stop("extraction needs --rules")
        for corner in PLAN_SRAM_LATENCY_NS:
            run_timer(arguments, corner, work / f"arrivals_{corner}.tsv")
    if arguments.arrivals_only:
        return 0
    if not arguments.output and not arguments.document:
        stop("--output or --document is needed")
    if arguments.document and arguments.level != "chip":
        stop("--document describes the flat chip, with --level chip")

    failures = []
    results = []
    for corner in PLAN_SRAM_LATENCY_NS:
        path = work / f"arrivals_{corner}.tsv"
        if not path.exists():
            stop(f"{path} is missing; run with --timer first")
        arrivals = read_arrivals(path)
        clocks, latencies = group_sinks(arrivals)
        for (master, clock_pin), latency in sorted(latencies.items()):
            if abs(latency - PLAN_SRAM_LATENCY_NS[corner]) > PLAN_TOLERANCE_NS:
                failures.append(f"{corner}: SRAM latency {latency:.3f} ns of {master}/{clock_pin} differs from "
                                f"the plan's {PLAN_SRAM_LATENCY_NS[corner]:.2f} ns")
        for kind in GROUP_ORDER:
            if not merged(clocks["clk_core"], kind):
                failures.append(f"{corner}: no clk_core sinks in group {kind}")
        for clock in CLOCKS[1:]:
            if not counted(clocks[clock]):
                failures.append(f"{corner}: no {clock} sinks")
        everything = counted(clocks["clk_core"])
        if not everything:
            stop(f"no clk_core sinks in {path}")
        total = summary(everything)
        if total["max"] > arguments.max_insertion:
            failures.append(f"{corner}: insertion {total['max']:.3f} ns over {arguments.max_insertion:.2f} ns")
        if total["skew"] > arguments.max_skew:
            failures.append(f"{corner}: skew {total['skew']:.3f} ns over {arguments.max_skew:.2f} ns")
        for check in ("setup", "hold"):
            if arrivals["window"][check] < 0:
                failures.append(f"{corner}: readout window {check} slack {arrivals['window'][check]:.3f} ns")
        results.append({"corner": corner, "arrivals": arrivals, "clocks": clocks, "latencies": latencies,
                        "counted": everything, "total": total, "header": path.read_text().splitlines()[0].lstrip("# ")})

    if arguments.output:
        report = text_report(results, arguments, failures)
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(report)
        print(report, end="")
    if arguments.document:
        page = document(results, arguments, failures)
        for name in arguments.document:
            Path(name).parent.mkdir(parents=True, exist_ok=True)
            Path(name).write_text(page)
        if not arguments.output:
            print("".join(f"FAIL {failure}\n" for failure in failures), end="")
            print(f"clock report: {'FAIL' if failures else 'PASS'}, written to {', '.join(arguments.document)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
