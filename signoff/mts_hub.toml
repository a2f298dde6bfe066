include = "signoff/mts_hub.limits.toml"
design = "designs/mts_hub.json"
# the timing audits of the hub take about an hour, and longer beside other runs
patience = 10

[files]
synth = "build/mts_hub/synth/mts_hub.v"
def = "build/mts_hub/6_final.def"
gds = "build/mts_hub/6_final.gds"

# port budgets, derived from the top's in the constraints page, in both modes
[[timing.port]]
name = ["p*_desc_*", "p*_hdr_*"]   # pipe ports, straight from the top's ports
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["key_*", "res_valid*", "credit*", "slice_ready*", "tod_*"]   # spine and time of day, against the top's registers
input_ns = [0.020, 0.250]                      # the top's registers launch at least a clock-to-output late
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["res_data*"]                           # result data, whose K1 registers the flat design clocks ahead of the hub's mean
input_ns = [-0.020, 0.250]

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
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

# the slices' memories, for the block bench in which the hub is tested
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mts_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_hub.sdc"]

# configuration, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.req"]
reason = "four-phase request of the configuration transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.ack"]
reason = "acknowledge of the configuration transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.corr_ring*"]
reason = "the corrections hold still while a transfer is open and are captured on the synchronized rising request"

# status, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_status.req"]
reason = "four-phase request of the status transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_status.ack"]
reason = "acknowledge of the status transfer, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.shadow*"]
reason = "the status shadow holds still from the rising request until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.core_active"]
reason = "core-active level, into a two-flop synchronizer in the ring domain"

# resets, into their synchronizers; the shift mode only shifts the chains and is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into the two-flop reset synchronizer of its own domain"


# reserved header bits and each pipe's own number are constants of the interface
[[allow]]
what = "constant_output"
names = ["p*_hdr_data"]
reason = "bits 31:30 and 255:159 of every header are reserved zeros and bits 157:156 hold the pipe's own number, so the hub drives them from ties"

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
