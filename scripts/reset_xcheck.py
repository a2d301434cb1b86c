#!/usr/bin/env python3
"""Four-state reset simulation of tofh_core: no control is unknown after reset."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (CELL_MODELS, SRAM_MODELS, defined_modules, delayed_cell_models,  # noqa: E402
                            module_text, plain, read_instances, read_ports)

BENCH = Path(__file__).resolve().parent.parent / "tb" / "tofh_reset_xcheck.sv"
BENCH_TOP = "tofh_reset_xcheck"
CONTROLS_MODULE = "tofh_reset_xcheck_controls"

# SRAM pins that carry data. An address is checked only while its port is
# enabled; every other input is a control.
SRAM_DATA_PIN = re.compile(r"^[AB]_(BIST_)?DIN$")
SRAM_ADDRESS_PIN = re.compile(r"^([AB])_ADDR$")


def sram_model_index():
    """Module name to file, over the kit's SRAM models."""
    index = {}
    for path in sorted(SRAM_MODELS.glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M):
            index.setdefault(name, path)
    return index


def model_files(cells, index):
    """Model files of the given SRAM cells and of the modules that they instantiate."""
    files = []
    pending = sorted(cells)
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name not in index:
            raise SystemExit(f"no model for {name}: only the kit's cells and SRAMs are known")
        path = index[name]
        if path not in files:
            files.append(path)
        text = path.read_text(errors="replace")
        for other in index:
            if other not in seen and re.search(rf"^\s*{other}\b", text, re.M):
                pending.append(other)
    return files


def cell_ports(name, index):
    """Ports of a kit cell or SRAM, from its model."""
    if name in index:
        text = index[name].read_text(errors="replace")
    else:
        text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    ports = read_ports(module_text(text, name))
    if not ports:
        raise SystemExit(f"no ports found in the model of {name}")
    return ports


def controls_of(instances, index, clock_gates):
    """Pins to watch: (kind, instance, pin, enable pin) for every SRAM and clock gate."""
    watched = []
    sram_count = 0
    gate_count = 0
    for name, (cell, _) in sorted(instances.items()):
        if cell in index:
            sram_count += 1
            for direction, _, pin in cell_ports(cell, index):
                address = SRAM_ADDRESS_PIN.match(pin)
                if direction != "input" or SRAM_DATA_PIN.match(pin):
                    continue
                if address:
                    watched.append(("known_when", name, pin, f"{address.group(1)}_MEN"))
                else:
                    watched.append(("known", name, pin, None))
        elif cell in clock_gates:
            gate_count += 1
            for _, _, pin in clock_gates[cell]:
                watched.append(("known", name, pin, None))
    return watched, sram_count, gate_count


def reference(instance, pin, rtl):
    """Hierarchical name of an instance pin under the bench's DUT."""
    if rtl:
        return f"{BENCH_TOP}.dut.{instance}.{pin}"
    return f"{BENCH_TOP}.dut.\\{instance} .{pin}"


def controls_text(watched, rtl):
    lines = [
        f"module {CONTROLS_MODULE};",
        "",
        f"    int count = {len(watched)};",
        "",
        "    function automatic void sample_internal();",
    ]
    for kind, instance, pin, enable in watched:
        label = f"{instance}/{pin}"
        value = reference(instance, pin, rtl)
        if kind == "known_when":
            lines.append(f'        {BENCH_TOP}.check_known_when("{label}", {reference(instance, enable, rtl)}, '
                         f"{value});")
        else:
            lines.append(f'        {BENCH_TOP}.check_known("{label}", {value});')
    lines += ["    endfunction", "", "endmodule", ""]
    return "\n".join(lines)


def find_register(instances, name):
    """The instance of that name, or the one register that synthesis named after it (NAME$_DFF...)."""
    if name in instances:
        return name
    matches = [instance for instance in instances if instance.startswith(name + "$")]
    if len(matches) != 1:
        raise SystemExit(f"{name}: {len(matches)} registers of that name in the netlist, expected one")
    return matches[0]


def break_reset(netlist_text, body_offset, instances, register):
    """Netlist copy in which register's reset pin is tied inactive."""
    start = body_offset + instances[register][1]
    end = netlist_text.index(";", start)
    instance_text = netlist_text[start:end]
    broken, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", instance_text)
    if count != 1:
        raise SystemExit(f"{register}: no RESET_B connection to break")
    return netlist_text[:start] + broken + netlist_text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True,
                        help="final netlist; simulated, and the source of the SRAM and clock gate names")
    parser.add_argument("--rtl", nargs="+", metavar="FILE", help="simulate these RTL files instead of the netlist")
    parser.add_argument("--top", default="tofh_core")
    parser.add_argument("--work", default="build/checks/reset_xcheck", help="folder for the run")
    parser.add_argument("--simulator", default=os.environ.get("RESET_SIMULATOR"),
                        help="command that compiles and runs; {filelist}, {top} and {work} are filled in "
                             "(default: $RESET_SIMULATOR)")
    parser.add_argument("--q-delay", type=float, default=1.0, help="register clock-to-output in ns")
    parser.add_argument("--break-reset", metavar="REGISTER",
                        help="tie this register's RESET_B high in a copy of the netlist")
    parser.add_argument("--list", type=int, default=20, help="failing controls printed at most")
    args = parser.parse_args()

    if not args.simulator:
        raise SystemExit("no simulator command: give --simulator or set RESET_SIMULATOR")
    if args.rtl and args.break_reset:
        raise SystemExit("--break-reset works on the netlist only")

    netlist_path = Path(args.netlist)
    netlist_text = netlist_path.read_text()
    top_match = re.search(rf"^\s*module\s+{re.escape(args.top)}\b.*?^\s*endmodule\b", netlist_text, re.M | re.S)
    if not top_match:
        raise SystemExit(f"{netlist_path}: no module {args.top}")
    instances = read_instances(top_match.group(0))

    # SRAMs and clock gates
    index = sram_model_index()
    cell_text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    used = {cell for cell, _ in instances.values()}
    clock_gates = {}
    for cell in used - set(index):
        if re.search(rf"^module\s+{re.escape(cell)}\b[^;]*\bGCLK\b", cell_text, re.M):
            clock_gates[cell] = cell_ports(cell, index)
    watched, sram_count, gate_count = controls_of(instances, index, clock_gates)
    if sram_count == 0 or gate_count == 0:
        raise SystemExit(f"{netlist_path}: found {sram_count} SRAMs and {gate_count} clock gates, expected both")
    print(f"reset xcheck: {sram_count} SRAMs and {gate_count} clock gates, {len(watched)} pins watched")

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if args.break_reset:
        register = find_register(instances, plain(args.break_reset))
        netlist_text = break_reset(netlist_text, top_match.start(), instances, register)
        netlist_path = work / "broken_netlist.v"
        netlist_path.write_text(netlist_text)
        print(f"reset xcheck: {register} has its RESET_B tied high")

    # Sources
    # The kit's SRAM models need FUNCTIONAL, because their other branch reads
    # delayed copies of the inputs that only their timing checks drive.
    defines = work / "defines.v"
    defines.write_text("`define FUNCTIONAL\n")
    sources = [defines, CELL_MODELS / "sg13g2_udp.v", delayed_cell_models(work, args.q_delay)]
    sources += model_files(used & set(index), index)
    if args.rtl:
        sources += [Path(path) for path in args.rtl]
    else:
        sources.append(netlist_path)
    known = defined_modules(sources)
    missing = used - known - {args.top}
    if missing:
        raise SystemExit(f"no model for {', '.join(sorted(missing))}")
    controls = work / "controls.sv"
    controls.write_text(controls_text(watched, bool(args.rtl)))
    sources += [controls, BENCH]

    filelist = work / "files.f"
    filelist.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

    command = args.simulator.format(filelist=filelist.resolve(), top=BENCH_TOP, work=work.resolve())
    print(f"reset xcheck: {command}")
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command), cwd=work, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")

    # Results, with the list of failing controls cut short
    failures = None
    listed = 0
    for line in text.splitlines():
        match = re.match(r"\s*XCHECK (.*)", line)
        if not match:
            continue
        message = match.group(1)
        if message.startswith(("unknown ", "not zero ")):
            listed += 1
            if listed > args.list:
                continue
        done = re.match(r"done, (\d+) failing controls", message)
        if done:
            failures = int(done.group(1))
            if listed > args.list:
                print(f"reset xcheck: ... {listed - args.list} more in {log}")
        print(f"reset xcheck: {message}")
    if failures is None:
        print(f"reset xcheck: the simulation did not finish (exit {result.returncode}), see {log}")
        return 1
    if failures or result.returncode != 0:
        print(f"FAIL reset xcheck: {failures} controls unknown or wrong after reset, simulator exit "
              f"{result.returncode}, see {log}")
        return 1
    print("reset xcheck: every watched control and output is known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
