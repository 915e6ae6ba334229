"""Write a copy of a stitched netlist with two scan inputs swapped between chains 3 and 5 and chain 9 cut."""
import re
import sys

netlist, listing, output = sys.argv[1:4]

chains = {}
with open(listing) as lines:
    for line in lines:
        header = re.match(r"chain (\d+) length", line)
        if header:
            chain = chains.setdefault(int(header.group(1)), [])
        elif not line.strip().startswith(("scan_in[", "scan_out[")):
            chain.append(re.sub(r"\\(.)", r"\1", line.strip()))
targets = {chains[3][200]: "swap", chains[5][200]: "swap", chains[9][300]: "cut"}

with open(netlist) as source:
    text = source.read()
scan_inputs = {}
for name in targets:
    block = re.search(r"SDFHx1_ASAP7_75t_R \\?%s \s*\([^;]*?\.SI\(([^()]*)\)" % re.escape(name), text)
    if not block:
        sys.exit("mutate: no scan flop %s" % name)
    scan_inputs[name] = block

# edits from the end of the file, so that earlier offsets stay valid
first, second, cut = targets
replacements = {first: scan_inputs[second].group(1), second: scan_inputs[first].group(1), cut: "scan_cut_open"}
for name in sorted(targets, key=lambda name: scan_inputs[name].start(1), reverse=True):
    block = scan_inputs[name]
    text = text[:block.start(1)] + replacements[name] + text[block.end(1):]
    print("mutate: %s %s, SI now %s" % (targets[name], name, replacements[name].strip()))
text, count = re.subn(r"\n wire ", "\n wire scan_cut_open;\n wire ", text, count=1)
if not count:
    sys.exit("mutate: no wire declarations")

with open(output, "w") as copy:
    copy.write(text)
