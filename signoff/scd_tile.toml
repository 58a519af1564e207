include = "signoff/scd_tile.limits.toml"
design = "designs/scd_tile.json"
# The rtl check ran out of time beside the top build (24 registers undecided)
# and passed alone on the same files. At patience 2 it failed so again in
# make release at 88b042b (first proof stopped after about 2,100 s, then
# 102 outputs and 1,459 registers taken as different), where tile sign-off
# 17 had passed it in 1,633 s on the same files; it passes within the time
# it is given, so the time is doubled.
patience = 4

[files]
synth = "build/scd_tile/1_synth.v"
odb = "build/scd_tile/8_final.odb"
gds = "build/scd_tile/8_final.gds"

# POWER
# The IR limits hold at peak power, so the peak workload gives the activity.
[power]
workload = "test=peak"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/scd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_tile_shift.sdc"]

# PORT BUDGETS
# Every tile port is registered behind its pin, and so is its partner across the
# channel or in the top's south strip, so 30% of the period leaves the outside
# several times its clock-to-output and wire.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
# The flow and sign-off read copies of the fakeram Liberty without the placeholder
# power (1.345 pJ an edge and 129 uW of leakage), and [power.macro_mw] adds the
# specification's figures.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "build/scd_tile/ram_views/fakeram7_256x32.lib", typical = "build/scd_tile/ram_views/fakeram7_256x32.lib", fast = "build/scd_tile/ram_views/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { slow = "build/scd_tile/ram_views/fakeram7_256x34.lib", typical = "build/scd_tile/ram_views/fakeram7_256x34.lib", fast = "build/scd_tile/ram_views/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "build/scd_tile/ram_views/fakeram_256x64.lib", typical = "build/scd_tile/ram_views/fakeram_256x64.lib", fast = "build/scd_tile/ram_views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after synthesis"

# SEAM MESSAGE BITS
# A seam message uses only its kind [63:62], busy [16], window slot [12:8] and row
# or phase [4:0]; the other bits of the 64-bit link are sent as zero. A receiver
# reads the kind, busy, slot and row [2:0], and not a MARK's phase number.
[[allow]]
what = "constant_output"
names = ["seam_w_tx_data[17]", "seam_w_tx_data[18]", "seam_w_tx_data[19]",
  "seam_w_tx_data[20]", "seam_w_tx_data[21]", "seam_w_tx_data[22]",
  "seam_w_tx_data[23]", "seam_w_tx_data[24]", "seam_w_tx_data[25]",
  "seam_w_tx_data[26]", "seam_w_tx_data[27]", "seam_w_tx_data[28]",
  "seam_w_tx_data[29]", "seam_w_tx_data[30]", "seam_w_tx_data[31]",
  "seam_w_tx_data[32]", "seam_w_tx_data[33]", "seam_w_tx_data[34]",
  "seam_w_tx_data[35]", "seam_w_tx_data[36]", "seam_w_tx_data[37]",
  "seam_w_tx_data[38]", "seam_w_tx_data[39]", "seam_w_tx_data[40]",
  "seam_w_tx_data[41]", "seam_w_tx_data[42]", "seam_w_tx_data[43]",
  "seam_w_tx_data[44]", "seam_w_tx_data[45]", "seam_w_tx_data[46]",
  "seam_w_tx_data[47]", "seam_w_tx_data[48]", "seam_w_tx_data[49]",
  "seam_w_tx_data[50]", "seam_w_tx_data[51]", "seam_w_tx_data[52]",
  "seam_w_tx_data[53]", "seam_w_tx_data[54]", "seam_w_tx_data[55]",
  "seam_w_tx_data[56]", "seam_w_tx_data[57]", "seam_w_tx_data[58]",
  "seam_w_tx_data[59]", "seam_w_tx_data[60]", "seam_w_tx_data[61]",
  "seam_w_tx_data[13]", "seam_w_tx_data[14]", "seam_w_tx_data[15]",
  "seam_w_tx_data[5]", "seam_w_tx_data[6]", "seam_w_tx_data[7]", "seam_e_tx_data[17]",
  "seam_e_tx_data[18]", "seam_e_tx_data[19]", "seam_e_tx_data[20]",
  "seam_e_tx_data[21]", "seam_e_tx_data[22]", "seam_e_tx_data[23]",
  "seam_e_tx_data[24]", "seam_e_tx_data[25]", "seam_e_tx_data[26]",
  "seam_e_tx_data[27]", "seam_e_tx_data[28]", "seam_e_tx_data[29]",
  "seam_e_tx_data[30]", "seam_e_tx_data[31]", "seam_e_tx_data[32]",
  "seam_e_tx_data[33]", "seam_e_tx_data[34]", "seam_e_tx_data[35]",
  "seam_e_tx_data[36]", "seam_e_tx_data[37]", "seam_e_tx_data[38]",
  "seam_e_tx_data[39]", "seam_e_tx_data[40]", "seam_e_tx_data[41]",
  "seam_e_tx_data[42]", "seam_e_tx_data[43]", "seam_e_tx_data[44]",
  "seam_e_tx_data[45]", "seam_e_tx_data[46]", "seam_e_tx_data[47]",
  "seam_e_tx_data[48]", "seam_e_tx_data[49]", "seam_e_tx_data[50]",
  "seam_e_tx_data[51]", "seam_e_tx_data[52]", "seam_e_tx_data[53]",
  "seam_e_tx_data[54]", "seam_e_tx_data[55]", "seam_e_tx_data[56]",
  "seam_e_tx_data[57]", "seam_e_tx_data[58]", "seam_e_tx_data[59]",
  "seam_e_tx_data[60]", "seam_e_tx_data[61]", "seam_e_tx_data[13]",
  "seam_e_tx_data[14]", "seam_e_tx_data[15]", "seam_e_tx_data[5]", "seam_e_tx_data[6]",
  "seam_e_tx_data[7]"]
reason = "seam message bits that no message uses are sent as zero"

[[allow]]
what = "unread_input"
names = ["seam_w_rx_data[17]", "seam_w_rx_data[18]", "seam_w_rx_data[19]",
  "seam_w_rx_data[20]", "seam_w_rx_data[21]", "seam_w_rx_data[22]",
  "seam_w_rx_data[23]", "seam_w_rx_data[24]", "seam_w_rx_data[25]",
  "seam_w_rx_data[26]", "seam_w_rx_data[27]", "seam_w_rx_data[28]",
  "seam_w_rx_data[29]", "seam_w_rx_data[30]", "seam_w_rx_data[31]",
  "seam_w_rx_data[32]", "seam_w_rx_data[33]", "seam_w_rx_data[34]",
  "seam_w_rx_data[35]", "seam_w_rx_data[36]", "seam_w_rx_data[37]",
  "seam_w_rx_data[38]", "seam_w_rx_data[39]", "seam_w_rx_data[40]",
  "seam_w_rx_data[41]", "seam_w_rx_data[42]", "seam_w_rx_data[43]",
  "seam_w_rx_data[44]", "seam_w_rx_data[45]", "seam_w_rx_data[46]",
  "seam_w_rx_data[47]", "seam_w_rx_data[48]", "seam_w_rx_data[49]",
  "seam_w_rx_data[50]", "seam_w_rx_data[51]", "seam_w_rx_data[52]",
  "seam_w_rx_data[53]", "seam_w_rx_data[54]", "seam_w_rx_data[55]",
  "seam_w_rx_data[56]", "seam_w_rx_data[57]", "seam_w_rx_data[58]",
  "seam_w_rx_data[59]", "seam_w_rx_data[60]", "seam_w_rx_data[61]",
  "seam_w_rx_data[13]", "seam_w_rx_data[14]", "seam_w_rx_data[15]",
  "seam_w_rx_data[3]", "seam_w_rx_data[4]", "seam_w_rx_data[5]", "seam_w_rx_data[6]",
  "seam_w_rx_data[7]", "seam_e_rx_data[17]", "seam_e_rx_data[18]",
  "seam_e_rx_data[19]", "seam_e_rx_data[20]", "seam_e_rx_data[21]",
  "seam_e_rx_data[22]", "seam_e_rx_data[23]", "seam_e_rx_data[24]",
  "seam_e_rx_data[25]", "seam_e_rx_data[26]", "seam_e_rx_data[27]",
  "seam_e_rx_data[28]", "seam_e_rx_data[29]", "seam_e_rx_data[30]",
  "seam_e_rx_data[31]", "seam_e_rx_data[32]", "seam_e_rx_data[33]",
  "seam_e_rx_data[34]", "seam_e_rx_data[35]", "seam_e_rx_data[36]",
  "seam_e_rx_data[37]", "seam_e_rx_data[38]", "seam_e_rx_data[39]",
  "seam_e_rx_data[40]", "seam_e_rx_data[41]", "seam_e_rx_data[42]",
  "seam_e_rx_data[43]", "seam_e_rx_data[44]", "seam_e_rx_data[45]",
  "seam_e_rx_data[46]", "seam_e_rx_data[47]", "seam_e_rx_data[48]",
  "seam_e_rx_data[49]", "seam_e_rx_data[50]", "seam_e_rx_data[51]",
  "seam_e_rx_data[52]", "seam_e_rx_data[53]", "seam_e_rx_data[54]",
  "seam_e_rx_data[55]", "seam_e_rx_data[56]", "seam_e_rx_data[57]",
  "seam_e_rx_data[58]", "seam_e_rx_data[59]", "seam_e_rx_data[60]",
  "seam_e_rx_data[61]", "seam_e_rx_data[13]", "seam_e_rx_data[14]",
  "seam_e_rx_data[15]", "seam_e_rx_data[3]", "seam_e_rx_data[4]", "seam_e_rx_data[5]",
  "seam_e_rx_data[6]", "seam_e_rx_data[7]"]
reason = "seam message bits that no message uses, and the upper phase bits of MARK, which the receiver does not read"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester owns reset"

# REGISTER RING CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_valid", "u_ring.u_config.request", "u_ring.u_config.acknowledge", "u_ring.u_status.request", "u_ring.u_status.acknowledge"]
reason = "level and four-phase handshake signals, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.hold", "u_ring.u_status.hold"]
reason = "handshake data held stable from the request until the acknowledge returns; the destination loads it on the synchronized request"
