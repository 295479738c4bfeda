#!/usr/bin/env python3
"""Runs scripts/equiv_rest_check.py on small miters and point lists, good and bad."""
import os
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(PROJECT, "scripts/equiv_rest_check.py")
INPUTS = 8


def varint(value):
    data = bytearray()
    while value >= 0x80:
        data.append(value & 0x7F | 0x80)
        value >>= 7
    data.append(value)
    return bytes(data)


class Aig:
    def __init__(self, inputs):
        self.inputs = inputs
        self.gates = []

    def literal(self, index):
        return 2 * (index + 1)

    def conjunction(self, left, right):
        self.gates.append((max(left, right), min(left, right)))
        return 2 * (self.inputs + len(self.gates))

    def xor(self, left, right):
        both = self.conjunction(left, right)
        neither = self.conjunction(left ^ 1, right ^ 1)
        return self.conjunction(both ^ 1, neither ^ 1)

    def write(self, path, outputs):
        top = self.inputs + len(self.gates)
        with open(path, "wb") as handle:
            handle.write(f"aig {top} {self.inputs} 0 {len(outputs)} {len(self.gates)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for number, (left, right) in enumerate(self.gates):
                lhs = 2 * (self.inputs + number + 1)
                handle.write(varint(lhs - left) + varint(left - right))


def parity(aig, order):
    value = aig.literal(order[0])
    for index in order[1:]:
        value = aig.xor(value, aig.literal(index))
    return value


def miter(path, equal):
    # two parity trees over the same inputs, in opposite orders
    aig = Aig(INPUTS)
    forward = parity(aig, list(range(INPUTS)))
    backward = parity(aig, list(reversed(range(INPUTS))))
    if not equal:
        backward = aig.xor(backward, aig.literal(0) ^ 1)
    aig.write(path, [0, aig.xor(forward, backward), 0])


def folder(root, name, equal=True, points=None, cases="# DONE\n", aig=True, raw=None):
    path = os.path.join(root, name)
    os.makedirs(path)
    if aig:
        if raw is not None:
            with open(os.path.join(path, "abc.rest.aig"), "wb") as handle:
                handle.write(raw)
        else:
            miter(os.path.join(path, "abc.rest.aig"), equal)
    with open(os.path.join(path, "points.txt"), "w") as handle:
        handle.write(points if points is not None else "undecided registers u_write.w2_line[518]\n# DONE\n")
    with open(os.path.join(path, "abc.cases"), "w") as handle:
        handle.write(cases)
    return path


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        cases = [
            ("equal parity trees", folder(root, "good"), [], 0),
            ("equal parity trees, SAT alone", folder(root, "good-sat"), ["--prover", "sat"], 0),
            ("equal parity trees, BDD alone", folder(root, "good-bdd"), ["--prover", "bdd"], 0),
            ("trees that differ", folder(root, "differ", equal=False), [], 1),
            ("trees that differ, SAT alone", folder(root, "differ-sat", equal=False), ["--prover", "sat"], 1),
            ("trees that differ, BDD alone", folder(root, "differ-bdd", equal=False), ["--prover", "bdd"], 1),
            ("a point that differs", folder(root, "differs", points="differ registers u_write.w2_line[518]\n# DONE\n"), [], 1),
            ("two points for one live output", folder(root, "count", points="undecided registers a\nundecided registers b\n# DONE\n"), [], 1),
            ("no open point for a live output", folder(root, "none", points="# DONE\n"), [], 1),
            ("a counterexample", folder(root, "cex", cases="0101\n# DONE\n"), [], 1),
            ("no miter", folder(root, "missing", aig=False), [], 1),
            ("a miter that is no AIGER file", folder(root, "garbage", raw=b"not an aig\n"), [], 1),
            ("an output constant 1", folder(root, "one", raw=b"aig 0 0 0 1 0\n1\n"), [], 1),
        ]
        for label, path, extra, expected in cases:
            done = subprocess.run([sys.executable, CHECK, path] + extra, capture_output=True, text=True)
            status = 0 if done.returncode == 0 else 1
            verdict = "as expected" if status == expected else "WRONG"
            failures += status != expected
            last = (done.stdout + done.stderr).strip().splitlines()[-1:] or ["(no output)"]
            print(f"{verdict:11s} {label}: exit {done.returncode}, {last[0]}")
    print(f"{len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
