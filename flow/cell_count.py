"""Count the instances of a mapped netlist: total, flops, macros and threshold-voltage shares."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float, default=None)
parser.add_argument("--output")
arguments = parser.parse_args()

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
masters = Counter()
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters[match.group(1)] += 1
if not masters:
    sys.exit("cell_count: no instances found in " + arguments.netlist)

skipped = ("TAPCELL", "FILLER", "DECAP")
counts = Counter()
for master, number in masters.items():
    if master.startswith(skipped):
        counts["taps_and_fill"] += number
        continue
    counts["instances"] += number
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        counts["flops"] += number
    if master.startswith(("fakeram", "fakeregfile")):
        counts["macros"] += number
    if master.startswith("ICG"):
        counts["clock_gates"] += number
    vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    counts["vt_" + (vt.group(1) if vt else "none")] += number

lines = ["%s %d" % (key, counts[key]) for key in ("instances", "flops", "clock_gates", "macros", "vt_R", "vt_L", "vt_SL", "vt_none", "taps_and_fill")]
slvt = 100.0 * counts["vt_SL"] / counts["instances"]
lines.append("slvt_pct %.2f" % slvt)
lines.append("lvt_pct %.2f" % (100.0 * counts["vt_L"] / counts["instances"]))
lines.append("rvt_pct %.2f" % (100.0 * counts["vt_R"] / counts["instances"]))
text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if arguments.output:
    with open(arguments.output, "w") as report:
        report.write(text)
if arguments.max_slvt_pct is not None and slvt > arguments.max_slvt_pct:
    sys.exit("cell_count: SLVT is %.2f%% of instances, above %.1f%%" % (slvt, arguments.max_slvt_pct))
