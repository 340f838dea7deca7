#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan"
CHAINS = 8


class CheckError(Exception):
    pass


def run(command, log, seconds, cwd=None, env=None):
    start = time.time()
    # a group of its own, so a time-out also ends the compilers that a build starts
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   cwd=cwd, env=env, start_new_session=True)
        try:
            returncode = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} stopped after the time-out of {seconds} s, see {log}")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), file=sys.stderr)
        raise CheckError(f"{Path(command[0]).name} ended with status {returncode}, see {log}")
    return time.time() - start


def require(tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")


def library_files(flow_home):
    lib_dir = flow_home / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(lib_dir / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_211120.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_INVBUF_{flavor}_TT_nldm_220122.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib")
    for file in files:
        if not file.is_file():
            raise CheckError(f"Liberty file {file} missing")
    return files


def masters_of(netlist):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(netlist) as stream:
        for line in stream:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                masters.add(found.group(1))
    return masters


def cell_models(masters, flow_home, work, seconds):
    # Yosys builds the cell functions from the Liberty, flops as plain
    # always blocks, which keeps gated clocks free of races. It leaves out
    # the clock gates, whose function is a statetable, and physical cells.
    logic_cells = sorted(m for m in masters if "_ASAP7_75t_" in m and not m.startswith(("ICG", "TAPCELL", "FILLER", "DECAP")))
    script = work / "cells.ys"
    with open(script, "w") as stream:
        for lib in library_files(flow_home):
            stream.write(f"read_liberty -ignore_miss_func {lib}\n")
        stream.write("select " + " ".join(logic_cells) + "\n")
        stream.write(f"write_verilog -selected -noattr {work / 'cells.v'}\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", seconds)
    written = set(re.findall(r"^module (\S+)\(", (work / "cells.v").read_text(), re.M))
    missing = sorted(set(logic_cells) - written)
    if missing:
        raise CheckError("no Liberty function for " + ", ".join(missing))

    with open(work / "extra_cells.v", "w") as stream:
        for master in sorted(masters):
            if master.startswith("ICG"):
                stream.write(f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable_latch;\n"
                             "  always @* if (!CLK) enable_latch = ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latch;\n"
                             "endmodule\n")
            elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
                stream.write(f"module {master}();\nendmodule\n")
    return [work / "cells.v", work / "extra_cells.v"]


def read_chain_map(work):
    chains = []
    for line in (work / "chains.txt").read_text().splitlines():
        found = re.match(r"(\d+) (\d+) (\d+) (\d+) (\S+) \{(.*)\} \{(.*)\}$", line)
        if not found:
            raise CheckError(f"unreadable chain map line: {line}")
        chain, flops, inverters, buffers = map(int, found.groups()[:4])
        chains.append({"chain": chain, "flops": flops, "inverters": inverters, "buffers": buffers,
                       "clocks": found.group(5), "status": found.group(6),
                       "last": found.group(7).replace("\\", "")})
    scan_flops, other_flops, _ = map(int, (work / "totals.txt").read_text().split())
    return chains, scan_flops, other_flops


def main():
    design = os.environ.get("DESIGN", "pvm")
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed block's netlist")
    parser.add_argument("--db", default=os.environ.get("SCAN_DB", f"build/{design}/place.odb"))
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--work", default=os.environ.get("SCAN_WORK", "build/scan"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("SCAN_JOBS", "2")))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    database = Path(args.db) if Path(args.db).is_absolute() else ROOT / args.db
    work = Path(args.work) if Path(args.work).is_absolute() else ROOT / args.work
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    simulator_tools = ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"]
    require(["openroad", "yosys"] + simulator_tools)
    if not database.is_file():
        raise CheckError(f"no database {database}")
    work.mkdir(parents=True, exist_ok=True)
    for name in ("chains.txt", "totals.txt", "netlist.v", "result.log"):
        (work / name).unlink(missing_ok=True)
    print(f"scan: database {database}")

    # netlist and chain map
    env = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(work))
    seconds = run(["openroad", "-no_init", "-exit", "-threads", "1", str(BENCH / "scan_export.tcl")],
                  work / "export.log", args.timeout, cwd=ROOT, env=env)
    for line in (work / "export.log").read_text().splitlines():
        if line.startswith("scan map:"):
            print(line)
    chains, scan_flops, other_flops = read_chain_map(work)
    print(f"scan: netlist and chain map written in {seconds:.0f} s")

    problems = [f"chain {c['chain']} {c['status']}" for c in chains if c["status"] != "closed"]
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains mapped, {CHAINS} expected")
    chained = sum(c["flops"] for c in chains)
    if chained != scan_flops:
        problems.append(f"{chained} flops on chains, {scan_flops} scan flops in the block")
    for chain in chains:
        expected = "pclk" if chain["chain"] == 7 else "clk_core"
        if chain["clocks"] != expected:
            problems.append(f"chain {chain['chain']} is clocked by {chain['clocks']}, not {expected}")
        if "stage1" in chain["last"]:
            problems.append(f"chain {chain['chain']} ends on the synchronizer stage {chain['last']}")
    if other_flops:
        problems.append(f"{other_flops} flops or latches are not scan flops")
    if problems:
        raise CheckError("; ".join(problems))

    netlist = Path(args.netlist).resolve() if args.netlist else work / "netlist.v"
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    if args.netlist:
        print(f"scan: simulating {netlist} against the database's chain map")

    # cell models
    masters = masters_of(netlist)
    models = cell_models(masters, flow_home, work, args.timeout)
    macros = sorted((ROOT / "models").glob("*.sv"))
    sources = [str(BENCH / "pvm_scan_tb.sv"), str(netlist)] + [str(m) for m in models + macros]
    plusargs = []
    for chain in chains:
        parity = (chain["flops"] + chain["inverters"]) % 2
        plusargs += [f"+length{chain['chain']}={chain['flops']}", f"+parity{chain['chain']}={parity}"]

    # build and shift
    if args.simulator == "verilator":
        build = work / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-UNOPTFLAT", f"-DSCAN_DUT={design}", "--top-module", "pvm_scan_tb", "-j", str(args.jobs),
                       "--Mdir", str(build), "-o", "scan_sim"] + sources,
                      work / "build.log", args.timeout)
        simulation = [str(build / "scan_sim")] + plusargs
    else:
        image = work / "scan.vvp"
        seconds = run(["iverilog", "-g2012", f"-DSCAN_DUT={design}", "-s", "pvm_scan_tb", "-o", str(image)] + sources,
                      work / "build.log", args.timeout)
        simulation = ["vvp", "-n", str(image)] + plusargs
    print(f"scan: {args.simulator} build in {seconds:.0f} s")
    seconds = run(simulation, work / "result.log", args.timeout)
    result = (work / "result.log").read_text(errors="replace").splitlines()
    for line in result:
        if line.startswith("scan"):
            print(line)
    if "scan: pass" not in result:
        raise CheckError(f"shift mismatches, see {work / 'result.log'}")
    print(f"scan: PASS, {len(chains)} chains, {chained} flops, simulation {seconds:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
