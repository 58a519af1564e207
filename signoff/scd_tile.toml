include = "signoff/scd_tile.limits.toml"
design = "designs/scd_tile.json"

[files]
synth = "build/scd_tile/1_synth.v"
odb = "build/scd_tile/8_final.odb"
gds = "build/scd_tile/8_final.gds"

# POWER
# The IR limits hold at peak power, so the peak workload gives the activity.
[power]
workload = "test=peak"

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
