"""Four-state simulation of a gate netlist through reset: no control output may be unknown after release."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan_shift"))
import gate_sim
from gate_sim import Failure

outputs = ["ing0_ready", "ing1_ready", "egr0_valid", "egr1_valid", "egr2_valid", "egr3_valid", "ts_req"]
macro_outputs = {"fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default=os.path.join(gate_sim.root, "build/flow/final.v"))
parser.add_argument("--work", default=os.path.join(gate_sim.root, "build/reset-x/run"))
parser.add_argument("--liberty", default=os.path.join(gate_sim.root, "build/platform/asap7/lib/NLDM"))
parser.add_argument("--reset-cycles", type=int, default=8)
parser.add_argument("--check-cycles", type=int, default=300)
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()


def check():
    print("reset_x: netlist %s, rst_n low for %d cycles, %d cycles checked after release"
          % (arguments.netlist, arguments.reset_cycles, arguments.check_cycles))
    gate_sim.require_files(arguments.netlist)
    os.makedirs(arguments.work, exist_ok=True)

    # SRAM outputs printed before the first edge, through hierarchical names from the netlist
    instances = gate_sim.read_netlist(arguments.netlist)[1]
    macros = [(master, name) for master, name, pinless, place in instances if master in macro_outputs]
    if not macros:
        raise Failure("no SRAM macros in %s" % arguments.netlist)
    probe = os.path.join(arguments.work, "macros.v")
    with open(probe, "w") as module:
        module.write("// written by scripts/reset_x/reset_x.py\nmodule reset_x_macros;\n  initial begin\n    #1;\n")
        for master, name in macros:
            module.write('    $display("macro %s %%b", reset_x_tb.dut.\\%s .%s);\n' % (name, name, macro_outputs[master]))
        module.write("  end\nendmodule\n")

    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.v")
    models = gate_sim.macro_models()
    notes = gate_sim.compile_netlist(arguments.netlist, arguments.liberty, models, testbench, "reset_x_tb",
                                     arguments.work, [probe])[1]
    for note in notes:
        print("note: " + note)
    plusargs = ["+reset_cycles=%d" % arguments.reset_cycles, "+check_cycles=%d" % arguments.check_cycles]
    gate_sim.simulate(arguments.work, plusargs, arguments.timeout)

    samples = {"start": [], "macro": [], "reset": [], "run": []}
    with open(os.path.join(arguments.work, "sim.log")) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] in samples:
                samples[fields[0]].append(fields[1:])
    counts = [len(samples[phase]) for phase in ("start", "macro", "reset", "run")]
    if counts != [1, len(macros), arguments.reset_cycles, arguments.check_cycles] \
            or any(len(row) != len(outputs) for row in samples["start"] + samples["reset"] + samples["run"]):
        raise Failure("the simulation log is incomplete, see %s" % os.path.join(arguments.work, "sim.log"))

    # the check means something only if flops and SRAM outputs start unknown
    start = dict(zip(outputs, samples["start"][0]))
    known = [name for name in outputs if start[name] in ("0", "1")]
    if known:
        raise Failure("%s known before the first edge, so flops do not start unknown" % ", ".join(known))
    known = [name for name, value in samples["macro"] if set(value) != {"x"}]
    if known:
        raise Failure("SRAM output of %s is not unknown before the first edge" % known[0])
    print("before the first edge: %d outputs and %d SRAM outputs unknown" % (len(outputs), len(macros)))

    reset_known = [cycle for cycle, row in enumerate(samples["reset"]) if all(value in ("0", "1") for value in row)]
    if reset_known:
        print("during reset: every output known from cycle %d of %d" % (reset_known[0], arguments.reset_cycles))
    failed = 0
    for index, name in enumerate(outputs):
        unknown = [cycle for cycle, row in enumerate(samples["run"]) if row[index] not in ("0", "1")]
        if unknown:
            failed += 1
            print("%s: FAIL, unknown in %d of %d cycles after release, first in cycle %d"
                  % (name, len(unknown), arguments.check_cycles, unknown[0]))
        else:
            print("%s: known in every cycle after release, pass" % name)
    return failed


try:
    failed = check()
except (Failure, OSError) as failure:
    print("reset_x: fail, %s" % failure)
    sys.exit(1)
if failed:
    print("reset_x: %d outputs, %d cycles, fail (%d outputs unknown)" % (len(outputs), arguments.check_cycles, failed))
    sys.exit(1)
print("reset_x: %d outputs, %d cycles, pass" % (len(outputs), arguments.check_cycles))
