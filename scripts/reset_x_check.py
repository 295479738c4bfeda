#!/usr/bin/env python3
"""Four-state reset check: no control output is unknown after the resets.

Every register starts unknown, the three clocks run at their functional
periods, each reset is held for its minimum length and released, and the
inputs stay idle. From the release of its own reset on, each control output
is sampled once per cycle of its clock and must be 0 or 1. The RTL runs with
the macro models and a behavioural clock gate model. The synthesized netlist
runs with the platform's cell models when it exists, and the report says so
when it does not.

--self-test also runs a copy of the RTL in which the reset of the response
buffer's head_valid register (s2m_rsp_valid) is removed, and requires
s2m_rsp_valid to be reported unknown.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import macro_models, prepare_cell_models

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build/flow/results/asap7/northing_ecc/base")
WORK = os.path.join(REPO, "build/checks/reset_x")
NETLISTS = ["1_synth.v", "1_2_yosys.v"]
DESIGN = "design.json"

CLOCKS = {"core_clk": 1.0, "ring_clk": 10.0, "ref_clk": 40.0}
RESETS = {"core_rst_n": ("core_clk", 32), "ring_rst_n": ("ring_clk", 8), "ref_rst_n": ("ref_clk", 8)}
OUTPUTS = [
    ("m2s_wr_ready", 1, "core_rst_n"),
    ("s2m_rsp_valid", 1, "core_rst_n"),
    ("dram_wr_valid", 1, "core_rst_n"),
    ("dram_rd_credit", 1, "core_rst_n"),
    ("dram_scrub_valid", 1, "core_rst_n"),
    ("ring_out_valid", 1, "ring_rst_n"),
    ("scan_out", 18, "core_rst_n"),
]
RING_CYCLES_AFTER = 300
SIMULATION_TIMEOUT = 1200

MUTANT_FILE = "rtl/northing_buffer.sv"
MUTANT_FROM = r"head_valid <= 1'b0;"
MUTANT_TO = "head_valid <= head_valid;"
MUTANT_OUTPUT = "s2m_rsp_valid"

CLOCK_GATE_MODEL = """\
module ICGx2_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def testbench(path):
    wires = "\n".join(f"  wire [{width - 1}:0] {name};" for name, width, _ in OUTPUTS)
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in OUTPUTS)
    lines = [
        "`timescale 1ns/1ps",
        "module reset_x_tb;",
        "  reg core_clk = 1'b0;",
        "  reg ring_clk = 1'b0;",
        "  reg ref_clk = 1'b0;",
        "  reg core_rst_n = 1'b0;",
        "  reg ring_rst_n = 1'b0;",
        "  reg ref_rst_n = 1'b0;",
        wires,
        "",
        "  northing_ecc dut (",
        "    .core_clk(core_clk), .ring_clk(ring_clk), .ref_clk(ref_clk),",
        "    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n), .ref_rst_n(ref_rst_n),",
        "    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0),",
        "    .m2s_wr_valid(1'b0), .m2s_wr_addr('0), .m2s_wr_data('0), .m2s_wr_poison(1'b0),",
        "    .s2m_rsp_ready(1'b1), .s2m_rsp_tag(), .s2m_rsp_data(), .s2m_rsp_poison(),",
        "    .dram_wr_ready(1'b1), .dram_wr_addr(), .dram_wr_data(),",
        "    .dram_rd_valid(1'b0), .dram_rd_tag('0), .dram_rd_scrub(1'b0), .dram_rd_addr('0), .dram_rd_data('0),",
        "    .dram_scrub_ready(1'b1), .dram_scrub_addr(),",
        "    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_data(), .ring_node_id(4'd5),",
        connections,
        "  );",
        "",
    ]
    for clock, period in CLOCKS.items():
        lines.append(f"  always #{period / 2} {clock} = ~{clock};")
    lines.append("")
    for reset, (clock, cycles) in RESETS.items():
        lines += [
            "  initial begin",
            f"    repeat ({cycles}) @(posedge {clock});",
            f"    @(negedge {clock});",
            f"    {reset} = 1'b1;",
            f"    $display(\"RELEASE {reset} %0t\", $time);",
            "  end",
            "",
        ]
    for name, _, reset in OUTPUTS:
        clock = RESETS[reset][0]
        lines += [
            f"  integer {name}_samples = 0;",
            f"  integer {name}_unknown = 0;",
            f"  time {name}_first = 0;",
            f"  always @(negedge {clock})",
            f"    if ({reset}) begin",
            f"      {name}_samples = {name}_samples + 1;",
            f"      if (^{name} === 1'bx) begin",
            f"        if ({name}_unknown == 0)",
            f"          {name}_first = $time;",
            f"        {name}_unknown = {name}_unknown + 1;",
            "      end",
            "    end",
            "",
        ]
    finish = max(CLOCKS[clock] * cycles for clock, cycles in RESETS.values()) + \
        (RING_CYCLES_AFTER + 2) * CLOCKS["ring_clk"]
    lines += [
        "  initial begin",
        f"    #{finish};",
    ]
    for name, _, reset in OUTPUTS:
        clock = RESETS[reset][0]
        lines.append(f"    $display(\"SAMPLE {name} {clock} %0d %0d %0t\", {name}_samples, {name}_unknown, {name}_first);")
    lines += [
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(label, sources, folder, defines=()):
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "reset_x_tb.sv")
    testbench(bench)
    binary = os.path.join(folder, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb"] + list(defines) + [bench] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=folder)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        return [f"MISS {label}: iverilog failed: " + " | ".join((errors or result.stderr.splitlines())[:5])]
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                            timeout=SIMULATION_TIMEOUT, cwd=folder)
    with open(os.path.join(folder, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SAMPLE"] and len(fields) == 6:
            samples[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
        elif fields[:1] == ["RELEASE"]:
            print(f"     {label}: {fields[1]} released at {int(fields[2]) / 1000:g} ns")
    misses = []
    if result.returncode != 0:
        misses.append(f"MISS {label}: vvp exited with {result.returncode}")
    for name, _, _ in OUTPUTS:
        if name not in samples:
            misses.append(f"MISS {label} {name}: no result from the simulation")
            continue
        clock, count, unknown, first = samples[name]
        if count < RING_CYCLES_AFTER:
            misses.append(f"MISS {label} {name}: only {count} {clock} cycles sampled")
        elif unknown:
            misses.append(f"MISS {label} {name}: unknown in {unknown} of {count} {clock} cycles, "
                          f"first at {first / 1000:g} ns")
        else:
            print(f"ok   {label} {name}: known in all {count} {clock} cycles after its reset")
    for line in misses:
        print(line)
    return misses


def rtl_sources(root, folder):
    with open(os.path.join(REPO, DESIGN)) as handle:
        files = json.load(handle)["files"]
    model = os.path.join(folder, "ICGx2_ASAP7_75t_SL.v")
    os.makedirs(folder, exist_ok=True)
    with open(model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    return [os.path.join(root, name) for name in files] + macro_models() + [model]


def mutant_copy(folder):
    root = os.path.join(folder, "copy")
    if os.path.isdir(root):
        shutil.rmtree(root)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(root, "rtl"))
    path = os.path.join(root, MUTANT_FILE)
    with open(path) as handle:
        text = handle.read()
    hits = len(re.findall(re.escape(MUTANT_FROM), text))
    if hits != 1:
        return None, f"{MUTANT_FROM} found {hits} times in {MUTANT_FILE}, expected once"
    with open(path, "w") as handle:
        handle.write(text.replace(MUTANT_FROM, MUTANT_TO))
    return root, None


def find_netlist(given):
    if given:
        return os.path.abspath(given)
    for name in NETLISTS:
        path = os.path.join(RESULTS, name)
        if os.path.isfile(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="synthesized netlist, by default the flow's when it exists")
    parser.add_argument("--require-netlist", action="store_true", help="fail when there is no netlist")
    parser.add_argument("--work", default=WORK, help="scratch folder")
    parser.add_argument("--design", default=DESIGN, help="design.json that names the RTL sources")
    parser.add_argument("--self-test", action="store_true", help="also require a reset removed in a copy to be found")
    args = parser.parse_args()
    globals()["DESIGN"] = args.design

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        print("MISS setup: iverilog or vvp not found")
        return 1
    work = os.path.abspath(args.work)
    misses = []
    try:
        print(f"rtl: {DESIGN} sources, macro models, behavioural ICGx2_ASAP7_75t_SL")
        misses += run("rtl", rtl_sources(REPO, os.path.join(work, "rtl")), os.path.join(work, "rtl"))

        netlist = find_netlist(args.netlist)
        if netlist and os.path.isfile(netlist):
            print(f"netlist: {netlist} with the platform cell models")
            models = prepare_cell_models(os.path.join(work, "cells"))
            misses += run("netlist", [netlist] + models + macro_models(), os.path.join(work, "netlist"))
        else:
            text = f"netlist: none at {netlist or RESULTS}, the netlist was not simulated"
            if args.require_netlist:
                misses.append("MISS " + text)
            print(("MISS " if args.require_netlist else "") + text)

        if args.self_test:
            folder = os.path.join(work, "self_test")
            root, problem = mutant_copy(folder)
            if problem:
                print(f"MISS self-test: {problem}")
                misses.append("self-test")
            else:
                print(f"self-test: {MUTANT_FILE} copy with '{MUTANT_FROM}' replaced by '{MUTANT_TO}'")
                found = run("self-test", rtl_sources(root, folder), folder)
                if any(f" {MUTANT_OUTPUT}:" in line for line in found):
                    print(f"self-test: the removed reset shows as unknown {MUTANT_OUTPUT}")
                else:
                    print("MISS self-test: the removed reset was not found")
                    misses.append("self-test")
    except (subprocess.TimeoutExpired, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"MISS setup: {type(error).__name__}: {error}")
        return 1
    print(f"reset_x_check: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
