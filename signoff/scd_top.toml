include = "signoff/scd_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/scd_top/1_synth.v"
odb = "build/scd_top/8_final.odb"
gds = "build/scd_top/8_final.gds"

# POWER
# The IR limits hold at peak power, so the peak workload gives the activity.
[power]
workload = "test=peak"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/scd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_top_shift.sdc"]

# HARDENED TILE
[[macro]]
name = "scd_tile"
lef = "build/scd_tile/views/scd_tile.lef"
gds = "build/scd_tile/8_final.gds"
lib = { slow = "build/scd_tile/views/scd_tile_SS.lib", typical = "build/scd_tile/views/scd_tile_TT.lib", fast = "build/scd_tile/views/scd_tile_FF.lib" }

# MEMORIES INSIDE THE TILE
# The Liberty copies drop the kit's placeholder power (1.345 pJ an edge and
# 129 uW of leakage), so that [power.macro_mw] gives the specification's figures.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/scd_tile/ram_views/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "build/scd_tile/ram_views/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/scd_tile/ram_views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# BUMP FEED POINTS
# Points on the M9 straps under each 20 um bump pad, written by the grid stage.
[power.sources]
VDD = [["M9", 16.000, 17.000], ["M9", 16.000, 25.000], ["M9", 16.000, 33.000], ["M9", 26.000, 17.000], ["M9", 26.000, 25.000], ["M9", 26.000, 33.000], ["M9", 16.000, 117.000], ["M9", 16.000, 125.000], ["M9", 16.000, 133.000], ["M9", 26.000, 117.000], ["M9", 26.000, 125.000], ["M9", 26.000, 133.000], ["M9", 16.000, 217.000], ["M9", 16.000, 225.000], ["M9", 16.000, 233.000], ["M9", 26.000, 217.000], ["M9", 26.000, 225.000], ["M9", 26.000, 233.000], ["M9", 16.000, 317.000], ["M9", 16.000, 325.000], ["M9", 16.000, 333.000], ["M9", 26.000, 317.000], ["M9", 26.000, 325.000], ["M9", 26.000, 333.000], ["M9", 66.000, 67.000], ["M9", 66.000, 75.000], ["M9", 66.000, 83.000], ["M9", 76.000, 67.000], ["M9", 76.000, 75.000], ["M9", 76.000, 83.000], ["M9", 66.000, 167.000], ["M9", 66.000, 175.000], ["M9", 66.000, 183.000], ["M9", 76.000, 167.000], ["M9", 76.000, 175.000], ["M9", 76.000, 183.000], ["M9", 66.000, 267.000], ["M9", 66.000, 275.000], ["M9", 66.000, 283.000], ["M9", 76.000, 267.000], ["M9", 76.000, 275.000], ["M9", 76.000, 283.000], ["M9", 116.000, 17.000], ["M9", 116.000, 25.000], ["M9", 116.000, 33.000], ["M9", 126.000, 17.000], ["M9", 126.000, 25.000], ["M9", 126.000, 33.000], ["M9", 116.000, 117.000], ["M9", 116.000, 125.000], ["M9", 116.000, 133.000], ["M9", 126.000, 117.000], ["M9", 126.000, 125.000], ["M9", 126.000, 133.000], ["M9", 116.000, 217.000], ["M9", 116.000, 225.000], ["M9", 116.000, 233.000], ["M9", 126.000, 217.000], ["M9", 126.000, 225.000], ["M9", 126.000, 233.000], ["M9", 116.000, 317.000], ["M9", 116.000, 325.000], ["M9", 116.000, 333.000], ["M9", 126.000, 317.000], ["M9", 126.000, 325.000], ["M9", 126.000, 333.000], ["M9", 166.000, 67.000], ["M9", 166.000, 75.000], ["M9", 166.000, 83.000], ["M9", 176.000, 67.000], ["M9", 176.000, 75.000], ["M9", 176.000, 83.000], ["M9", 166.000, 167.000], ["M9", 166.000, 175.000], ["M9", 166.000, 183.000], ["M9", 176.000, 167.000], ["M9", 176.000, 175.000], ["M9", 176.000, 183.000], ["M9", 166.000, 267.000], ["M9", 166.000, 275.000], ["M9", 166.000, 283.000], ["M9", 176.000, 267.000], ["M9", 176.000, 275.000], ["M9", 176.000, 283.000], ["M9", 216.000, 17.000], ["M9", 216.000, 25.000], ["M9", 216.000, 33.000], ["M9", 226.000, 17.000], ["M9", 226.000, 25.000], ["M9", 226.000, 33.000], ["M9", 216.000, 117.000], ["M9", 216.000, 125.000], ["M9", 216.000, 133.000], ["M9", 226.000, 117.000], ["M9", 226.000, 125.000], ["M9", 226.000, 133.000], ["M9", 216.000, 217.000], ["M9", 216.000, 225.000], ["M9", 216.000, 233.000], ["M9", 226.000, 217.000], ["M9", 226.000, 225.000], ["M9", 226.000, 233.000], ["M9", 216.000, 317.000], ["M9", 216.000, 325.000], ["M9", 216.000, 333.000], ["M9", 226.000, 317.000], ["M9", 226.000, 325.000], ["M9", 226.000, 333.000], ["M9", 266.000, 67.000], ["M9", 266.000, 75.000], ["M9", 266.000, 83.000], ["M9", 276.000, 67.000], ["M9", 276.000, 75.000], ["M9", 276.000, 83.000], ["M9", 266.000, 167.000], ["M9", 266.000, 175.000], ["M9", 266.000, 183.000], ["M9", 276.000, 167.000], ["M9", 276.000, 175.000], ["M9", 276.000, 183.000], ["M9", 266.000, 267.000], ["M9", 266.000, 275.000], ["M9", 266.000, 283.000], ["M9", 276.000, 267.000], ["M9", 276.000, 275.000], ["M9", 276.000, 283.000], ["M9", 316.000, 17.000], ["M9", 316.000, 25.000], ["M9", 316.000, 33.000], ["M9", 326.000, 17.000], ["M9", 326.000, 25.000], ["M9", 326.000, 33.000], ["M9", 316.000, 117.000], ["M9", 316.000, 125.000], ["M9", 316.000, 133.000], ["M9", 326.000, 117.000], ["M9", 326.000, 125.000], ["M9", 326.000, 133.000], ["M9", 316.000, 217.000], ["M9", 316.000, 225.000], ["M9", 316.000, 233.000], ["M9", 326.000, 217.000], ["M9", 326.000, 225.000], ["M9", 326.000, 233.000], ["M9", 316.000, 317.000], ["M9", 316.000, 325.000], ["M9", 316.000, 333.000], ["M9", 326.000, 317.000], ["M9", 326.000, 325.000], ["M9", 326.000, 333.000], ["M9", 366.000, 67.000], ["M9", 366.000, 75.000], ["M9", 366.000, 83.000], ["M9", 376.000, 67.000], ["M9", 376.000, 75.000], ["M9", 376.000, 83.000], ["M9", 366.000, 167.000], ["M9", 366.000, 175.000], ["M9", 366.000, 183.000], ["M9", 376.000, 167.000], ["M9", 376.000, 175.000], ["M9", 376.000, 183.000], ["M9", 366.000, 267.000], ["M9", 366.000, 275.000], ["M9", 366.000, 283.000], ["M9", 376.000, 267.000], ["M9", 376.000, 275.000], ["M9", 376.000, 283.000], ["M9", 416.000, 17.000], ["M9", 416.000, 25.000], ["M9", 416.000, 33.000], ["M9", 426.000, 17.000], ["M9", 426.000, 25.000], ["M9", 426.000, 33.000], ["M9", 416.000, 117.000], ["M9", 416.000, 125.000], ["M9", 416.000, 133.000], ["M9", 426.000, 117.000], ["M9", 426.000, 125.000], ["M9", 426.000, 133.000], ["M9", 416.000, 217.000], ["M9", 416.000, 225.000], ["M9", 416.000, 233.000], ["M9", 426.000, 217.000], ["M9", 426.000, 225.000], ["M9", 426.000, 233.000], ["M9", 416.000, 317.000], ["M9", 416.000, 325.000], ["M9", 416.000, 333.000], ["M9", 426.000, 317.000], ["M9", 426.000, 325.000], ["M9", 426.000, 333.000], ["M9", 466.000, 67.000], ["M9", 466.000, 75.000], ["M9", 466.000, 83.000], ["M9", 476.000, 67.000], ["M9", 476.000, 75.000], ["M9", 476.000, 83.000], ["M9", 466.000, 167.000], ["M9", 466.000, 175.000], ["M9", 466.000, 183.000], ["M9", 476.000, 167.000], ["M9", 476.000, 175.000], ["M9", 476.000, 183.000], ["M9", 466.000, 267.000], ["M9", 466.000, 275.000], ["M9", 466.000, 283.000], ["M9", 476.000, 267.000], ["M9", 476.000, 275.000], ["M9", 476.000, 283.000], ["M9", 516.000, 17.000], ["M9", 516.000, 25.000], ["M9", 516.000, 33.000], ["M9", 526.000, 17.000], ["M9", 526.000, 25.000], ["M9", 526.000, 33.000], ["M9", 516.000, 117.000], ["M9", 516.000, 125.000], ["M9", 516.000, 133.000], ["M9", 526.000, 117.000], ["M9", 526.000, 125.000], ["M9", 526.000, 133.000], ["M9", 516.000, 217.000], ["M9", 516.000, 225.000], ["M9", 516.000, 233.000], ["M9", 526.000, 217.000], ["M9", 526.000, 225.000], ["M9", 526.000, 233.000], ["M9", 516.000, 317.000], ["M9", 516.000, 325.000], ["M9", 516.000, 333.000], ["M9", 526.000, 317.000], ["M9", 526.000, 325.000], ["M9", 526.000, 333.000], ["M9", 566.000, 67.000], ["M9", 566.000, 75.000], ["M9", 566.000, 83.000], ["M9", 576.000, 67.000], ["M9", 576.000, 75.000], ["M9", 576.000, 83.000], ["M9", 566.000, 167.000], ["M9", 566.000, 175.000], ["M9", 566.000, 183.000], ["M9", 576.000, 167.000], ["M9", 576.000, 175.000], ["M9", 576.000, 183.000], ["M9", 566.000, 267.000], ["M9", 566.000, 275.000], ["M9", 566.000, 283.000], ["M9", 576.000, 267.000], ["M9", 576.000, 275.000], ["M9", 576.000, 283.000], ["M9", 616.000, 17.000], ["M9", 616.000, 25.000], ["M9", 616.000, 33.000], ["M9", 626.000, 17.000], ["M9", 626.000, 25.000], ["M9", 626.000, 33.000], ["M9", 616.000, 117.000], ["M9", 616.000, 125.000], ["M9", 616.000, 133.000], ["M9", 626.000, 117.000], ["M9", 626.000, 125.000], ["M9", 626.000, 133.000], ["M9", 616.000, 217.000], ["M9", 616.000, 225.000], ["M9", 616.000, 233.000], ["M9", 626.000, 217.000], ["M9", 626.000, 225.000], ["M9", 626.000, 233.000], ["M9", 616.000, 317.000], ["M9", 616.000, 325.000], ["M9", 616.000, 333.000], ["M9", 626.000, 317.000], ["M9", 626.000, 325.000], ["M9", 626.000, 333.000]]
VSS = [["M9", 21.000, 67.000], ["M9", 21.000, 75.000], ["M9", 21.000, 83.000], ["M9", 31.000, 67.000], ["M9", 31.000, 75.000], ["M9", 31.000, 83.000], ["M9", 21.000, 167.000], ["M9", 21.000, 175.000], ["M9", 21.000, 183.000], ["M9", 31.000, 167.000], ["M9", 31.000, 175.000], ["M9", 31.000, 183.000], ["M9", 21.000, 267.000], ["M9", 21.000, 275.000], ["M9", 21.000, 283.000], ["M9", 31.000, 267.000], ["M9", 31.000, 275.000], ["M9", 31.000, 283.000], ["M9", 71.000, 17.000], ["M9", 71.000, 25.000], ["M9", 71.000, 33.000], ["M9", 81.000, 17.000], ["M9", 81.000, 25.000], ["M9", 81.000, 33.000], ["M9", 71.000, 117.000], ["M9", 71.000, 125.000], ["M9", 71.000, 133.000], ["M9", 81.000, 117.000], ["M9", 81.000, 125.000], ["M9", 81.000, 133.000], ["M9", 71.000, 217.000], ["M9", 71.000, 225.000], ["M9", 71.000, 233.000], ["M9", 81.000, 217.000], ["M9", 81.000, 225.000], ["M9", 81.000, 233.000], ["M9", 71.000, 317.000], ["M9", 71.000, 325.000], ["M9", 71.000, 333.000], ["M9", 81.000, 317.000], ["M9", 81.000, 325.000], ["M9", 81.000, 333.000], ["M9", 121.000, 67.000], ["M9", 121.000, 75.000], ["M9", 121.000, 83.000], ["M9", 131.000, 67.000], ["M9", 131.000, 75.000], ["M9", 131.000, 83.000], ["M9", 121.000, 167.000], ["M9", 121.000, 175.000], ["M9", 121.000, 183.000], ["M9", 131.000, 167.000], ["M9", 131.000, 175.000], ["M9", 131.000, 183.000], ["M9", 121.000, 267.000], ["M9", 121.000, 275.000], ["M9", 121.000, 283.000], ["M9", 131.000, 267.000], ["M9", 131.000, 275.000], ["M9", 131.000, 283.000], ["M9", 171.000, 17.000], ["M9", 171.000, 25.000], ["M9", 171.000, 33.000], ["M9", 181.000, 17.000], ["M9", 181.000, 25.000], ["M9", 181.000, 33.000], ["M9", 171.000, 117.000], ["M9", 171.000, 125.000], ["M9", 171.000, 133.000], ["M9", 181.000, 117.000], ["M9", 181.000, 125.000], ["M9", 181.000, 133.000], ["M9", 171.000, 217.000], ["M9", 171.000, 225.000], ["M9", 171.000, 233.000], ["M9", 181.000, 217.000], ["M9", 181.000, 225.000], ["M9", 181.000, 233.000], ["M9", 171.000, 317.000], ["M9", 171.000, 325.000], ["M9", 171.000, 333.000], ["M9", 181.000, 317.000], ["M9", 181.000, 325.000], ["M9", 181.000, 333.000], ["M9", 221.000, 67.000], ["M9", 221.000, 75.000], ["M9", 221.000, 83.000], ["M9", 231.000, 67.000], ["M9", 231.000, 75.000], ["M9", 231.000, 83.000], ["M9", 221.000, 167.000], ["M9", 221.000, 175.000], ["M9", 221.000, 183.000], ["M9", 231.000, 167.000], ["M9", 231.000, 175.000], ["M9", 231.000, 183.000], ["M9", 221.000, 267.000], ["M9", 221.000, 275.000], ["M9", 221.000, 283.000], ["M9", 231.000, 267.000], ["M9", 231.000, 275.000], ["M9", 231.000, 283.000], ["M9", 271.000, 17.000], ["M9", 271.000, 25.000], ["M9", 271.000, 33.000], ["M9", 281.000, 17.000], ["M9", 281.000, 25.000], ["M9", 281.000, 33.000], ["M9", 271.000, 117.000], ["M9", 271.000, 125.000], ["M9", 271.000, 133.000], ["M9", 281.000, 117.000], ["M9", 281.000, 125.000], ["M9", 281.000, 133.000], ["M9", 271.000, 217.000], ["M9", 271.000, 225.000], ["M9", 271.000, 233.000], ["M9", 281.000, 217.000], ["M9", 281.000, 225.000], ["M9", 281.000, 233.000], ["M9", 271.000, 317.000], ["M9", 271.000, 325.000], ["M9", 271.000, 333.000], ["M9", 281.000, 317.000], ["M9", 281.000, 325.000], ["M9", 281.000, 333.000], ["M9", 321.000, 67.000], ["M9", 321.000, 75.000], ["M9", 321.000, 83.000], ["M9", 331.000, 67.000], ["M9", 331.000, 75.000], ["M9", 331.000, 83.000], ["M9", 321.000, 167.000], ["M9", 321.000, 175.000], ["M9", 321.000, 183.000], ["M9", 331.000, 167.000], ["M9", 331.000, 175.000], ["M9", 331.000, 183.000], ["M9", 321.000, 267.000], ["M9", 321.000, 275.000], ["M9", 321.000, 283.000], ["M9", 331.000, 267.000], ["M9", 331.000, 275.000], ["M9", 331.000, 283.000], ["M9", 371.000, 17.000], ["M9", 371.000, 25.000], ["M9", 371.000, 33.000], ["M9", 381.000, 17.000], ["M9", 381.000, 25.000], ["M9", 381.000, 33.000], ["M9", 371.000, 117.000], ["M9", 371.000, 125.000], ["M9", 371.000, 133.000], ["M9", 381.000, 117.000], ["M9", 381.000, 125.000], ["M9", 381.000, 133.000], ["M9", 371.000, 217.000], ["M9", 371.000, 225.000], ["M9", 371.000, 233.000], ["M9", 381.000, 217.000], ["M9", 381.000, 225.000], ["M9", 381.000, 233.000], ["M9", 371.000, 317.000], ["M9", 371.000, 325.000], ["M9", 371.000, 333.000], ["M9", 381.000, 317.000], ["M9", 381.000, 325.000], ["M9", 381.000, 333.000], ["M9", 421.000, 67.000], ["M9", 421.000, 75.000], ["M9", 421.000, 83.000], ["M9", 431.000, 67.000], ["M9", 431.000, 75.000], ["M9", 431.000, 83.000], ["M9", 421.000, 167.000], ["M9", 421.000, 175.000], ["M9", 421.000, 183.000], ["M9", 431.000, 167.000], ["M9", 431.000, 175.000], ["M9", 431.000, 183.000], ["M9", 421.000, 267.000], ["M9", 421.000, 275.000], ["M9", 421.000, 283.000], ["M9", 431.000, 267.000], ["M9", 431.000, 275.000], ["M9", 431.000, 283.000], ["M9", 471.000, 17.000], ["M9", 471.000, 25.000], ["M9", 471.000, 33.000], ["M9", 481.000, 17.000], ["M9", 481.000, 25.000], ["M9", 481.000, 33.000], ["M9", 471.000, 117.000], ["M9", 471.000, 125.000], ["M9", 471.000, 133.000], ["M9", 481.000, 117.000], ["M9", 481.000, 125.000], ["M9", 481.000, 133.000], ["M9", 471.000, 217.000], ["M9", 471.000, 225.000], ["M9", 471.000, 233.000], ["M9", 481.000, 217.000], ["M9", 481.000, 225.000], ["M9", 481.000, 233.000], ["M9", 471.000, 317.000], ["M9", 471.000, 325.000], ["M9", 471.000, 333.000], ["M9", 481.000, 317.000], ["M9", 481.000, 325.000], ["M9", 481.000, 333.000], ["M9", 521.000, 67.000], ["M9", 521.000, 75.000], ["M9", 521.000, 83.000], ["M9", 531.000, 67.000], ["M9", 531.000, 75.000], ["M9", 531.000, 83.000], ["M9", 521.000, 167.000], ["M9", 521.000, 175.000], ["M9", 521.000, 183.000], ["M9", 531.000, 167.000], ["M9", 531.000, 175.000], ["M9", 531.000, 183.000], ["M9", 521.000, 267.000], ["M9", 521.000, 275.000], ["M9", 521.000, 283.000], ["M9", 531.000, 267.000], ["M9", 531.000, 275.000], ["M9", 531.000, 283.000], ["M9", 571.000, 17.000], ["M9", 571.000, 25.000], ["M9", 571.000, 33.000], ["M9", 581.000, 17.000], ["M9", 581.000, 25.000], ["M9", 581.000, 33.000], ["M9", 571.000, 117.000], ["M9", 571.000, 125.000], ["M9", 571.000, 133.000], ["M9", 581.000, 117.000], ["M9", 581.000, 125.000], ["M9", 581.000, 133.000], ["M9", 571.000, 217.000], ["M9", 571.000, 225.000], ["M9", 571.000, 233.000], ["M9", 581.000, 217.000], ["M9", 581.000, 225.000], ["M9", 581.000, 233.000], ["M9", 571.000, 317.000], ["M9", 571.000, 325.000], ["M9", 571.000, 333.000], ["M9", 581.000, 317.000], ["M9", 581.000, 325.000], ["M9", 581.000, 333.000], ["M9", 621.000, 67.000], ["M9", 621.000, 75.000], ["M9", 621.000, 83.000], ["M9", 631.000, 67.000], ["M9", 631.000, 75.000], ["M9", 631.000, 83.000], ["M9", 621.000, 167.000], ["M9", 621.000, 175.000], ["M9", 621.000, 183.000], ["M9", 631.000, 167.000], ["M9", 631.000, 175.000], ["M9", 631.000, 183.000], ["M9", 621.000, 267.000], ["M9", 621.000, 275.000], ["M9", 621.000, 283.000], ["M9", 631.000, 267.000], ["M9", 631.000, 275.000], ["M9", 631.000, 283.000]]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Every port shifts at 10 ns in shift; half the period leaves the tester's side
# the other half, as for the syndrome input. In func the scan inputs are idle
# (scan_en is 0) and held by the tester for all but a tenth of the period,
# because the tile's view times them as in shift (constraints/scd_top_func.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into four chains through the tiles after synthesis"

# UNUSED SYNDROME BITS
[[allow]]
what = "unread_input"
names = ["syn_tdata[104]", "syn_tdata[105]", "syn_tdata[106]", "syn_tdata[107]",
  "syn_tdata[108]", "syn_tdata[109]", "syn_tdata[110]", "syn_tdata[111]",
  "syn_tdata[112]", "syn_tdata[113]", "syn_tdata[114]", "syn_tdata[115]",
  "syn_tdata[116]", "syn_tdata[117]", "syn_tdata[118]", "syn_tdata[119]",
  "syn_tdata[120]", "syn_tdata[121]", "syn_tdata[122]", "syn_tdata[123]",
  "syn_tdata[124]", "syn_tdata[125]", "syn_tdata[126]", "syn_tdata[127]"]
reason = "bits 127 to 104 of a syndrome beat are ignored by definition"

# RESETS
# The first entry that matches takes a crossing, so the tiles' pins come first.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*"]
modes = ["func"]
reason = "each tile releases its resets through its own two-stage synchronizers, judged in the tile's sign-off, and the top's link gates hold the tiles' handshake inputs low while rst_n is low, when every tile is in reset too"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_cmg.gen_link*.u_slice.u_cg_*.u_icg", "u_disp.gen_tile*.u_slice.u_cg_*.u_icg",
      "u_cmg.gen_link*.u_slice.main_valid", "u_cmg.gen_link*.u_slice.ready_q", "u_cmg.gen_link*.u_slice.skid_valid",
      "u_disp.gen_tile*.u_slice.main_valid", "u_disp.gen_tile*.u_slice.ready_q", "u_disp.gen_tile*.u_slice.skid_valid"]
modes = ["func"]
reason = "rst_n's assertion reaches the link slices' handshake registers and data clock-gate enables (enable = load | ~rst_n) through the link gates and the synchronizers' asynchronous clear, in the cycle in which those registers are reset anyway; the gates then stay open and every register of the slice settles to its reset value while reset is held, and the release is the synchronizers' clocked edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_sin.configured*"]
modes = ["func"]
reason = "each tile's disp_ready falls through the tile's reset synchronizer's asynchronous clear when rst_n is asserted, and reaches the ingress's configured flags, which the ingress's own synchronizer holds in reset from the same assertion; the flags are cleared while reset is held, and after the release disp_ready rises only from the tile's clocked registers"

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

# STATUS HANDSHAKE OF THE RING
[[crossing]]
scheme = "synchroniser"
from = ["u_tctl.u_status.request", "u_tctl.u_status.acknowledge"]
reason = "four-phase handshake signals, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tctl.u_status.hold"]
reason = "handshake data held stable from the request until the acknowledge returns; the destination loads it on the synchronized request"
