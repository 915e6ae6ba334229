"""Icarus simulation of a placed gate netlist with cell models made from the Liberty functions."""
import glob
import os
import re
import shutil
import subprocess

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))


class Failure(Exception):
    pass


def require_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure("%s is not installed" % tool)


def require_files(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("missing %s" % path)


def macro_models():
    folder = os.path.join(root, "rtl/models")
    models = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not models:
        raise Failure("no SRAM models in %s" % folder)
    return models


def run(command, log, cwd, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as output:
            tail = output.readlines()[-15:]
        raise Failure("%s exited with %d, see %s\n%s" % (command[0], result.returncode, log, "".join(tail).rstrip()))


# every Liberty function as a Verilog module, flops with no initial value
def cell_models(liberty_dir, work):
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt))))
            if not found:
                raise Failure("no %s %s Liberty in %s" % (group, vt, liberty_dir))
            libraries.append(found[0])
    output = os.path.join(work, "cells.v")
    script = "".join("read_liberty -ignore_miss_func -ignore_miss_dir %s; " % path for path in libraries)
    script += "opt_clean; write_verilog -noattr %s" % output
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), work, 600)
    with open(output) as models:
        text = models.read()
    if re.search(r"\binitial\b", text):
        raise Failure("the cell models set initial values")

    # Verilog takes 0 to x as a rising edge, and a gated clock is unknown while its enable is, so an edge to an
    # unknown clock loads an unknown value instead of D
    text = re.sub(r"always @\(posedge CLK\)\n(\s+)(\w+) <= (\w+);",
                  r"always @(posedge CLK)\n\1\2 <= CLK === 1'b1 ? \3 : 1'bx;", text)
    scan_flop = re.search(r"^module SDFHx1_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    if not scan_flop or "CLK === 1'b1" not in scan_flop.group(0):
        raise Failure("the scan flop model has no unknown-clock case")
    with open(output, "w") as models:
        models.write("// written by scripts/scan_shift/gate_sim.py from the Liberty functions\n" + text)
    return output, set(re.findall(r"^module (\w+)", text, re.M))


instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*)$")
declaration_line = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+ |[A-Za-z_][\w$]*)\s*;")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    instances = []
    nets = set()
    with open(path) as netlist:
        lines = netlist.readlines()
    for number, line in enumerate(lines):
        declared = declaration_line.match(line)
        if declared:
            nets.add(plain(declared.group(1)))
            continue
        match = instance_line.match(line)
        if match and match.group(1) not in keywords:
            pinless = match.group(3).lstrip().startswith(")")
            instances.append((match.group(1), plain(match.group(2)), pinless, (number, match.start(2), match.end(2))))
    if not instances:
        raise Failure("no instances in %s" % path)
    return lines, instances, nets


# a netlist for Icarus: pinless physical cells get empty modules, and an instance that shares its name with a
# net is renamed, because Verilog keeps both in one name space and Icarus stops on the clash
def prepare_netlist(path, work, cell_names):
    lines, instances, nets = read_netlist(path)
    notes = []
    renamed = False
    for master, name, pinless, (number, start, end) in instances:
        if name in nets:
            line = lines[number]
            lines[number] = line[:start] + ("\\%s_cell " % name if line[start] == "\\" else name + "_cell") + line[end:]
            notes.append("instance %s has the name of a net, renamed for simulation" % name)
            renamed = True
    if renamed:
        path = os.path.join(work, "netlist.v")
        with open(path, "w") as copy:
            copy.writelines(lines)

    physical = sorted({master for master, name, pinless, place in instances if pinless} - cell_names)
    extra = os.path.join(work, "physical.v")
    with open(extra, "w") as models:
        models.write("// written by scripts/scan_shift/gate_sim.py\n")
        models.write("".join("module %s ();\nendmodule\n" % master for master in physical))

    # every size and flavour of the clock gate that layout uses gets the hand-written model under its own name
    with open(os.path.join(here, "clock_gate.v")) as template:
        gate_model = template.read()
    gates = sorted({master for master, name, pinless, place in instances if re.fullmatch(r"ICG\w+_ASAP7_75t_\w+", master)})
    gate_path = os.path.join(work, "clock_gates.v")
    with open(gate_path, "w") as models:
        models.write("// written by scripts/scan_shift/gate_sim.py from clock_gate.v\n")
        models.write("".join(gate_model.replace("ICGx1_ASAP7_75t_R", gate) for gate in gates))
    return path, extra, gate_path, instances, notes


def compile_netlist(netlist, liberty_dir, models, testbench, top, work, extra_sources=()):
    require_tools("yosys", "iverilog", "vvp")
    require_files(netlist, testbench, *models)
    if not os.path.isdir(liberty_dir):
        raise Failure("missing %s" % liberty_dir)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    cells, cell_names = cell_models(os.path.abspath(liberty_dir), work)
    netlist, physical, gates, instances, notes = prepare_netlist(netlist, work, cell_names)
    sources = [testbench, gates, cells, physical, netlist] + list(models) + list(extra_sources)
    run(["iverilog", "-g2012", "-o", "sim.vvp", "-s", top] + [os.path.abspath(source) for source in sources],
        os.path.join(work, "compile.log"), work, 900)
    return instances, notes


def simulate(work, arguments, timeout):
    run(["vvp", "-n", "sim.vvp"] + arguments, os.path.join(work, "sim.log"), work, timeout)
