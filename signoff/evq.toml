include = "signoff/evq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional mode: scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interface.sdc"]

# scan shift: scan_en held high, 10 ns clock
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interface.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# the cluster and the time controller keep driving the ports while the chains shift, with the functional budgets
[[timing.port]]
name = ["ing*", "egr*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ts_*"]
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# scan ports, routed through the cluster with the stream budgets, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# egress bits that no beat type sets
[[allow]]
what = "constant_output"
names = ["egr0_data[32]", "egr0_data[33]", "egr0_data[34]", "egr0_data[35]", "egr0_data[36]", "egr0_data[37]", "egr0_data[38]", "egr0_data[39]", "egr0_data[40]", "egr0_data[41]", "egr0_data[42]", "egr0_data[43]", "egr0_data[44]", "egr0_data[47]", "egr0_data[48]", "egr0_data[63]", "egr1_data[32]", "egr1_data[33]", "egr1_data[34]", "egr1_data[35]", "egr1_data[36]", "egr1_data[37]", "egr1_data[38]", "egr1_data[39]", "egr1_data[40]", "egr1_data[41]", "egr1_data[42]", "egr1_data[43]", "egr1_data[44]", "egr1_data[47]", "egr1_data[48]", "egr1_data[63]", "egr2_data[32]", "egr2_data[33]", "egr2_data[34]", "egr2_data[35]", "egr2_data[36]", "egr2_data[37]", "egr2_data[38]", "egr2_data[39]", "egr2_data[40]", "egr2_data[41]", "egr2_data[42]", "egr2_data[43]", "egr2_data[44]", "egr2_data[47]", "egr2_data[48]", "egr2_data[63]", "egr3_data[32]", "egr3_data[33]", "egr3_data[34]", "egr3_data[35]", "egr3_data[36]", "egr3_data[37]", "egr3_data[38]", "egr3_data[39]", "egr3_data[40]", "egr3_data[41]", "egr3_data[42]", "egr3_data[43]", "egr3_data[44]", "egr3_data[47]", "egr3_data[48]", "egr3_data[63]"]
reason = "egress beats carry zero in the bits that their table leaves unnamed (44:32 and 48), in bit 63 of the type field (egress types are 0 to 2) and in bit 47 of the status code (codes 1 and 2)"
