include = ["signoff/guillemot_cti_eco2.limits.toml", "signoff/guillemot_cti.bumps.toml"]
design = "designs/guillemot_cti_eco2.json"

# TOOL TIME-OUTS
# The mutant check proves each mutant and analyses each survivor under a
# time-out. In the clean-clone run release_1_1 two of them did not decide
# at the top (ring_reader.v:55, which ECO 1's run of the same check proved
# equivalent, and event_crc.v:35, which it set aside as a change that only
# the clock gate's test pin could make), so both stayed survivors and the
# check ended at 25 of 30. Twice every time-out gives such a proof room,
# and every configuration takes the same factor, so that no mutant verdict
# hangs on which configuration ran it.
patience = 2

[files]
synth = "build/eco2/synth/guillemot_cti.v"
def = "build/eco2/final/guillemot_cti.def"
gds = "build/eco2/final/guillemot_cti.gds"

# THE SPARE BASE STAYS
# Metal only: every cell of the base keeps its place and master, fill
# included, and every clock tree keeps its cells, places and sinks. The
# netlist and its logic change, because spare cells are joined into the
# design, and so do the layers above the cells, where the touched nets are
# routed again.
[frozen]
start = "build/spare/guillemot_cti/final/guillemot_cti.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 builds the hold counter from the base's spare cells by changing wires and vias alone."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/guillemot_cti_spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guillemot_cti_spare/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "link_partition"
lef = "build/spare/link_partition/views/link_partition.lef"
gds = "build/spare/link_partition/final/link_partition.gds"
lib = { slow = "build/spare/link_partition/views/link_partition_slow.lib", typical = "build/spare/link_partition/views/link_partition_typical.lib", fast = "build/spare/link_partition/views/link_partition_fast.lib" }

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the slave answers BUSY as IDLE and takes NONSEQ and SEQ alike, so htrans[0] is not read."

# CLOCK DOMAIN CROSSINGS
# Crossings inside the partitions are listed in the partition's own
# configuration; here the partitions are hardened macros.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_core_registers.acknowledge", "u_core_registers.irq_core"]
reason = "The register handshake's request and acknowledge are levels held until the other side answers, and the interrupt is a level; each goes into a two-flop synchronizer of the other clock."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_address"]
to = ["u_core_registers.write", "u_core_registers.wdata", "u_core_registers.address"]
reason = "The hclk side loads the request fields and then raises request; the core takes them only on the rising edge of the synchronized request, and the fields hold still until the synchronized acknowledge drops request."

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "The core loads the read data and then raises acknowledge; the hclk side takes it only once the synchronized acknowledge is seen, and the core holds it until request falls."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.stage1", "u_hclk_reset.stage2"]
modes = ["func"]
reason = "The raw AHB reset reaches only the hclk reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_flag.u_catch.stage1", "u_core_reset_flag.u_catch.stage2"]
modes = ["func"]
reason = "The raw core reset reaches only the clk_core reset synchronizer and the asynchronous catch of the hclk-side core-reset flag."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_partition_*.core_rst_n", "u_partition_*.rx_rst_n"]
modes = ["func"]
reason = "The raw resets go unbuffered by logic into each partition, where they reach only its reset synchronizers and asynchronous catches; the partition's own crossing check lists and verifies those."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition_*.scan_in"]
modes = ["func"]
reason = "Scan data is captured only while scan_en is high; functional mode holds scan_en low, so the scan inputs of the partitions never load a flop."

[[crossing]]
scheme = "other"
from = ["hresetn", "core_rst_n", "rx_rst_n_*"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, and every reset is held high while the chains shift."
