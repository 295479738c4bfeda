#!/usr/bin/env python3
"""Writes design.json from the RTL file list below; rerun after adding a module."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

packages = ["rtl/northing_ecc_pkg.sv", "rtl/northing_signature_pkg.sv"]
modules = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                 if str(path.relative_to(ROOT)) not in packages)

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
        "files": ["tb/northing_ecc_tb.sv"],
        "inc": ["tb"],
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

bench_file = ROOT / "tb" / "plusargs.txt"
if bench_file.exists():
    design["bench"]["plusargs"] = [line.strip() for line in bench_file.read_text().splitlines()
                                   if line.strip() and not line.startswith("#")]

(ROOT / "design.json").write_text(json.dumps(design, indent=2) + "\n")
