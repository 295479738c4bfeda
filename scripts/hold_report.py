#!/usr/bin/env python3
"""Count the hold buffers of a final database by cause and list the worst setup endpoints of a sign-off run."""

import argparse
import collections
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
UNIT = re.compile(r"^u_(write|read|buffer|scrub|log|regs|ring|clock|pace)\.")
SCAN_PORT = re.compile(r"^scan_")
SCAN_PINS = {"SI", "SE"}
WORST = 20


def finish(status):
    # leave through os._exit, because openroad -python turns sys.exit into a traceback and status 1
    sys.stdout.flush()
    os._exit(status)


def fail(text):
    print(f"hold_report: {text}", file=sys.stderr)
    finish(1)


def read_setup(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:4] != ["slack", "max", "setup", "0"]:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: setup line with {len(fields)} fields, expected 7")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no 'slack max setup' lines")
    rows.sort(key=lambda row: row[0])
    return rows


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--sta-tsv", required=True, help="sign-off timing facts of one mode and corner")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    for path in (args.odb, args.sta_tsv):
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    return args


args = arguments()
setup = read_setup(args.sta_tsv)

try:
    import odb
except ImportError:
    if not os.environ.get("HOLD_REPORT_REEXEC"):
        os.environ["HOLD_REPORT_REEXEC"] = "1"
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "2",
                                   os.path.abspath(__file__)] + sys.argv[1:])
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    fail("no odb module, even under openroad -python")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def passes(inst):
    return PASS_THROUGH.match(inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


# driver behind buffers and inverters: an instance terminal, a port or None
def driver(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                if not passes(iterm.getInst()):
                    return iterm
                net = input_net(iterm.getInst())
                break
        else:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
            return ports[0] if ports else None
    return None


# sink pins beyond buffers and inverters
def sinks(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if passes(iterm.getInst()):
                pending.append(output_net(iterm.getInst()))
            else:
                found.append(iterm)
        found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return found


def classify(inst):
    source = driver(input_net(inst))
    loads = sinks(output_net(inst))
    if source is None:
        return None, "no driver behind buffers"
    if not loads:
        return None, "no sink beyond buffers"
    port_driven = isinstance(source, odb.dbBTerm)
    pins = [load for load in loads if isinstance(load, odb.dbITerm)]
    if any(pin.getMTerm().getName() in SCAN_PINS and REGISTER.match(pin.getInst().getMaster().getName())
           for pin in pins):
        return "scan", None
    if port_driven:
        return ("scan" if SCAN_PORT.match(source.getName()) else "input port"), None
    if any(pin.getInst().getMaster().isBlock() for pin in pins):
        return "SRAM input", None
    if len(pins) < len(loads):
        return None, "drives an output port from " + plain(source.getInst().getName())
    origin = unit_of(source.getInst().getName())
    if origin is None:
        return None, "driver without unit " + plain(source.getInst().getName())
    targets = sorted({unit_of(pin.getInst().getName()) or origin for pin in pins})
    if len(targets) > 1:
        return None, (f"from {plain(source.getInst().getName())} to units " + ", ".join(f"u_{unit}" for unit in targets)
                      + " (" + ", ".join(sorted(plain(pin.getInst().getName()) for pin in pins)) + ")")
    return f"u_{origin} -> u_{targets[0]}", None


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.odb}: no block")
block = db.getChip().getBlock()

buffers = [inst for inst in block.getInsts() if HOLD_NAME.match(inst.getName())]
if not buffers:
    fail(f"{args.odb}: no hold buffers (instances hold<N>)")
odd = [inst for inst in buffers if not passes(inst)]
if odd:
    fail(f"{args.odb}: {len(odd)} hold<N> instances are not buffers, e.g. {odd[0].getName()} "
         f"({odd[0].getMaster().getName()})")

# chains of hold buffers driving one another directly
names = {inst.getName() for inst in buffers}
heads = 0
for inst in buffers:
    net = input_net(inst)
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if not any(name in names for name in drivers):
        heads += 1

causes = collections.Counter()
pairs = collections.Counter()
unclassified = []
for inst in buffers:
    cause, reason = classify(inst)
    if cause is None:
        unclassified.append((inst.getName(), reason))
    elif "->" in cause:
        causes["register to register"] += 1
        pairs[cause] += 1
    else:
        causes[cause] += 1

lines = [f"hold buffers of {args.odb}",
         f"instances hold<N> from repair_timing -hold, {len(buffers)} buffers in {heads} chains",
         "",
         f"{'cause':<32}{'buffers':>8}"]
for cause in ("input port", "scan", "SRAM input", "register to register"):
    lines.append(f"{cause:<32}{causes[cause]:>8}")
for pair, count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
    lines.append(f"  {pair:<30}{count:>8}")
lines.append(f"{'unclassified':<32}{len(unclassified):>8}")
lines.append(f"{'total':<32}{len(buffers):>8}")
for name, reason in sorted(unclassified):
    lines.append(f"  unclassified {name}: {reason}")

lines += ["",
          f"worst {WORST} setup endpoints of {args.sta_tsv} ({len(setup)} endpoints)",
          "",
          f"{'rank':>4} {'slack ps':>9}  {'endpoint':<50} startpoint"]
for rank, (slack, endpoint, startpoint) in enumerate(setup[:WORST], 1):
    lines.append(f"{rank:>4} {slack * 1000:>9.1f}  {endpoint:<50} {startpoint}")

text = "\n".join(lines) + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(text, end="")
finish(0)
