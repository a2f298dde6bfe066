include = "signoff/mts_top.limits.toml"
design = "design.json"

[files]
synth = "build/mts_top/synth/mts_top.v"
def = "build/mts_top/6_final.def"
gds = "build/mts_top/6_final.gds"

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

# hardened partitions
[[macro]]
name = "mts_hub"
lef = "build/mts_hub/mts_hub.lef"
gds = "build/mts_hub/6_final.gds"
lib = { slow = "build/mts_hub/mts_hub_ss.lib", typical = "build/mts_hub/mts_hub_tt.lib", fast = "build/mts_hub/mts_hub_ff.lib" }

[[macro]]
name = "mts_slice"
lef = "build/mts_slice/mts_slice.lef"
gds = "build/mts_slice/6_final.gds"
lib = { slow = "build/mts_slice/mts_slice_ss.lib", typical = "build/mts_slice/mts_slice_tt.lib", fast = "build/mts_slice/mts_slice_ff.lib" }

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
# feed points on the M9 straps, one for each rail in every 50 um, standing for the chip grid's bumps
sources.VDD = [["M9", 9.496, 33.480], ["M9", 9.496, 83.480], ["M9", 9.496, 133.480], ["M9", 9.496, 183.480], ["M9", 59.496, 33.480], ["M9", 59.496, 83.480], ["M9", 59.496, 133.480], ["M9", 59.496, 183.480], ["M9", 109.496, 33.480], ["M9", 109.496, 83.480], ["M9", 109.496, 133.480], ["M9", 109.496, 183.480], ["M9", 159.496, 33.480], ["M9", 159.496, 83.480], ["M9", 159.496, 133.480], ["M9", 159.496, 183.480], ["M9", 209.496, 33.480], ["M9", 209.496, 83.480], ["M9", 209.496, 133.480], ["M9", 209.496, 183.480], ["M9", 259.496, 33.480], ["M9", 259.496, 83.480], ["M9", 259.496, 133.480], ["M9", 259.496, 183.480], ["M9", 309.496, 33.480], ["M9", 309.496, 83.480], ["M9", 309.496, 133.480], ["M9", 309.496, 183.480], ["M9", 359.496, 33.480], ["M9", 359.496, 83.480], ["M9", 359.496, 133.480], ["M9", 359.496, 183.480], ["M9", 409.496, 33.480], ["M9", 409.496, 83.480], ["M9", 409.496, 133.480], ["M9", 409.496, 183.480]]
sources.VSS = [["M9", 6.296, 30.280], ["M9", 6.296, 80.280], ["M9", 6.296, 130.280], ["M9", 6.296, 180.280], ["M9", 56.296, 30.280], ["M9", 56.296, 80.280], ["M9", 56.296, 130.280], ["M9", 56.296, 180.280], ["M9", 106.296, 30.280], ["M9", 106.296, 80.280], ["M9", 106.296, 130.280], ["M9", 106.296, 180.280], ["M9", 156.296, 30.280], ["M9", 156.296, 80.280], ["M9", 156.296, 130.280], ["M9", 156.296, 180.280], ["M9", 206.296, 30.280], ["M9", 206.296, 80.280], ["M9", 206.296, 130.280], ["M9", 206.296, 180.280], ["M9", 256.296, 30.280], ["M9", 256.296, 80.280], ["M9", 256.296, 130.280], ["M9", 256.296, 180.280], ["M9", 306.296, 30.280], ["M9", 306.296, 80.280], ["M9", 306.296, 130.280], ["M9", 306.296, 180.280], ["M9", 356.296, 30.280], ["M9", 356.296, 80.280], ["M9", 356.296, 130.280], ["M9", 356.296, 180.280], ["M9", 406.296, 30.280], ["M9", 406.296, 80.280], ["M9", 406.296, 130.280], ["M9", 406.296, 180.280]]
