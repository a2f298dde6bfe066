include = "signoff/mts_slice_eco.limits.toml"
design = "designs/mts_slice_eco.json"

# the build folder, given another with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/build/mts_slice/synth/mts_slice.v"
def = "$build/mts_slice_eco/6_final.def"
gds = "$build/mts_slice_eco/6_final.gds"

# the ECO is a change on the base's final layout, which keeps its outline, ports and clock trees
[frozen]
start = "$build/mts_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_control.drop_numbering*"]
reason = "drop_numbering is the ECO's one new flop, a new sink on the clock leaf of event_select"

# at most 250 slice cells added or moved
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

# port budgets, derived from the top's in the constraints page, in both modes
[[timing.port]]
name = ["key_*", "res_*", "credit*", "init_done"]   # spine, against the top's K2 registers
input_ns = [0.010, 0.250]                      # the top's registers launch at least a clock-to-output late, less the flat offset
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]   # scan carries no data in the functional mode
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

# the hub's memories, for the block bench in which the slice is tested
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mts_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_slice.sdc"]

# configuration, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config.req"]
reason = "four-phase request of the configuration transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config.ack"]
reason = "acknowledge of the configuration transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.ctrl*"]
reason = "CTRL holds still while a transfer is open and are captured on the synchronized rising request"

# event count, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_events.req"]
reason = "four-phase request of the event count transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_events.ack"]
reason = "acknowledge of the event count transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_events.shadow*"]
reason = "the event count shadow holds still from the rising request until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config.core_active"]
reason = "core-active level, into a two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "static"
from = ["slice_id*"]
reason = "tied to the slice's number by the top"

# resets, into their synchronizers; the shift mode only shifts the chains and is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into the two-flop reset synchronizer of its own domain"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# activity for power: the workload run, between the marks that it prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
