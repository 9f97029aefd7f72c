include = "signoff/link_partition.limits.toml"
design = "designs/link_partition.json"

[files]
synth = "build/link_partition/synth/link_partition.v"
def = "build/link_partition/route/link_partition.def"
gds = "build/link_partition/route/link_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The top's banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# PORT BUDGETS TOWARD THE TOP
# Derived in the constraints from the top's clock-to-output, wire and setup.
[[timing.port]]
name = ["read_issue", "realign_req", "reg_*", "link_*", "word_*", "realign_ack"]
input_ns = [0.0, 0.32]
output_ns = [-0.04, 0.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.3]
output_ns = [-0.04, 0.3]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.15, 1.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for a scan flop and stitches the chains after synthesis; the RTL declares the scan ports with the outputs tied low, and functional mode holds both test pins low."
