#!/usr/bin/env python3
"""Proof of the equivalence points that the sign-off equivalence check leaves undecided.

  equiv_rest_check.py SIGNOFF_OUT/equiv [--conflicts 1000000] [--prover both|sat|bdd]
Reads the miter that the check writes after its own proof (abc.rest.aig), its list of open
points (points.txt) and its counterexamples (abc.cases). Every open point must be undecided,
never a difference, and the miter must have exactly one live output for each. Each live output
is then proved constant 0 by SAT at a higher conflict limit and again by BDD. Anything else,
an unreadable file or an unknown line included, fails.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

POINT = re.compile(r"^undecided (\S+) (\S+)$")


def fail(message):
    sys.exit(f"equiv_rest_check: FAIL: {message}")


def read_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != b"aig":
            fail(f"{path} is not a binary AIGER file")
        count = int(header[4])
        outputs = [int(handle.readline()) for _ in range(count)]
    return [int(field) for field in header[1:]], outputs


def read_points(path):
    points = []
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "# DONE":
                done = True
                continue
            match = POINT.match(line)
            if not match or done:
                fail(f"{path}: unexpected line '{line}'")
            points.append((match.group(1), match.group(2)))
    return points


def read_cases(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if lines != ["# DONE"]:
        fail(f"{path} holds a counterexample: {' | '.join(lines[:3])}")


def abc(commands, work):
    done = subprocess.run(["yosys-abc", "-c", commands], cwd=work, capture_output=True, text=True,
                          timeout=1800)
    if done.returncode or "Assertion" in done.stderr:
        fail(f"yosys-abc exited {done.returncode}: {done.stderr.strip()[-300:]}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the equiv folder of a sign-off run")
    parser.add_argument("--conflicts", type=int, default=1000000)
    parser.add_argument("--prover", choices=("both", "sat", "bdd"), default="both")
    args = parser.parse_args()

    miter = os.path.join(args.folder, "abc.rest.aig")
    for name in ("abc.rest.aig", "points.txt", "abc.cases"):
        if not os.path.isfile(os.path.join(args.folder, name)):
            fail(f"no {name} in {args.folder}")
    points = read_points(os.path.join(args.folder, "points.txt"))
    read_cases(os.path.join(args.folder, "abc.cases"))
    header, outputs = read_outputs(miter)
    live = [index for index, literal in enumerate(outputs) if literal != 0]
    if any(outputs[index] == 1 for index in live):
        fail("the miter has an output that is constant 1")
    if len(live) != len(points):
        fail(f"{len(points)} open points but {len(live)} live miter outputs")
    print(f"miter: {header[1]} inputs, {header[3]} outputs, {header[4]} AND nodes, "
          f"{len(live)} live")
    for kind, name in points:
        print(f"open point: {kind} {name}")
    if not live:
        print("equiv_rest_check: pass (nothing left open)")
        return

    with tempfile.TemporaryDirectory() as work:
        source = os.path.abspath(miter)
        if args.prover in ("both", "sat"):
            abc(f"&r {source}; &st; &sat -a -z -C {args.conflicts}; &w sat.aig", work)
            _, proved = read_outputs(os.path.join(work, "sat.aig"))
            if len(proved) != len(outputs) or any(proved):
                fail(f"SAT at {args.conflicts} conflicts left "
                     f"{sum(1 for literal in proved if literal)} outputs not constant 0")
            print(f"SAT at {args.conflicts} conflicts: every output constant 0")
        if args.prover == "sat":
            print("equiv_rest_check: pass")
            return

        for index in live:
            abc(f"&r {source}; &put; strash; cone -O {index}; collapse; strash; "
                f"write_aiger bdd{index}.aig", work)
            _, cone = read_outputs(os.path.join(work, f"bdd{index}.aig"))
            if cone != [0]:
                fail(f"BDD of miter output {index} is not constant 0")
        print(f"BDD: {len(live)} live outputs constant 0")
    print("equiv_rest_check: pass")


if __name__ == "__main__":
    main()
