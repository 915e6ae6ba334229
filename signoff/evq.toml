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
