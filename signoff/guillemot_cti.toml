include = "signoff/guillemot_cti.limits.toml"
design = "designs/guillemot_cti.json"

[files]
synth = "build/guillemot_cti/synth/guillemot_cti.v"
def = "build/guillemot_cti/route/guillemot_cti.def"
gds = "build/guillemot_cti/route/guillemot_cti.gds"

[[mode]]
name = "func"
sdc = ["constraints/guillemot_cti/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guillemot_cti/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "link_partition"
lef = "build/link_partition/views/link_partition.lef"
gds = "build/link_partition/route/link_partition.gds"
lib = { slow = "build/link_partition/views/link_partition_slow.lib", typical = "build/link_partition/views/link_partition_typical.lib", fast = "build/link_partition/views/link_partition_fast.lib" }

# SCAN PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.3]
output_ns = [-0.04, 0.3]

# SHIFT MODE KEEPS THE FUNCTIONAL BUDGETS
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.15, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.03, 0.491]
output_ns = [-0.03, 0.4]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "crossing_zero"
modes = ["shift"]
input_ns = [0.05, 0.36]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for a scan flop and stitches the chains after synthesis; the RTL declares the scan ports with the outputs tied low, and functional mode holds both test pins low."
