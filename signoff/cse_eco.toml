include = "signoff/cse.limits.toml"
design = "eco/design.json"
patience = 4

# The one-shot descriptor ECO. Its RTL and bench are the frozen ones with
# eco/once.patch applied, in the copy that make eco-patch writes to
# build/eco/src. The netlist for equivalence is that copy synthesised by the
# frozen script. The database is the release database changed by the ECO
# script, in its own build folder.
[vars]
stage = "6_final"

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/flow/$stage.odb"
gds = "build/eco/flow/$stage.gds"

# The logic, the netlist, the clock tree's sinks and the base layers change
# with the new registers and cells, so only ports, pins, the outline and the
# placement of release 1.2 are held.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_fault_injector.match[*].enable$_DFF_P_"]
reason = "the ten descriptor enable flops keep their cells and places, and take the names of the patched RTL's enable registers (u_fault_injector.descriptor[*].enabled) so that equivalence pairs them by name; placement sees each old name as a removed cell"

# own targets of the ECO
# No cell of the release may move, and none may go but the ten renamed
# enable flops. Only nets whose pins the ECO changes are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 600

[[mode]]
name = "func"
sdc = ["constraints/cse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse.sdc"]

# scan ports, as in the release configuration
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]

# functional ports in scan shift, as in the release configuration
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
model = ["build/eco/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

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
# The ECO changes the fault injector alone, apart from one net out of the
# command monitor, so the draw is taken inside the injector and reaches the
# one-shot logic. The top cannot be kept and stays in the draw. Modules used
# only inside a kept module (lane FIFO, synchroniser, predictor slice, memory
# wrappers) are kept with it. The release configuration draws over every
# module of the frozen RTL, and the modules kept here are unchanged.
[[mutants.keep]]
module = "cse_cfg_bridge"
reason = "register bridge, unchanged by the ECO"

[[mutants.keep]]
module = "cse_clock_gate"
reason = "clock gate wrapper, unchanged by the ECO"

[[mutants.keep]]
module = "cse_cmd_monitor"
reason = "command monitor, unchanged but for the new output cmd_queued, a copy of its read queue push"

[[mutants.keep]]
module = "cse_mark_table"
reason = "mark table, unchanged by the ECO"

[[mutants.keep]]
module = "cse_outcome_log"
reason = "outcome log, unchanged by the ECO"

[[mutants.keep]]
module = "cse_predictor"
reason = "decode predictor with its slices, unchanged by the ECO"

[[mutants.keep]]
module = "cse_regs"
reason = "register file, unchanged by the ECO"

[[mutants.keep]]
module = "cse_reset_sync"
reason = "reset synchroniser, unchanged by the ECO"

[[mutants.keep]]
module = "cse_rx_lane"
reason = "read lane front end with its FIFO, unchanged by the ECO"

[[mutants.keep]]
module = "cse_tx_lane"
reason = "transmit lane, unchanged by the ECO"

[[mutants.keep]]
module = "cse_write_checker"
reason = "write checker, unchanged by the ECO"

# clock-domain crossings, as in the release configuration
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
