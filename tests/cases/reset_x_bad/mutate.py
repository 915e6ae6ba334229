"""Write a copy of a gate netlist in which the flop behind one output holds its value and has no reset."""
import re
import sys

netlist, port, output = sys.argv[1:4]
with open(netlist) as source:
    text = source.read()

block = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\(([^;]*)\);", re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
drivers = {}
for match in block.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    for name in ("Y", "QN"):
        if name in pins:
            drivers[pins[name].strip()] = (match, pins)

# back from the port through buffers and inverters to its flop
net = port
while True:
    if net not in drivers:
        sys.exit("mutate: no driver of %s" % net)
    match, pins = drivers[net]
    if match.group(1).startswith("SDFH"):
        break
    if not match.group(1).startswith(("BUF", "INV")):
        sys.exit("mutate: %s is driven by %s, not a buffer or a flop" % (net, match.group(1)))
    net = pins["A"].strip()
flop = match.group(2).strip().lstrip("\\")
print("mutate: %s comes from %s, which now holds its value" % (port, flop))

# an enabled register without reset holds while idle, so its D becomes its own value
old = match.group(0)
new = re.sub(r"\.D\([^()]*\)", ".D(reset_x_hold)", old, count=1)
new += "\n INVx1_ASAP7_75t_R reset_x_hold_inverter (.A(%s), .Y(reset_x_hold));" % pins["QN"]
text = text.replace(old, new, 1)
text, count = re.subn(r"\n wire ", "\n wire reset_x_hold;\n wire ", text, count=1)
if not count:
    sys.exit("mutate: no wire declarations")

with open(output, "w") as copy:
    copy.write(text)
