# Leiria-EC top-level sign-off: what every configuration shares, at both grades and on both layouts
patience = 3

# Scan ports in functional mode, where scan_en holds them off every path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Bus reset in functional mode
# The AHB slave takes hresetn as a synchronous reset, released with the bus inputs, so it has their budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

# Every port in shift, at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
optional = true

# Supply feed at the chip's bumps
# The bumps stand on a 50 um grid above the block, in alternating VDD and VSS columns, and the
# M9 straps of each net run under its columns.
[power]
sources.VDD = [
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 125.0],
  ["M9", 25.0, 175.0],
  ["M9", 25.0, 225.0],
  ["M9", 25.0, 275.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 125.0],
  ["M9", 125.0, 175.0],
  ["M9", 125.0, 225.0],
  ["M9", 125.0, 275.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 125.0],
  ["M9", 225.0, 175.0],
  ["M9", 225.0, 225.0],
  ["M9", 225.0, 275.0],
]
sources.VSS = [
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 125.0],
  ["M9", 75.0, 175.0],
  ["M9", 75.0, 225.0],
  ["M9", 75.0, 275.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 125.0],
  ["M9", 175.0, 175.0],
  ["M9", 175.0, 225.0],
  ["M9", 175.0, 275.0],
]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-flop synchronizer; hresetn is released synchronously to hclk and timed as a bus input"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in scan the synchronizers are bypassed, so the tester drives each reset straight from its pin"

# Register access between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "request level of the four-phase handshake into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.alive", "u_registers.interrupt_pending"]
reason = "acknowledge level, core-out-of-reset flag and interrupt level into the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_*"]
reason = "address, write flag and data held stable while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_*"]
reason = "read data and error flag held stable while the acknowledge level is high, and through rst_n, which clears the acknowledge but not the answer, since the slave may still take it on an acknowledge that it saw before the reset"

# Reserved symbol bits and the transfer kind
[[allow]]
what = "unread_input"
names = [
  "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]", "sym_data[30]", "sym_data[31]",
  "sym_data[56]", "sym_data[57]", "sym_data[58]", "sym_data[59]", "sym_data[60]", "sym_data[61]", "sym_data[62]", "sym_data[63]",
  "sym_data[88]", "sym_data[89]", "sym_data[90]", "sym_data[91]", "sym_data[92]", "sym_data[93]", "sym_data[94]", "sym_data[95]",
  "sym_data[120]", "sym_data[121]", "sym_data[122]", "sym_data[123]", "sym_data[124]", "sym_data[125]", "sym_data[126]", "sym_data[127]",
  "s_ahb_htrans[0]",
]
reason = "bits 31:24 of each stream's symbol word are reserved and go to the engine as 0; htrans[0] only tells sequential from non-sequential transfers, which the slave handles alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
