include = "signoff/mts_top_eco.limits.toml"
design = "designs/mts_top_eco.json"

[files]
synth = "build/mts_top/synth/mts_top.v"
def = "build/mts_top_eco/6_final.def"
gds = "build/mts_top_eco/6_final.gds"

# The ECO changes the slice alone: the top's layout is the base top's DEF, copied, which the
# sign-off does not take as a start of its own, and the GDS merges it with the ECO slice's and the
# base hub's GDS. The top's netlist and clock tree are frozen against the base top's final netlist,
# written from its DEF by make eco-top; make eco-unchanged compares the DEF and the GDS cells.
[frozen]
start = "build/mts_top_eco/base_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the functional ECO is confined to the slice; floorplan, macros, partition pins, the top and its clock tree are frozen"

# the specification's port budgets hold in the shift mode too
[[timing.port]]
name = ["p*_desc_*", "p*_hdr_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["tod_*"]
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# scan ports, shifted at 10 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]   # scan carries no data in the functional mode
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# hardened partitions: the base hub, whose base sign-off stands for both revisions
[[macro]]
name = "mts_hub"
lef = "build/mts_hub/mts_hub.lef"
gds = "build/mts_hub/6_final.gds"
lib = { slow = "build/mts_hub/mts_hub_ss.lib", typical = "build/mts_hub/mts_hub_tt.lib", fast = "build/mts_hub/mts_hub_ff.lib" }

# the ECO slice, in the four slice places, with its own whole sign-off run
[[macro]]
name = "mts_slice"
lef = "build/mts_slice_eco/mts_slice.lef"
gds = "build/mts_slice_eco/6_final.gds"
lib = { slow = "build/mts_slice_eco/mts_slice_ss.lib", typical = "build/mts_slice_eco/mts_slice_tt.lib", fast = "build/mts_slice_eco/mts_slice_ff.lib" }
report = "build/signoff/mts_slice_eco/report.json"

# memories inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mts_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mts_top.sdc"]

# resets, into their synchronizers; the shift mode only shifts the chains and is not searched
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_hub.rst_n", "u_hub.ring_rst_n", "u_slice*.rst_n", "u_slice*.ring_rst_n"]
modes = ["func"]
reason = "each partition synchronizes the raw resets into its own domains, which its own sign-off checks"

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
# feed points: the straps under each 16 um bump of a 50 um grid per rail, every 4 um, written by
# the flow's drop estimate (flow/stages/ir.tcl) into build/mts_top/6_final_ir.txt
sources.VDD = [["M9", 23.046, 19.000], ["M9", 23.046, 23.000], ["M9", 23.046, 27.000], ["M9", 23.046, 31.000], ["M9", 23.046, 69.000], ["M9", 23.046, 73.000], ["M9", 23.046, 77.000], ["M9", 23.046, 81.000], ["M9", 23.046, 119.000], ["M9", 23.046, 123.000], ["M9", 23.046, 127.000], ["M9", 23.046, 131.000], ["M9", 23.046, 169.000], ["M9", 23.046, 173.000], ["M9", 23.046, 177.000], ["M9", 23.046, 181.000], ["M9", 73.046, 19.000], ["M9", 73.046, 23.000], ["M9", 73.046, 27.000], ["M9", 73.046, 31.000], ["M9", 73.046, 69.000], ["M9", 73.046, 73.000], ["M9", 73.046, 77.000], ["M9", 73.046, 81.000], ["M9", 73.046, 119.000], ["M9", 73.046, 123.000], ["M9", 73.046, 127.000], ["M9", 73.046, 131.000], ["M9", 73.046, 169.000], ["M9", 73.046, 173.000], ["M9", 73.046, 177.000], ["M9", 73.046, 181.000], ["M9", 123.046, 19.000], ["M9", 123.046, 23.000], ["M9", 123.046, 27.000], ["M9", 123.046, 31.000], ["M9", 123.046, 69.000], ["M9", 123.046, 73.000], ["M9", 123.046, 77.000], ["M9", 123.046, 81.000], ["M9", 123.046, 119.000], ["M9", 123.046, 123.000], ["M9", 123.046, 127.000], ["M9", 123.046, 131.000], ["M9", 123.046, 169.000], ["M9", 123.046, 173.000], ["M9", 123.046, 177.000], ["M9", 123.046, 181.000], ["M9", 173.046, 19.000], ["M9", 173.046, 23.000], ["M9", 173.046, 27.000], ["M9", 173.046, 31.000], ["M9", 173.046, 69.000], ["M9", 173.046, 73.000], ["M9", 173.046, 77.000], ["M9", 173.046, 81.000], ["M9", 173.046, 119.000], ["M9", 173.046, 123.000], ["M9", 173.046, 127.000], ["M9", 173.046, 131.000], ["M9", 173.046, 169.000], ["M9", 173.046, 173.000], ["M9", 173.046, 177.000], ["M9", 173.046, 181.000], ["M9", 223.046, 19.000], ["M9", 223.046, 23.000], ["M9", 223.046, 27.000], ["M9", 223.046, 31.000], ["M9", 223.046, 69.000], ["M9", 223.046, 73.000], ["M9", 223.046, 77.000], ["M9", 223.046, 81.000], ["M9", 223.046, 119.000], ["M9", 223.046, 123.000], ["M9", 223.046, 127.000], ["M9", 223.046, 131.000], ["M9", 223.046, 169.000], ["M9", 223.046, 173.000], ["M9", 223.046, 177.000], ["M9", 223.046, 181.000], ["M9", 273.046, 19.000], ["M9", 273.046, 23.000], ["M9", 273.046, 27.000], ["M9", 273.046, 31.000], ["M9", 273.046, 69.000], ["M9", 273.046, 73.000], ["M9", 273.046, 77.000], ["M9", 273.046, 81.000], ["M9", 273.046, 119.000], ["M9", 273.046, 123.000], ["M9", 273.046, 127.000], ["M9", 273.046, 131.000], ["M9", 273.046, 169.000], ["M9", 273.046, 173.000], ["M9", 273.046, 177.000], ["M9", 273.046, 181.000], ["M9", 323.046, 19.000], ["M9", 323.046, 23.000], ["M9", 323.046, 27.000], ["M9", 323.046, 31.000], ["M9", 323.046, 69.000], ["M9", 323.046, 73.000], ["M9", 323.046, 77.000], ["M9", 323.046, 81.000], ["M9", 323.046, 119.000], ["M9", 323.046, 123.000], ["M9", 323.046, 127.000], ["M9", 323.046, 131.000], ["M9", 323.046, 169.000], ["M9", 323.046, 173.000], ["M9", 323.046, 177.000], ["M9", 323.046, 181.000], ["M9", 373.046, 19.000], ["M9", 373.046, 23.000], ["M9", 373.046, 27.000], ["M9", 373.046, 31.000], ["M9", 373.046, 69.000], ["M9", 373.046, 73.000], ["M9", 373.046, 77.000], ["M9", 373.046, 81.000], ["M9", 373.046, 119.000], ["M9", 373.046, 123.000], ["M9", 373.046, 127.000], ["M9", 373.046, 131.000], ["M9", 373.046, 169.000], ["M9", 373.046, 173.000], ["M9", 373.046, 177.000], ["M9", 373.046, 181.000]]
sources.VSS = [["M9", 4.296, 19.000], ["M9", 4.296, 23.000], ["M9", 4.296, 27.000], ["M9", 4.296, 31.000], ["M9", 4.296, 69.000], ["M9", 4.296, 73.000], ["M9", 4.296, 77.000], ["M9", 4.296, 81.000], ["M9", 4.296, 119.000], ["M9", 4.296, 123.000], ["M9", 4.296, 127.000], ["M9", 4.296, 131.000], ["M9", 4.296, 169.000], ["M9", 4.296, 173.000], ["M9", 4.296, 177.000], ["M9", 4.296, 181.000], ["M9", 54.296, 19.000], ["M9", 54.296, 23.000], ["M9", 54.296, 27.000], ["M9", 54.296, 31.000], ["M9", 54.296, 69.000], ["M9", 54.296, 73.000], ["M9", 54.296, 77.000], ["M9", 54.296, 81.000], ["M9", 54.296, 119.000], ["M9", 54.296, 123.000], ["M9", 54.296, 127.000], ["M9", 54.296, 131.000], ["M9", 54.296, 169.000], ["M9", 54.296, 173.000], ["M9", 54.296, 177.000], ["M9", 54.296, 181.000], ["M9", 104.296, 19.000], ["M9", 104.296, 23.000], ["M9", 104.296, 27.000], ["M9", 104.296, 31.000], ["M9", 104.296, 69.000], ["M9", 104.296, 73.000], ["M9", 104.296, 77.000], ["M9", 104.296, 81.000], ["M9", 104.296, 119.000], ["M9", 104.296, 123.000], ["M9", 104.296, 127.000], ["M9", 104.296, 131.000], ["M9", 104.296, 169.000], ["M9", 104.296, 173.000], ["M9", 104.296, 177.000], ["M9", 104.296, 181.000], ["M9", 154.296, 19.000], ["M9", 154.296, 23.000], ["M9", 154.296, 27.000], ["M9", 154.296, 31.000], ["M9", 154.296, 69.000], ["M9", 154.296, 73.000], ["M9", 154.296, 77.000], ["M9", 154.296, 81.000], ["M9", 154.296, 119.000], ["M9", 154.296, 123.000], ["M9", 154.296, 127.000], ["M9", 154.296, 131.000], ["M9", 154.296, 169.000], ["M9", 154.296, 173.000], ["M9", 154.296, 177.000], ["M9", 154.296, 181.000], ["M9", 204.296, 19.000], ["M9", 204.296, 23.000], ["M9", 204.296, 27.000], ["M9", 204.296, 31.000], ["M9", 204.296, 69.000], ["M9", 204.296, 73.000], ["M9", 204.296, 77.000], ["M9", 204.296, 81.000], ["M9", 204.296, 119.000], ["M9", 204.296, 123.000], ["M9", 204.296, 127.000], ["M9", 204.296, 131.000], ["M9", 204.296, 169.000], ["M9", 204.296, 173.000], ["M9", 204.296, 177.000], ["M9", 204.296, 181.000], ["M9", 254.296, 19.000], ["M9", 254.296, 23.000], ["M9", 254.296, 27.000], ["M9", 254.296, 31.000], ["M9", 254.296, 69.000], ["M9", 254.296, 73.000], ["M9", 254.296, 77.000], ["M9", 254.296, 81.000], ["M9", 254.296, 119.000], ["M9", 254.296, 123.000], ["M9", 254.296, 127.000], ["M9", 254.296, 131.000], ["M9", 254.296, 169.000], ["M9", 254.296, 173.000], ["M9", 254.296, 177.000], ["M9", 254.296, 181.000], ["M9", 304.296, 19.000], ["M9", 304.296, 23.000], ["M9", 304.296, 27.000], ["M9", 304.296, 31.000], ["M9", 304.296, 69.000], ["M9", 304.296, 73.000], ["M9", 304.296, 77.000], ["M9", 304.296, 81.000], ["M9", 304.296, 119.000], ["M9", 304.296, 123.000], ["M9", 304.296, 127.000], ["M9", 304.296, 131.000], ["M9", 304.296, 169.000], ["M9", 304.296, 173.000], ["M9", 304.296, 177.000], ["M9", 304.296, 181.000], ["M9", 354.296, 19.000], ["M9", 354.296, 23.000], ["M9", 354.296, 27.000], ["M9", 354.296, 31.000], ["M9", 354.296, 69.000], ["M9", 354.296, 73.000], ["M9", 354.296, 77.000], ["M9", 354.296, 81.000], ["M9", 354.296, 119.000], ["M9", 354.296, 123.000], ["M9", 354.296, 127.000], ["M9", 354.296, 131.000], ["M9", 354.296, 169.000], ["M9", 354.296, 173.000], ["M9", 354.296, 177.000], ["M9", 354.296, 181.000], ["M9", 404.296, 19.000], ["M9", 404.296, 23.000], ["M9", 404.296, 27.000], ["M9", 404.296, 31.000], ["M9", 404.296, 69.000], ["M9", 404.296, 73.000], ["M9", 404.296, 77.000], ["M9", 404.296, 81.000], ["M9", 404.296, 119.000], ["M9", 404.296, 123.000], ["M9", 404.296, 127.000], ["M9", 404.296, 131.000], ["M9", 404.296, 169.000], ["M9", 404.296, 173.000], ["M9", 404.296, 177.000], ["M9", 404.296, 181.000]]
