include = "signoff/cse.limits.toml"
design = "design.json"
patience = 4

# the database that is judged; an earlier stage serves for the logic checks
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse.sdc"]

# scan ports, 400 ps each way on the clock of their chain
# The budget holds in both modes, because scan_out is driven by the last flop
# of its chain in operation too, and one set of port delays serves both.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]

# functional ports in scan shift
# The tester drives and strobes the lane pins at the shift rate as it does the
# scan pins, so in shift mode they take the scan ports' 400 ps from the mean
# clock. Their pin windows apply in operation. The command, record and register
# ports keep their functional budgets, which lie far inside the 10 ns period.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tx_data*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after floorplan"
