include = "signoff/cse.limits.toml"
design = "design.json"
patience = 4

# The database that is judged: the routed layout of make final (run 18) with
# the trim ECO of make trim, written to build/trim. "-D layout=build/flow"
# judges the layout of make final as routed; the frozen check then stops,
# since it would compare that layout with itself, and the ECO's counts are
# not measured. An earlier stage serves for the logic checks.
[vars]
stage = "6_final"
layout = "build/trim"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/$stage.gds"

# The trim ECO swaps cells between threshold-voltage flavours of the same
# footprint and pins (eco/trim.tcl, eco/trim_clock.swaps, eco/trim_lanes.swaps),
# so every port, pin, cell place and wire of the routed layout must stay.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "threshold-voltage swaps only, on the routed database of make final"

# own targets of the trim ECO: no cell added, removed or moved, no net routed
# again, and no more cells swapped than the two lists hold
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 118

# The transmit window's miss is listed with the figures of release 1.2
# (signoff-9), and no figure may fall below them: setup -8.0 ps at SS,
# -3.8 ps at TT and -2.5 ps at FF, hold -14.5 ps at SS and met at TT and FF.
# Every other path meets its check, so these bound the transmit pins.
[[goal]]
figure = "hold_slack_ns"
min = -0.0145

[[goal]]
figure = "hold_slack_func_SS_ns"
min = -0.0145

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = -0.0080

[[goal]]
figure = "setup_slack_func_TT_ns"
min = -0.0038

[[goal]]
figure = "setup_slack_func_FF_ns"
min = -0.0025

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

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]"]
reason = "column bits 3 to 0 select a beat inside the burst, which the block does not use"

# mutant draw
# With a mutant site on a synchroniser's asynchronous clear, the clear becomes
# a gate output whose falling edge the mutant simulation missed, so even the
# run with no mutant on failed: a cfg_rst_n that fell 1 ns before a cfg_clk
# edge left the second stage high and a transfer started.
[[mutants.keep]]
module = "cse_reset_sync"
reason = "reset synchroniser with an asynchronous clear, simulated as written because a mutant site on its clear is not simulated as an edge"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronisers"

[[crossing]]
scheme = "reset"
from = ["u_rx_lane0.lane_enable", "u_rx_lane1.lane_enable"]
modes = ["func"]
reason = "the lane restart bit drives only the asynchronous reset of its lane's synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.u_fifo.u_write_sync.d", "u_rx_lane1.u_fifo.u_write_sync.d"]
gated_by = ["u_rx_lane0.read_enable", "u_rx_lane1.read_enable"]
reason = "Gray write pointers of the lane FIFOs, two stages, cleared while the lane's read side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level", "u_cfg_bridge.answer_level"]
reason = "handshake levels of the register bridge, two stages"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.u_fifo.entries", "u_rx_lane1.u_fifo.entries"]
reason = "FIFO words, read only from entries that the synchronised write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata", "u_cfg_bridge.hold_write", "u_cfg_bridge.answer_data"]
reason = "bridge requests and answers, held stable while their handshake level crosses"
