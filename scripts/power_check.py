#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import macro_models, prepare_cell_models
from reset_x_check import CLOCK_GATE_MODEL

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build/flow/results/asap7/northing_ecc/base")
WORK = os.path.join(REPO, "build/power")
DESIGN = "design.json"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
POWER_TCL = os.path.join(REPO, "scripts/power_check.tcl")
SDC = os.path.join(REPO, "flow/constraints/northing_ecc.sdc")

CLOCK_PERIODS_NS = {"core_clk": 1.0, "ring_clk": 10.0, "ref_clk": 40.0}
IDLE_LIMIT = 0.15
ANNOTATED_LIMIT = 0.90
WINDOW_TOLERANCE_NS = 1.0
THREADS = 3
SEED = 1

CORNERS = {"typical": "TT", "slow": "SS", "fast": "FF"}
LIBERTY_FAMILIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                    "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
MACRO_LIBERTY = ["fakeregfile_64x64.lib", "fakeregfile_32x46.lib"]

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 900
POWER_TIMEOUT = 2400

# flop and gate models for Verilator, which reads neither the platform's UDP tables nor
# the delayed nets that only its timing checks drive
SEQUENTIAL_MODELS = {
    "DFFHQN": """\
module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK)
    QN <= ~D;
endmodule
""",
    "DFFASRHQN": """\
module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule
""",
    "SDFH": """\
module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;
endmodule
""",
    "ICG": CLOCK_GATE_MODEL.replace("ICGx2_ASAP7_75t_SL", "{name}"),
}

# the testbench stays as it is; this top only opens the dump for one window
WRAPPER = """\
`timescale 1ns/1ps
module power_activity;
  northing_ecc_tb tb ();

  string vcd;
  real start_ns;
  real end_ns;

  initial
    if ($value$plusargs("power_vcd=%s", vcd) && $value$plusargs("power_start_ns=%f", start_ns)
        && $value$plusargs("power_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(vcd);
      $dumpvars(0, tb.dut);
      #(end_ns - start_ns + 0.001);
      $dumpflush;
      $display("POWER window dumped");
      $finish;
    end
endmodule
"""

WINDOWS = [("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")]


class Miss(Exception):
    pass


def tail(text, count=15):
    return "\n".join(text.splitlines()[-count:])


def run(command, log, timeout, cwd=REPO, environment=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd, env=environment)
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]} timed out after {timeout} s, log {log}")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


# netlist and models

def write_netlist(database, folder):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\n"
                     f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {{{netlist}}}\n"
                     "exit 0\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = run(["openroad", "-no_init", "-no_splash", "-exit", script],
                 os.path.join(folder, "write_netlist.log"), 900)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise Miss("write_verilog failed:\n" + tail(result.stdout + result.stderr))
    return netlist


def sequential_models(netlist, folder):
    with open(netlist) as handle:
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), flags=re.M))
    sequential = set()
    for path in glob.glob(os.path.join(CELL_MODELS, "*_SEQ_*.v")):
        with open(path) as handle:
            sequential |= set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", handle.read(), flags=re.M))
    text = []
    for master in sorted(masters):
        base = master.split("_ASAP7_75t_")[0]
        if base not in sequential:
            continue
        family = re.match(r"[A-Z]+", base).group(0)
        if family not in SEQUENTIAL_MODELS:
            raise Miss(f"no simulation model for the sequential cell {master}")
        text.append(SEQUENTIAL_MODELS[family].format(name=master))
    path = os.path.join(folder, "sequential_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(text))
    return path


def design():
    with open(os.path.join(REPO, DESIGN)) as handle:
        return json.load(handle)


def bench_sources():
    files = design()["files"]
    packages = [os.path.join(REPO, name) for name in files if name.endswith("_pkg.sv")]
    return packages + [os.path.join(REPO, name) for name in design()["bench"]["files"]]


def include_folders():
    folders = [os.path.join(REPO, name) for name in design()["bench"]["inc"]]
    return folders + sorted({os.path.dirname(os.path.join(REPO, name)) for name in design()["files"]})


def workload_plusargs():
    for line in design()["bench"]["plusargs"]:
        if "+test=workload" in line.split():
            return line.split()
    raise Miss("the bench has no +test=workload run")


# simulation

def build_simulation(netlist, folder):
    models = [path for path in prepare_cell_models(os.path.join(folder, "cells")) if "_SEQ_" not in path]
    models += [sequential_models(netlist, folder)] + macro_models()
    wrapper = os.path.join(folder, "power_activity.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    sources = models + bench_sources() + [netlist, wrapper]
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "power_sim")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "--trace", "--trace-underscore", "--trace-max-array", "0",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", objects, "--top-module", "power_activity", "-o", "power_sim",
               ] + ["-I" + folder for folder in include_folders()] + sources

    # the compile takes minutes, so it is skipped when the sources are the same
    digest = hashlib.sha256(" ".join(command).encode())
    headers = [path for folder in include_folders() for path in glob.glob(os.path.join(folder, "*.svh"))]
    for path in sources + headers:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "build.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary, "unchanged, not rebuilt"
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    result = run(command, os.path.join(folder, "build.log"), BUILD_TIMEOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise Miss("verilator failed:\n" + "\n".join(errors[:10] or [tail(result.stdout + result.stderr)]))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary, f"built in {time.time() - start:.0f} s"


def simulate(binary, plusargs, log):
    command = [binary, f"+verilator+seed+{SEED}"] + plusargs
    result = run(command, log, RUN_TIMEOUT)
    if result.returncode != 0:
        raise Miss(f"simulation exited with {result.returncode}, log {log}")
    return result.stdout


def keep_dut(path):
    """Keeps only the variables under the dut scope. OpenSTA's VCD reader stops on some of the
    testbench's own (events, and 64-bit values with the top bit set)."""
    scope, kept = [], set()
    temporary = path + ".part"
    with open(path, "rb") as source, open(temporary, "wb") as target:
        header = True
        for raw in source:
            if header:
                words = raw.split()
                if words[:1] == [b"$scope"]:
                    scope.append(words[2])
                elif words[:1] == [b"$upscope"]:
                    scope.pop()
                elif words[:1] == [b"$var"]:
                    if b"dut" not in scope:
                        continue
                    kept.add(words[3])
                elif words[:1] == [b"$enddefinitions"]:
                    header = False
                target.write(raw)
                continue
            if raw[:1] in b"bBrR":
                identifier = raw.split()[-1] if len(raw.split()) > 1 else b""
            elif raw[:1] in b"01xXzZ":
                identifier = raw[1:].rstrip(b"\r\n")
            else:
                target.write(raw)
                continue
            if identifier in kept:
                target.write(raw)
    os.replace(temporary, path)
    return len(kept)


def vcd_span(path):
    scope = []
    dut_scope = None
    unit = None
    first = None
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$timescale"):
                unit = line.split()[1]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
                if scope[-1] == "dut" and dut_scope is None:
                    dut_scope = "/".join(scope)
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("#"):
                first = int(line[1:])
                break
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - (1 << 20)))
        stamps = [line for line in handle.read().split(b"\n") if line.startswith(b"#")]
    if unit != "1ps" or dut_scope is None or first is None or not stamps:
        raise Miss(f"{path} has no dut scope, no time stamps or a time unit other than 1ps")
    return dut_scope, first / 1000.0, int(stamps[-1][1:]) / 1000.0


# power

def liberty_files(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family in LIBERTY_FAMILIES:
            files.append(os.path.join(LIBERTY, "asap7sc7p5t_" + family.format(vt=vt, corner=CORNERS[corner])))
    files += [os.path.join(LIBERTY, name) for name in MACRO_LIBERTY]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Miss("Liberty missing: " + " ".join(missing))
    return files


def constraints(database):
    written = os.path.splitext(database)[0] + ".sdc"
    return written if os.path.isfile(written) else SDC


def power(database, spef, liberty, vcd, scope, log):
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, POWER_LIBERTY=" ".join(liberty), POWER_ODB=database,
                       POWER_SDC=constraints(database), POWER_SPEF=spef or "", POWER_VCD=vcd, POWER_SCOPE=scope)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL]
    result = run(command, log, POWER_TIMEOUT, environment=environment)
    text = result.stdout
    if result.returncode != 0 or "POWER DONE" not in text:
        raise Miss(f"openroad failed on {vcd}, log {log}:\n" + tail(result.stdout + result.stderr))
    figures = {"origins": {}}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["ORIGIN"] and len(fields) == 3:
            figures["origins"][fields[1]] = int(fields[2])
        elif fields[:1] == ["TOGGLE"] and len(fields) == 4:
            figures.setdefault("toggle", {})[fields[1]] = (int(fields[2]), float(fields[3]))
        elif fields[:1] == ["GATE"] and len(fields) == 3:
            figures.setdefault("gates", {})[fields[1]] = float(fields[2])
        elif fields[:1] == ["PARASITICS"]:
            figures["parasitics"] = " ".join(fields[1:])
        elif len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            figures[fields[0]] = float(fields[4])
    origins = figures["origins"]
    if origins:
        figures["annotated"] = (origins.get("vcd", 0) + origins.get("clock", 0), sum(origins.values()))
    needed = ["annotated", "parasitics", "toggle", "gates", "Sequential", "Combinational", "Clock", "Macro", "Total"]
    if any(key not in figures for key in needed):
        raise Miss(f"report from {log} not understood, missing " + " ".join(key for key in needed if key not in figures))
    figures["cells"] = figures["Total"] - figures["Macro"]
    return figures


def describe(label, vcd, window, figures):
    annotated, counted = figures["annotated"]
    others = ", ".join(f"{origin} {count}" for origin, count in sorted(figures["origins"].items())
                       if origin not in ("vcd", "clock"))
    print(f"{label:5} activity {vcd}, {window[0]:.3f} to {window[1]:.3f} ns, "
          f"{annotated} of {counted} pins annotated ({100.0 * annotated / counted:.1f}%: "
          f"dump {figures['origins'].get('vcd', 0)}, ungated clock {figures['origins'].get('clock', 0)}; "
          f"not annotated: {others or 'none'})")
    for clock, (registers, density) in sorted(figures["toggle"].items()):
        period = CLOCK_PERIODS_NS.get(clock)
        rate = f", {density * period * 1e-9:.4f} a cycle" if period else ""
        print(f"{label:5} toggle rate {clock}: {registers} register outputs, {density:.4g} transitions/s{rate}")
    for gate, duty in sorted(figures["gates"].items()):
        print(f"{label:5} clock gate {gate}: enable high {100.0 * duty:.1f}% of the window")
    print(f"{label:5} standard cells {1e3 * figures['cells']:.3f} mW (sequential {1e3 * figures['Sequential']:.3f}, "
          f"combinational {1e3 * figures['Combinational']:.3f}, clock {1e3 * figures['Clock']:.3f}), "
          f"macros {1e3 * figures['Macro']:.3f} mW, total {1e3 * figures['Total']:.3f} mW")


def judge(load, idle):
    misses = []
    for label, figures in (("load", load), ("idle", idle)):
        annotated, counted = figures["annotated"]
        if counted == 0 or annotated < ANNOTATED_LIMIT * counted:
            misses.append(f"MISS {label}: {annotated} of {counted} pins annotated, "
                          f"below {100 * ANNOTATED_LIMIT:.0f}%")
    if load["cells"] <= 0:
        misses.append("MISS load: no standard-cell power")
        return None, misses
    ratio = idle["cells"] / load["cells"]
    if ratio > IDLE_LIMIT:
        misses.append(f"MISS idle is {100 * ratio:.1f}% of full load, over {100 * IDLE_LIMIT:.0f}%")
    return ratio, misses


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="database")
    parser.add_argument("--netlist", help="netlist to simulate, by default written from the database")
    parser.add_argument("--spef", help="parasitics, by default the database's own SPEF when it exists")
    parser.add_argument("--corner", default="typical", choices=sorted(CORNERS), help="Liberty corner")
    parser.add_argument("--work", default=WORK, help="scratch folder")
    parser.add_argument("--design", default=DESIGN, help="design.json that names the bench and its sources")
    parser.add_argument("--self-test", action="store_true",
                        help="also require an idle window given full-load activity to fail")
    args = parser.parse_args()
    globals()["DESIGN"] = args.design

    start = time.time()
    database = os.path.abspath(args.odb)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    spef = os.path.abspath(args.spef) if args.spef else os.path.splitext(database)[0] + ".spef"
    if not args.spef and not os.path.isfile(spef):
        spef = None
    print(f"database {database}")
    try:
        for tool in ("openroad", "verilator"):
            if shutil.which(tool) is None:
                raise Miss(f"{tool} not found")
        for path in [database, SDC, POWER_TCL] + ([spef] if spef else []):
            if not os.path.isfile(path):
                raise Miss(f"no file {path}")
        liberty = liberty_files(args.corner)
        print(f"corner {args.corner} ({CORNERS[args.corner]}), macros from their only (typical) Liberty")
        print(f"constraints {constraints(database)}")

        if args.netlist:
            netlist = os.path.abspath(args.netlist)
            if not os.path.isfile(netlist):
                raise Miss(f"no netlist {netlist}")
            print(f"netlist {netlist}")
        else:
            netlist = write_netlist(database, work)
            print(f"netlist {netlist}, written from the database")

        # workload run, then one run for each window
        folder = os.path.join(work, "sim")
        os.makedirs(folder, exist_ok=True)
        binary, built = build_simulation(netlist, folder)
        print(f"simulation: Verilator, platform cell models with behavioural flops and clock gates, {built}")
        plusargs = workload_plusargs()
        output = simulate(binary, plusargs, os.path.join(folder, "workload.log"))
        figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", output, flags=re.M))
        if "BENCH PASS" not in output:
            raise Miss(f"the workload run on the netlist does not pass, log {os.path.join(folder, 'workload.log')}")
        windows = {}
        for label, first, last in WINDOWS:
            if first not in figures or last not in figures:
                raise Miss(f"the workload run printed no FIGURE {first} or {last}")
            windows[label] = (float(figures[first]), float(figures[last]))
        print(f"workload run {' '.join(plusargs)} on the netlist: BENCH PASS, "
              f"{figures.get('gbytes_per_s', '?')} GB/s, full load {windows['load'][0]:.3f} to "
              f"{windows['load'][1]:.3f} ns, idle {windows['idle'][0]:.3f} to {windows['idle'][1]:.3f} ns")

        def dump(label):
            vcd = os.path.join(work, f"{label}.vcd")
            if os.path.exists(vcd):
                os.remove(vcd)
            window = windows[label]
            text = simulate(binary, plusargs + [f"+power_vcd={vcd}", f"+power_start_ns={window[0]:.3f}",
                                                f"+power_end_ns={window[1]:.3f}"],
                            os.path.join(folder, f"{label}.log"))
            if "POWER window dumped" not in text or not os.path.isfile(vcd):
                raise Miss(f"no dump of the {label} window")
            keep_dut(vcd)
            scope, first, last = vcd_span(vcd)
            if abs(first - window[0]) > WINDOW_TOLERANCE_NS or abs(last - window[1]) > WINDOW_TOLERANCE_NS:
                raise Miss(f"{vcd} spans {first} to {last} ns, not the {label} window")
            return vcd, scope, (first, last)

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            dumps = dict(zip(["load", "idle"], pool.map(dump, ["load", "idle"])))

        # power of each window, and of the bad input for the self-test
        jobs = [("load", dumps["load"]), ("idle", dumps["idle"])]
        if args.self_test:
            jobs.append(("forced", dumps["load"]))
        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            results = list(pool.map(lambda job: power(database, spef, liberty, job[1][0], job[1][1],
                                                      os.path.join(work, f"power_{job[0]}.log")), jobs))
        reports = dict(zip([job[0] for job in jobs], results))
    except (Miss, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"MISS setup: {error}")
        print("power_check: cannot run")
        return 1

    print(f"parasitics: {reports['load']['parasitics']}")
    for label in ("load", "idle"):
        describe(label, dumps[label][0], dumps[label][2], reports[label])
    ratio, misses = judge(reports["load"], reports["idle"])
    if ratio is not None:
        print(f"idle / full load {100 * ratio:.2f}% (limit {100 * IDLE_LIMIT:.0f}%)")

    if args.self_test:
        forced_ratio, forced = judge(reports["load"], reports["forced"])
        if forced_ratio is not None:
            print(f"self-test: idle window given the full-load activity ({dumps['load'][0]}) "
                  f"comes to {100 * forced_ratio:.1f}%")
        if any(line.startswith("MISS idle is") for line in forced):
            print("self-test: the check fails it")
        else:
            misses.append("MISS self-test: an idle window at full-load activity passes the check")

    for line in misses:
        print(line)
    print(f"power_check: {len(misses)} misses in {time.time() - start:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
