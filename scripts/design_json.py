#!/usr/bin/env python3
"""Writes design.json from the RTL file list below; rerun after adding a module.

With --source DIR, the RTL and testbench are taken from DIR (a patched copy below the project's
root), and the file is written to --out.
"""
import argparse
import json
import os
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--source", default=".", help="folder holding rtl/ and tb/, relative to the project's root")
parser.add_argument("--out", default="design.json")
args = parser.parse_args()

# build/ may be a link, so the path is not resolved
PREFIX = pathlib.Path(os.path.normpath(args.source))
SOURCE = ROOT / PREFIX


def project_path(relative):
    return str(PREFIX / relative)


packages = [project_path("rtl/northing_ecc_pkg.sv"), project_path("rtl/northing_signature_pkg.sv")]
modules = sorted(project_path(path.relative_to(SOURCE)) for path in (SOURCE / "rtl").glob("*.sv")
                 if project_path(path.relative_to(SOURCE)) not in packages)

design = {
    "top": "northing_ecc",
    "files": packages + modules,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
        {"port": "ref_clk", "period_ns": 40.0, "target_ns": 40.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "ring_rst_n", "active": "low", "sync": False},
        {"port": "ref_rst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "northing_ecc_tb",
        "files": [project_path("tb/northing_ecc_tb.sv")],
        "inc": [project_path("tb")],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": ["+test=workload"],
    },
    "spec": "doc/plan.rst",
    "model": "model/northing_model.py",
    "macros": ["fakeregfile_64x64", "fakeregfile_32x46"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/northing_ecc.sdc"]},
    "goal": {"figure": "bench_gbytes_per_s", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

bench_file = SOURCE / "tb" / "plusargs.txt"
if bench_file.exists():
    design["bench"]["plusargs"] = [line.strip() for line in bench_file.read_text().splitlines()
                                   if line.strip() and not line.startswith("#")]

(ROOT / args.out).write_text(json.dumps(design, indent=2) + "\n")
