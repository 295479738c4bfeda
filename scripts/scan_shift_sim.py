#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the stitched netlist.

The netlist is written from the placed database, or given with --netlist, and
simulated in Icarus with the platform's cell models. The chains and their
lengths come from the database. The pattern runs for the longest chain's
length plus 256 cycles, so every flop carries at least 256 checked bits. A
chain passes when every bit put on scan_in comes out of scan_out after exactly
that many cycles of its clock, inverted when the chain inverts an odd number
of times.

--self-test writes a second netlist from a copy of the database in which the
SI pin of the middle flop of chain 5 is moved from its chain net to scan_en,
and requires chain 5 to be reported while the intact netlist passes.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build/flow/results/asap7/northing_ecc/base")
WORK = os.path.join(REPO, "build/checks/scan_shift")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MACRO_MODELS = os.path.join(REPO, "macros")
STAGES = ["6_final.odb", "5_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb", "3_5_place_dp.odb",
          "3_4_place_resized.odb", "3_3_place_gp.odb"]

CHAINS = 18
CHAIN_CLOCKS = ["core_clk"] * 16 + ["ring_clk", "ref_clk"]
CLOCK_OFFSETS = {"core_clk": 0.0, "ring_clk": 3.0, "ref_clk": 6.0}
PERIOD = 10.0
CHECKED_BITS = 256
SEARCH_MARGIN = 32
CUT_CHAIN = 5
SIMULATION_TIMEOUT = 1800


def prepare_cell_models(folder):
    """Copy the RVT cell models and derive the LVT and SLVT flavours by renaming.

    The gates that only form timing-check conditions are left out of the
    copies, because Icarus ignores the specify blocks that read them and they
    would double the events of every flop.
    """
    os.makedirs(folder, exist_ok=True)
    sources = sorted(name for name in os.listdir(CELL_MODELS)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v")) + ["empty.v"]
    if len(sources) < 6:
        raise RuntimeError(f"cell models missing in {CELL_MODELS}")
    files = []
    for name in sources:
        with open(os.path.join(CELL_MODELS, name)) as handle:
            text = handle.read()
        text = re.sub(r"\t// Additional timing gates\n.*?(?=\tspecify\n)", "", text, flags=re.S)
        for flavour in ("R", "L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, f"{flavour}_{name}")
            with open(path, "w") as handle:
                handle.write(renamed)
            files.append(path)
    return files


def macro_models():
    files = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS) if name.endswith(".v"))
    if not files:
        raise RuntimeError(f"no macro models in {MACRO_MODELS}")
    return files


def default_database():
    for stage in STAGES:
        path = os.path.join(RESULTS, stage)
        if os.path.isfile(path):
            return path
    return os.path.join(RESULTS, "3_place.odb")


# database side, run under openroad -python

def dump_chains(database, output):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import odb
    from check_placement import trace_chain
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    chains = []
    for index in range(CHAINS):
        flops, problem, inversions = trace_chain(block, index)
        chains.append({
            "index": index,
            "length": len(flops) if flops else 0,
            "inversions": inversions,
            "problem": problem,
            "middle": flops[len(flops) // 2].getName() if flops else None,
        })
    with open(output, "w") as handle:
        json.dump(chains, handle, indent=1)


def run_dump(database, folder):
    output = os.path.join(folder, "chains.json")
    if os.path.exists(output):
        os.remove(output)
    command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--dump-chains", database, output]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(output):
        raise RuntimeError("chain dump failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    with open(output) as handle:
        return json.load(handle)


def write_netlists(database, folder, cut_flop=None):
    script = os.path.join(folder, "write_netlist.tcl")
    intact = os.path.join(folder, "netlist.v")
    cut = os.path.join(folder, "netlist_cut.v")
    lines = [
        f"read_db {{{database}}}",
        "set block [ord::get_db_block]",
        f"write_verilog -remove_cells {{FILLER* DECAP*}} {{{intact}}}",
    ]
    if cut_flop:
        lines += [
            f"set inst [$block findInst {{{cut_flop}}}]",
            "if {$inst == \"NULL\"} { puts \"no flop to cut\"; exit 1 }",
            "set si [$inst findITerm SI]",
            "$si disconnect",
            "$si connect [[$block findBTerm scan_en] getNet]",
            f"write_verilog -remove_cells {{FILLER* DECAP*}} {{{cut}}}",
        ]
    lines.append("exit 0")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.isfile(intact) or (cut_flop and not os.path.isfile(cut)):
        raise RuntimeError("write_verilog failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return intact, (cut if cut_flop else None)


# simulation

def write_testbench(folder, cycles):
    by_clock = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        by_clock.setdefault(clock, []).append(index)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg core_clk = 1'b0;",
        "  reg ring_clk = 1'b0;",
        "  reg ref_clk = 1'b0;",
        f"  reg [{CHAINS - 1}:0] scan_in = '0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer log;",
        "",
        "  northing_ecc dut (",
        "    .core_clk(core_clk), .ring_clk(ring_clk), .ref_clk(ref_clk),",
        "    .core_rst_n(1'b1), .ring_rst_n(1'b1), .ref_rst_n(1'b1),",
        "    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .m2s_wr_valid(1'b0), .m2s_wr_addr('0), .m2s_wr_data('0), .m2s_wr_poison(1'b0),",
        "    .s2m_rsp_ready(1'b1), .dram_wr_ready(1'b1),",
        "    .dram_rd_valid(1'b0), .dram_rd_tag('0), .dram_rd_scrub(1'b0), .dram_rd_addr('0), .dram_rd_data('0),",
        "    .dram_scrub_ready(1'b1), .ring_in_valid(1'b0), .ring_in_data('0), .ring_node_id(4'd0),",
        "    .m2s_wr_ready(), .s2m_rsp_valid(), .s2m_rsp_tag(), .s2m_rsp_data(), .s2m_rsp_poison(),",
        "    .dram_wr_valid(), .dram_wr_addr(), .dram_wr_data(), .dram_rd_credit(),",
        "    .dram_scrub_valid(), .dram_scrub_addr(), .ring_out_valid(), .ring_out_data()",
        "  );",
        "",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    log = $fopen(\"shift.txt\", \"w\");",
        "  end",
        "",
    ]
    for clock, chains in by_clock.items():
        offset = CLOCK_OFFSETS[clock]
        lines += [
            "  initial begin",
            f"    #{offset};",
            f"    forever #{PERIOD / 2} {clock} = ~{clock};",
            "  end",
            "",
            f"  integer {clock}_cycle = 0;",
            f"  always @(negedge {clock}) begin",
            f"    $fwrite(log, \"{clock} %0d %b\\n\", {clock}_cycle, scan_out);",
        ]
        for index in chains:
            lines.append(f"    scan_in[{index}] <= pattern[{clock}_cycle][{index}];")
        lines += [
            f"    {clock}_cycle = {clock}_cycle + 1;",
            "  end",
            "",
        ]
    finish = (cycles + 1) * PERIOD + max(CLOCK_OFFSETS.values()) + PERIOD
    lines += [
        "  initial begin",
        f"    #{finish};",
        "    $fclose(log);",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(folder, netlist, models, cycles, label):
    testbench = write_testbench(folder, cycles)
    binary = os.path.join(folder, f"{label}.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", testbench, netlist] + models
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=900, cwd=folder)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        raise RuntimeError("iverilog failed:\n" + "\n".join((errors or result.stderr.splitlines())[:20]))
    log = os.path.join(folder, "shift.txt")
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT, cwd=folder)
    if result.returncode != 0 or "shift done" not in result.stdout:
        raise RuntimeError("vvp failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    shutil.copy(log, os.path.join(folder, f"{label}_shift.txt"))
    observed = {clock: {} for clock in CLOCK_OFFSETS}
    with open(log) as handle:
        for line in handle:
            clock, cycle, bits = line.split()
            observed[clock][int(cycle)] = bits
    return observed


def compare(chains, pattern, observed, cycles):
    results = {}
    for chain in chains:
        index = chain["index"]
        clock = CHAIN_CLOCKS[index]
        length = chain["length"]
        parity = chain["inversions"] % 2
        samples = observed[clock]
        outputs = [samples[cycle][CHAINS - 1 - index] if cycle in samples else "x" for cycle in range(cycles)]
        expected = [str(pattern[cycle][index] ^ parity) for cycle in range(cycles)]

        def first_wrong(delay):
            for cycle in range(delay, cycles):
                if outputs[cycle] != expected[cycle - delay]:
                    return cycle
            return None

        if 0 < length < cycles:
            total = cycles - length
            good = sum(outputs[cycle] == expected[cycle - length] for cycle in range(length, cycles))
            unknown = sum(outputs[cycle] not in "01" for cycle in range(length, cycles))
        else:
            total = good = unknown = 0
        best = None
        if total == 0 or good != total:
            best = next((delay for delay in range(1, cycles - SEARCH_MARGIN) if first_wrong(delay) is None), None)
        results[index] = (length, good, total, unknown, best)
    return results


def shift_run(netlist, chains, models, folder, label, seed):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + CHECKED_BITS
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[index]) for index in reversed(range(CHAINS))) + "\n")
    observed = simulate(folder, netlist, models, cycles, label)
    return compare(chains, pattern, observed, cycles), cycles


def report(results, chains, label):
    misses = []
    for chain in chains:
        index = chain["index"]
        length, good, total, unknown, best = results[index]
        if chain["problem"]:
            misses.append(f"MISS {label} chain {index}: the database trace stops ({chain['problem']})")
            continue
        if total and good == total:
            print(f"ok   {label} chain {index} on {CHAIN_CLOCKS[index]}: {total} of {total} bits out after "
                  f"{length} cycles, {'inverted' if chain['inversions'] % 2 else 'true'}")
            continue
        found = f"the pattern comes out after {best} cycles" if best else "no latency reproduces the pattern"
        misses.append(f"MISS {label} chain {index} on {CHAIN_CLOCKS[index]}: {good} of {total} bits right after "
                      f"{length} cycles, {unknown} unknown; {found}")
    for line in misses:
        print(line)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", help="stitched database, by default the latest placement stage")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--work", default=WORK, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    parser.add_argument("--self-test", action="store_true", help="also require a cut chain to be reported")
    parser.add_argument("--dump-chains", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_chains:
        dump_chains(*args.dump_chains)
        sys.stdout.flush()
        os._exit(0)

    database = os.path.abspath(args.database) if args.database else default_database()
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    print(f"database {database}")
    if not os.path.isfile(database):
        print(f"MISS setup: no database {database}")
        return 1
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"MISS setup: {tool} not found")
            return 1

    try:
        chains = run_dump(database, folder)
        if len(chains) != CHAINS:
            print(f"MISS setup: {len(chains)} chains in the database, expected {CHAINS}")
            return 1
        cut_flop = None
        if args.self_test:
            cut_flop = chains[CUT_CHAIN]["middle"]
            if not cut_flop:
                print(f"MISS self-test: chain {CUT_CHAIN} has no flop to cut")
                return 1
        intact, cut = write_netlists(database, folder, cut_flop)
        netlist = os.path.abspath(args.netlist) if args.netlist else intact
        if not os.path.isfile(netlist):
            print(f"MISS setup: no netlist {netlist}")
            return 1
        print(f"netlist {netlist}")
        models = prepare_cell_models(os.path.join(folder, "cells")) + macro_models()
        results, cycles = shift_run(netlist, chains, models, folder, "intact", args.seed)
    except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"MISS setup: {error}")
        return 1
    print(f"{cycles} shift cycles per clock at {1000 / PERIOD:.0f} MHz, test_mode and scan_en at 1")
    misses = report(results, chains, "intact")

    if args.self_test:
        print(f"self-test: SI of {cut_flop} (middle of chain {CUT_CHAIN}) moved to scan_en")
        try:
            cut_results, _ = shift_run(cut, chains, models, folder, "cut", args.seed)
        except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError) as error:
            print(f"MISS self-test: {error}")
            return 1
        cut_misses = report(cut_results, chains, "cut")
        if any(f"chain {CUT_CHAIN} " in line for line in cut_misses):
            print(f"self-test: the cut in chain {CUT_CHAIN} is reported")
        else:
            print(f"MISS self-test: the cut in chain {CUT_CHAIN} is not reported")
            misses.append("self-test")

    print(f"scan_shift_sim: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
