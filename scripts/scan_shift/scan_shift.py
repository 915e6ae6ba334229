"""Shift a pseudo-random pattern through every scan chain of a gate netlist and compare each scan output."""
import argparse
import os
import random
import re
import sys

import gate_sim
from gate_sim import Failure

ports = 16
margin = 96
# the flow leaves the reset synchronizer out of the chains
unchained = {"u_reset_sync.sample", "u_reset_sync.stable"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default=os.path.join(gate_sim.root, "build/flow/final.v"))
parser.add_argument("chains", nargs="?", default=os.path.join(gate_sim.root, "build/flow/reports/scan_chains.txt"))
parser.add_argument("--work", default=os.path.join(gate_sim.root, "build/scan-shift/run"))
parser.add_argument("--liberty", default=os.path.join(gate_sim.root, "build/platform/asap7/lib/NLDM"))
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def read_chains(path):
    gate_sim.require_files(path)
    chains = {}
    chain = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text:
                continue
            header = re.fullmatch(r"chain (\d+) length (\d+)", text)
            if chain is None and header:
                chain = int(header.group(1))
                if chain in chains or chain >= ports:
                    raise Failure("%s:%d: chain %d repeated or out of range" % (path, number, chain))
                chains[chain] = (int(header.group(2)), [])
                expected = "scan_in[%d]" % chain
            elif chain is not None and expected and text == expected:
                expected = None
            elif chain is not None and not expected and text == "scan_out[%d]" % chain:
                length, flops = chains[chain]
                if len(flops) != length:
                    raise Failure("%s:%d: chain %d lists %d flops, not %d" % (path, number, chain, len(flops), length))
                chain = None
            elif chain is not None and not expected and re.fullmatch(r"\S+", text):
                chains[chain][1].append(re.sub(r"\\(.)", r"\1", text))
            else:
                raise Failure("%s:%d: cannot parse %r" % (path, number, text))
    if chain is not None:
        raise Failure("%s: chain %d has no scan_out line" % (path, chain))
    if sorted(chains) != list(range(ports)):
        raise Failure("%s lists chains %s, not 0 to %d" % (path, sorted(chains), ports - 1))
    return chains


def inverse(bits):
    return bits.translate(str.maketrans("01", "10"))


# which scan input, delay and parity a wrong scan output follows, if any
def diagnose(output, inputs):
    for source, bits in enumerate(inputs):
        for inverted in (False, True):
            stream = inverse(bits) if inverted else bits
            for delay in range(len(output) - margin // 2):
                if output[delay:] == stream[:len(output) - delay]:
                    return "it follows scan_in[%d] after %d cycles%s" % (source, delay, ", inverted" if inverted else "")
    return "it follows no scan input"


def check():
    print("scan_shift: netlist %s, chains %s" % (arguments.netlist, arguments.chains))
    chains = read_chains(arguments.chains)
    gate_sim.require_files(arguments.netlist)
    testbench = os.path.join(gate_sim.here, "scan_shift_tb.v")
    instances, notes = gate_sim.compile_netlist(arguments.netlist, arguments.liberty, gate_sim.macro_models(), testbench,
                                                "scan_shift_tb", arguments.work)
    for note in notes:
        print("note: " + note)

    # every listed flop is a scan flop of the netlist, listed once
    scan_flops = {name for master, name, pinless, place in instances if master.startswith("SDFH")}
    listed = [flop for length, flops in chains.values() for flop in flops]
    strangers = [flop for flop in listed if flop not in scan_flops]
    if strangers:
        raise Failure("%d listed flops are not scan flops of the netlist, first %s" % (len(strangers), strangers[0]))
    if len(set(listed)) != len(listed):
        raise Failure("a flop is listed in two places")
    left_out = scan_flops - set(listed) - unchained
    if left_out:
        raise Failure("%d scan flops are in no chain, first %s" % (len(left_out), sorted(left_out)[0]))

    # one random stream for each chain, longer than the longest chain by the compared margin
    cycles = max(length for length, flops in chains.values()) + margin
    generator = random.Random(arguments.seed)
    inputs = ["".join(generator.choice("01") for cycle in range(cycles)) for chain in range(ports)]
    if len(set(inputs + [inverse(bits) for bits in inputs])) != 2 * ports:
        raise Failure("scan input streams are not distinct")
    with open(os.path.join(arguments.work, "pattern.txt"), "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(inputs[chain][cycle] for chain in reversed(range(ports))) + "\n")
    trace = os.path.join(arguments.work, "scan_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    gate_sim.simulate(arguments.work, [], arguments.timeout)

    gate_sim.require_files(trace)
    with open(trace) as samples:
        rows = [line.strip() for line in samples]
    if len(rows) != cycles or any(len(row) != ports for row in rows):
        raise Failure("%s holds %d samples, not %d of %d bits" % (trace, len(rows), cycles, ports))
    failed = 0
    for chain in range(ports):
        length, flops = chains[chain]
        inverted = length % 2 == 1
        column = "".join(row[ports - 1 - chain] for row in rows)
        output = column[length:]
        expected = inputs[chain][:cycles - length]
        if inverted:
            expected = inverse(expected)
        parity = "inverted" if inverted else "not inverted"
        unknown = [cycle for cycle, bit in enumerate(output) if bit not in "01"]
        wrong = sum(1 for got, want in zip(output, expected) if got != want)
        if unknown:
            result = "FAIL, scan_out[%d] is unknown in %d of %d cycles from cycle %d" \
                % (chain, len(unknown), len(output), length + unknown[0])
        elif wrong:
            result = "FAIL, scan_out[%d] differs in %d of %d cycles, %s" \
                % (chain, wrong, len(output), diagnose(column, inputs))
        else:
            result = "pass"
        failed += result != "pass"
        print("chain %d: %d flops, %s, %s" % (chain, length, parity, result))
    return len(chains), len(listed), failed


try:
    chain_count, flop_count, failed = check()
except (Failure, OSError) as failure:
    print("scan_shift: fail, %s" % failure)
    sys.exit(1)
if failed:
    print("scan_shift: %d chains, %d flops, fail (%d chains)" % (chain_count, flop_count, failed))
    sys.exit(1)
print("scan_shift: %d chains, %d flops, pass" % (chain_count, flop_count))
