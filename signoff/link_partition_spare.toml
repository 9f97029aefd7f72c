include = "signoff/link_partition_spare.limits.toml"
design = "designs/link_partition_spare.json"

# TOOL TIME-OUTS
# The mutant check proves each mutant and analyses each survivor under a
# time-out. In the clean-clone run release_1_1 two proofs at the top ran
# out of time (ring_reader.v:55 and event_crc.v:35), so both stayed
# survivors and the top's check ended at 25 of 30, one under its bar.
# Twice every time-out gives such a proof room, and every configuration
# takes the same factor, so that no mutant verdict hangs on which
# configuration ran it.
patience = 2

[files]
synth = "build/spare/link_partition/synth/link_partition.v"
def = "build/spare/link_partition/final/link_partition.def"
gds = "build/spare/link_partition/final/link_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_partition_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_partition_spare/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The top's banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# PARTITION BENCH
# The partition alone at its ports, with the bench in the top's role
[[extra_bench]]
top = "partition_tb"
files = ["build/spare/tb/bench_report.sv", "build/spare/tb/guillemot_model.sv", "build/spare/tb/link_transmitter.sv", "build/spare/tb/partition_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=empty +seed=2", "+test=realign +seed=3", "+test=rx_reset +seed=4",
            "+test=core_reset +seed=5", "+test=snapshot +seed=6", "+test=registers +seed=7"]

# PORT BUDGETS TOWARD THE TOP
# Taken in the constraints from the top's measured share of each group.
[[timing.port]]
name = ["read_issue", "realign_req"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.66]
output_ns = [-0.04, 0.67]

[[timing.port]]
name = ["word_*"]
output_ns = [-0.04, 0.66]

[[timing.port]]
name = ["link_*", "realign_ack"]
output_ns = [-0.04, 0.66]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]",
  "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]",
  "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]",
  "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]",
  "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]",
  "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]", "reg_wdata[8]",
  "reg_wdata[7]", "reg_wdata[6]", "reg_wdata[5]", "reg_wdata[4]",
  "reg_wdata[3]", "reg_wdata[2]", "reg_wdata[1]"]
reason = "The register bus is 32 bits wide, and the partition's only writable register, PART_CONTROL, has one bit (PRBS_MODE); bits 31 to 1 are not read."

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_receiver.aligned", "g_link[*].u_receiver.fault", "g_link[*].u_receiver.realign_confirm", "g_link[*].u_receiver.u_lock.locked", "g_link[*].u_receiver.write_gray", "snapshot_acknowledge", "u_read.read_gray", "u_read.realign_request", "u_registers.prbs_mode", "u_registers.snapshot_request"]
reason = "Levels, toggles and Gray-coded pointers that change one bit at a time, each into a two-flop synchronizer of the other clock."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "The raw rx reset reaches only the rx_clk reset synchronizer and the asynchronous catch of the core-side flag."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The raw core reset reaches only the clk_core reset synchronizer and the asynchronous catch of the rx-side flag."

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, and both resets are held high while the chains shift."

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_receiver.snapshot_hold"]
to = ["u_registers.shadow"]
reason = "The rx side loads the hold register and then toggles its acknowledge; the core copies it only after that toggle has passed its synchronizer, and the rx side does not load it again before the next request."

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_receiver.marker"]
to = ["u_registers.link_status"]
reason = "The marker fields are written before aligned rises and hold still while it is high; the core takes them only while the synchronized aligned level is high."
