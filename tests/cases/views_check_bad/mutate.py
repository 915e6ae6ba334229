import re
import sys

good, fault, output = sys.argv[1:4]
with open(good) as source:
    lines = source.read().splitlines()


def groups(kind):
    # (pin, first line, last line) of every timing group of a kind, in file order
    found = []
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', lines[index])
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            body = "\n".join(lines[index:end + 1])
            if re.search(r"timing_type\s*:\s*%s\s*;" % kind, body):
                found.append((pin, index, end))
            index = end
        index += 1
    if not found:
        sys.exit("mutate: no %s group in %s" % (kind, good))
    return found


def shift(start, end, table, amount):
    inside = False
    for index in range(start, end + 1):
        if re.match(r"\s*%s\s*\(" % table, lines[index]):
            inside = True
        elif re.match(r"\s*\w+\s*\(.*\)\s*\{", lines[index]):
            inside = False
        match = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$', lines[index])
        if inside and match:
            values = ",".join("%.5f" % (float(value) + amount) for value in match.group(2).split(","))
            lines[index] = match.group(1) + values + match.group(3)


def override(command, side, variable, port, amount):
    pattern = r"%s -clock (\S+) %s (-?[0-9.]+) \$%s$" % (command, side, variable)
    for line in lines:
        match = re.match(pattern, line)
        if match:
            lines.append("%s -clock %s %s %.3f [get_ports {%s}]" % (command, match.group(1), side, float(match.group(2)) + amount, port))
            return
    sys.exit("mutate: no %s %s on $%s in %s" % (command, side, variable, good))


# each fault makes one port read 20 ps more slack; the port's name goes to stdout
if fault == "model_input_setup":
    # a lower setup value on both edges of the first input with a setup arc
    pin, start, end = groups("setup_rising")[0]
    shift(start, end, "(rise|fall)_constraint", -20.0)
elif fault == "model_output_hold":
    # both arcs of the first clocked output later by 20 ps after the early derate of 0.95
    pin = groups("rising_edge")[0][0]
    for name, start, end in groups("rising_edge"):
        if name == pin:
            shift(start, end, "cell_(rise|fall)", 20.0 / 0.95)
elif fault == "truncated":
    pin = "-"
    del lines[len(lines) // 2:]
elif fault == "sdc_input_setup":
    pin = "ing0_data[5]"
    override("set_input_delay", "-max", "stream_inputs", pin, -20.0)
elif fault == "sdc_output_hold":
    pin = "egr1_data[7]"
    override("set_output_delay", "-min", "stream_outputs", pin, 20.0)
else:
    sys.exit("mutate: unknown fault " + fault)

with open(output, "w") as target:
    target.write("\n".join(lines) + "\n")
print(pin)
