#!/usr/bin/env python3
"""Scan shift simulation through every chain of a tofh_core netlist."""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SCAN_FLOP = re.compile(r"sg13g2_sdfr")
LOCKUP_LATCH = "sg13g2_dllrq_1"

# Inputs held high while shifting. The others, but for clk_core and rst_n, are held low.
HELD_HIGH = {"test_mode", "scan_en", "link_rst_n", "spi_cs_n"}


def plain(name):
    """Instance name without Verilog or database escapes."""
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            chains[int(words[0])] = [plain(word) for word in words[1:]]
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return dict(sorted(chains.items()))


def module_text(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not match:
        raise SystemExit(f"module {name} not found")
    return match.group(0)


def read_ports(body):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def read_instances(body):
    """Map of plain instance name to (cell, start offset of the instance text)."""
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = (cell, match.start())
    return instances


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    return names


def delayed_cell_models(work, q_delay):
    """Copy of the kit's cell models in which registers and latches switch q_delay ns late.

    In a zero-delay netlist a register behind more clock buffers than its
    neighbour could otherwise take the value that the neighbour launched on
    the same edge, depending on the simulator's event order.
    """
    text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    sequential = 0

    def delay_outputs(match):
        nonlocal sequential
        module = match.group(0)
        if not re.search(r"\bihp_(dff|latch_r)\w*\s*\(", module) or "GCLK" in module:
            return module
        sequential += 1
        return re.sub(r"^(\s*buf)\s*\((Q|Q_N),", rf"\1 #({q_delay}) (\2,", module, flags=re.M)

    text = re.sub(r"^module\s+\w+.*?^endmodule", delay_outputs, text, flags=re.M | re.S)
    if sequential == 0:
        raise SystemExit("no register models found in the kit's cell models")
    target = work / "sg13g2_stdcell_delayed.v"
    target.write_text(text)
    return target


def macro_stubs(work, names):
    """Empty models of the SRAMs, which are not in the chains, with their outputs at 0."""
    lines = []
    for name in sorted(names):
        source = SRAM_MODELS / f"{name}.v"
        if not source.exists():
            raise SystemExit(f"no model for {name}: only cells and the kit's SRAMs are known")
        ports = read_ports(module_text(source.read_text(), name))
        lines.append(f"module {name} ({', '.join(port[2] for port in ports)});")
        for direction, width, port in ports:
            lines.append(f"    {direction} {width} {port};".replace("  ", " "))
        for direction, width, port in ports:
            if direction == "output":
                lines.append(f"    assign {port} = '0;")
        lines.append("endmodule\n")
    target = work / "macro_stubs.v"
    target.write_text("\n".join(lines))
    return target


def break_chain(netlist_text, body_offset, instances, register):
    """Netlist copy in which register's scan input is tied low."""
    start = body_offset + instances[register][1]
    end = netlist_text.index(";", start)
    instance_text = netlist_text[start:end]
    broken, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", instance_text)
    if count != 1:
        raise SystemExit(f"{register}: no SCD connection to break")
    return netlist_text[:start] + broken + netlist_text[end:]


def bench_text(top, ports, lengths, patterns, cycles, period, scan_in, scan_out):
    chains = len(lengths)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_bench;",
        f"    localparam int CHAINS = {chains};",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam real PERIOD = {period};",
        "",
        "    int length [CHAINS];",
        "    bit [CYCLES-1:0] pattern [CHAINS];",
        "    int mismatches [CHAINS];",
        "    int first_mismatch [CHAINS];",
        "",
    ]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind} {width} {name};".replace("  ", " "))
    lines += [
        "",
        f"    {top} dut (",
        ",\n".join(f"        .{name}({name})" for _, _, name in ports),
        "    );",
        "",
        "    initial begin",
    ]
    for chain, (length, pattern) in enumerate(zip(lengths, patterns)):
        lines.append(f"        length[{chain}] = {length};")
        lines.append(f"        pattern[{chain}] = {cycles}'h{pattern:x};")
    for direction, _, name in ports:
        if direction == "input" and name != "clk_core":
            lines.append(f"        {name} = {'1' if name in HELD_HIGH else '0'};")
    lines += [
        "        clk_core = 0;",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            mismatches[chain] = 0;",
        "            first_mismatch[chain] = -1;",
        "        end",
        "        forever #(PERIOD / 2) clk_core = !clk_core;",
        "    end",
        "",
        "    initial begin",
        "        repeat (2) @(negedge clk_core);",
        "        rst_n = 1;",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            for (int chain = 0; chain < CHAINS; chain++)",
        f"                {scan_in}[chain] = pattern[chain][cycle];",
        "            @(posedge clk_core);",
        "            #(PERIOD / 4);",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                if (cycle + 1 >= length[chain]",
        f"                    && {scan_out}[chain] !== pattern[chain][cycle + 1 - length[chain]]) begin",
        "                    if (mismatches[chain] == 0) first_mismatch[chain] = cycle;",
        "                    mismatches[chain]++;",
        "                end",
        "            end",
        "            @(negedge clk_core);",
        "        end",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            if (mismatches[chain] == 0)",
        '                $display("SCAN chain %0d length %0d pass", chain, length[chain]);',
        "            else",
        '                $display("SCAN chain %0d length %0d FAIL %0d mismatches from cycle %0d",',
        "                         chain, length[chain], mismatches[chain], first_mismatch[chain]);",
        "        end",
        '        $display("SCAN done");',
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "            if (mismatches[chain] != 0) $error(\"scan shift failed on chain %0d\", chain);",
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the layout database")
    parser.add_argument("--chains", required=True, help="chain order from the stitching")
    parser.add_argument("--top", default="tofh_core")
    parser.add_argument("--work", default="build/scan/shift", help="folder for the bench and its run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command that compiles and runs; {filelist}, {top} and {work} are filled in "
                             "(default: $SCAN_SIMULATOR)")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--q-delay", type=float, default=1.0, help="register clock-to-output in ns")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="link_data")
    parser.add_argument("--scan-out", default="rdo_data")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie one scan input of CHAIN low in a copy of the netlist, and pass only if "
                             "exactly that chain then fails")
    args = parser.parse_args()

    if not args.simulator:
        raise SystemExit("no simulator command: give --simulator or set SCAN_SIMULATOR")

    chains = read_chains(args.chains)
    netlist_path = Path(args.netlist)
    netlist_text = netlist_path.read_text()
    top_match = re.search(rf"^\s*module\s+{re.escape(args.top)}\b.*?^\s*endmodule\b", netlist_text, re.M | re.S)
    if not top_match:
        raise SystemExit(f"{netlist_path}: no module {args.top}")
    body = top_match.group(0)
    ports = read_ports(body)
    instances = read_instances(body)
    port_names = {name for _, _, name in ports}
    for needed in ("clk_core", "rst_n", args.scan_in, args.scan_out):
        if needed not in port_names:
            raise SystemExit(f"{args.top} has no port {needed}")

    # Registers per chain, from the cells in the netlist
    lengths = []
    for chain, names in chains.items():
        if chain != len(lengths):
            raise SystemExit(f"{args.chains}: chains are not numbered from 0")
        registers = 0
        for name in names:
            if name not in instances:
                raise SystemExit(f"chain {chain}: {name} is not in {netlist_path}")
            cell = instances[name][0]
            if SCAN_FLOP.match(cell):
                registers += 1
            elif cell != LOCKUP_LATCH:
                raise SystemExit(f"chain {chain}: {name} is a {cell}, neither scan register nor lockup latch")
        lengths.append(registers)
    latches = sum(len(names) for names in chains.values()) - sum(lengths)
    print(f"scan shift: {len(lengths)} chains, {sum(lengths)} registers, {latches} lockup latches, "
          f"lengths {min(lengths)} to {max(lengths)}")

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if args.break_chain is not None:
        names = [name for name in chains[args.break_chain] if SCAN_FLOP.match(instances[name][0])]
        register = names[len(names) // 2]
        netlist_text = break_chain(netlist_text, top_match.start(), instances, register)
        netlist_path = work / "broken_netlist.v"
        netlist_path.write_text(netlist_text)
        print(f"scan shift: chain {args.break_chain} broken at {register}, whose scan input is tied low")

    cell_models = delayed_cell_models(work, args.q_delay)
    sources = [CELL_MODELS / "sg13g2_udp.v", cell_models]
    known = defined_modules(sources) | {args.top}
    used = {cell for cell, _ in instances.values()}
    missing = used - known - defined_modules([netlist_path])
    if missing:
        sources.append(macro_stubs(work, missing))
    sources.append(netlist_path.resolve())

    rng = random.Random(args.seed)
    cycles = max(lengths) + args.extra
    patterns = [rng.getrandbits(cycles) for _ in lengths]
    bench = work / "scan_shift_bench.sv"
    bench.write_text(bench_text(args.top, ports, lengths, patterns, cycles, args.period,
                                args.scan_in, args.scan_out))
    sources.append(bench)

    filelist = work / "files.f"
    filelist.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

    command = args.simulator.format(filelist=filelist.resolve(), top="scan_shift_bench", work=work.resolve())
    print(f"scan shift: {command}")
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command), cwd=work, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")

    verdicts = {}
    for line in text.splitlines():
        match = re.match(r"\s*SCAN chain (\d+) length (\d+) (pass|FAIL)(.*)", line)
        if match:
            verdicts[int(match.group(1))] = match.group(3) == "pass"
            print(f"scan shift: {line.strip()[5:]}")
    finished = "SCAN done" in text
    if not finished or len(verdicts) != len(lengths):
        print(f"scan shift: the simulation did not finish (exit {result.returncode}), see {log}")
        return 1

    failed = sorted(chain for chain, passed in verdicts.items() if not passed)
    if args.break_chain is not None:
        if failed == [args.break_chain] and result.returncode != 0:
            print(f"scan shift: the broken chain {args.break_chain} failed, as it must, and the others passed")
            return 0
        print(f"scan shift: a broken chain {args.break_chain} must fail alone, but failing chains are {failed} "
              f"and the simulator exited {result.returncode}")
        return 1
    if failed or result.returncode != 0:
        print(f"scan shift: failed on chains {failed}, simulator exit {result.returncode}, see {log}")
        return 1
    print(f"scan shift: every chain shifted {cycles} cycles without a mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
