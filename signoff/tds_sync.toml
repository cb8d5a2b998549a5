include = "signoff/tds_sync.limits.toml"
design = "design.json"

# In scan shift both clock pins carry one test clock, under two names so that the clk_fe pin's stated source latency
# stands on a clock of its own (constraints, shift mode): they are one clock with a fixed phase.
related_clocks = [["clk_test", "clk_test_fe"]]

[files]
synth = "build/tds_sync/1_synth.v"
odb = "build/tds_sync/6_final.odb"
gds = "build/tds_sync/6_final.gds"

# The kit's SRAM LEF gives its inputs no gate area, so the antenna check would pass any wire into them. The flow's
# run-time copy adds it, and the layout is routed with that copy.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tds_sync/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"
model = ["tb/sram_model.sv"]

# the kit's density rules too, after fill
[decks]
density = true

# The closed level keeps 8 ps of the 150 ps clock-pin bar for the kit update's wire capacitance (121.13 ps after the
# update against 115.92 ps before it in run r13).
[limits]
clock_slew_ps = 142

[[mode]]
name = "func"
sdc = ["constraints/tds_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tds_sync_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and scan_out is tied low in the RTL until then"

# FIFO pointers and words between clk_fe and clk_core; in scan shift both clock ports carry one test clock
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_sync_wr_gray.d", "u_sample_fifo.rd_gray"]
to = ["u_sample_fifo.u_sync_wr_gray.stage1", "u_sample_fifo.u_sync_rd_gray.stage1"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["sample_word"]
modes = ["func"]
reason = "a FIFO word is read only once the write pointer, through two clk_core stages, shows it written"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
to = ["u_reset_core.stage*", "u_reset_fe.stage*", "u_reset_core_in_fe.stage*", "u_reset_fe_in_core.stage*"]
modes = ["func"]
reason = "each reset port is released through a two-stage reset synchronizer in each domain that it clears"

# sign-off reads a / in a name as a hierarchy dot, so a * stands between instance and pin
[[timing.macro_pin]]
name = ["*.u_macro*addr0", "*.u_macro*addr1", "*.u_macro*wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the end of its own tables, which no kit cell can drive"

# feed points at both ends of each met5 strap, written by scripts/power_sources.tcl from the grid database
[power]
workload = "case=workload"
sources.VDD = [
  ["met5", 0.800, 35.360], ["met5", 2931.700, 35.360],
  ["met5", 0.800, 62.560], ["met5", 2931.700, 62.560],
  ["met5", 0.800, 89.760], ["met5", 2931.700, 89.760],
  ["met5", 0.800, 116.960], ["met5", 2931.700, 116.960],
  ["met5", 0.800, 144.160], ["met5", 2931.700, 144.160],
  ["met5", 0.800, 171.360], ["met5", 2931.700, 171.360],
  ["met5", 0.800, 198.560], ["met5", 2931.700, 198.560],
  ["met5", 0.800, 225.760], ["met5", 2931.700, 225.760],
  ["met5", 0.800, 252.960], ["met5", 2931.700, 252.960],
  ["met5", 0.800, 280.160], ["met5", 2931.700, 280.160],
  ["met5", 0.800, 307.360], ["met5", 2931.700, 307.360],
  ["met5", 0.800, 334.560], ["met5", 2931.700, 334.560],
  ["met5", 0.800, 361.760], ["met5", 2931.700, 361.760],
  ["met5", 0.800, 388.960], ["met5", 2931.700, 388.960],
  ["met5", 0.800, 416.160], ["met5", 2931.700, 416.160],
  ["met5", 0.800, 443.360], ["met5", 2931.700, 443.360],
  ["met5", 0.800, 470.560], ["met5", 2931.700, 470.560],
  ["met5", 0.800, 497.760], ["met5", 2931.700, 497.760],
  ["met5", 0.800, 524.960], ["met5", 2931.700, 524.960],
  ["met5", 0.800, 552.160], ["met5", 2931.700, 552.160],
  ["met5", 0.800, 579.360], ["met5", 2931.700, 579.360],
  ["met5", 0.800, 606.560], ["met5", 2931.700, 606.560],
  ["met5", 0.800, 633.760], ["met5", 2931.700, 633.760],
  ["met5", 0.800, 660.960], ["met5", 2931.700, 660.960],
  ["met5", 0.800, 688.160], ["met5", 2931.700, 688.160],
  ["met5", 0.800, 715.360], ["met5", 2931.700, 715.360],
  ["met5", 0.800, 742.560], ["met5", 2931.700, 742.560],
  ["met5", 0.800, 769.760], ["met5", 2931.700, 769.760],
  ["met5", 0.800, 796.960], ["met5", 2931.700, 796.960],
  ["met5", 0.800, 824.160], ["met5", 2931.700, 824.160],
  ["met5", 0.800, 851.360], ["met5", 2931.700, 851.360],
  ["met5", 0.800, 878.560], ["met5", 2931.700, 878.560],
  ["met5", 0.800, 905.760], ["met5", 2931.700, 905.760],
  ["met5", 0.800, 932.960], ["met5", 2931.700, 932.960],
  ["met5", 0.800, 960.160], ["met5", 2931.700, 960.160],
  ["met5", 0.800, 987.360], ["met5", 2931.700, 987.360],
  ["met5", 0.800, 1014.560], ["met5", 2931.700, 1014.560],
  ["met5", 0.800, 1041.760], ["met5", 2931.700, 1041.760],
  ["met5", 0.800, 1068.960], ["met5", 2931.700, 1068.960],
  ["met5", 0.800, 1096.160], ["met5", 2931.700, 1096.160],
  ["met5", 0.800, 1123.360], ["met5", 2931.700, 1123.360],
  ["met5", 0.800, 1150.560], ["met5", 2931.700, 1150.560],
  ["met5", 0.800, 1177.760], ["met5", 2931.700, 1177.760],
  ["met5", 0.800, 1204.960], ["met5", 2931.700, 1204.960],
  ["met5", 0.800, 1232.160], ["met5", 2931.700, 1232.160],
  ["met5", 0.800, 1259.360], ["met5", 2931.700, 1259.360],
  ["met5", 0.800, 1286.560], ["met5", 2931.700, 1286.560],
  ["met5", 0.800, 1313.760], ["met5", 2931.700, 1313.760],
  ["met5", 0.800, 1340.960], ["met5", 2931.700, 1340.960],
  ["met5", 0.800, 1368.160], ["met5", 2931.700, 1368.160],
  ["met5", 0.800, 1395.360], ["met5", 2931.700, 1395.360],
  ["met5", 0.800, 1422.560], ["met5", 2931.700, 1422.560],
  ["met5", 0.800, 1449.760], ["met5", 2931.700, 1449.760],
  ["met5", 0.800, 1476.960], ["met5", 2931.700, 1476.960],
  ["met5", 0.800, 1504.160], ["met5", 2931.700, 1504.160],
  ["met5", 0.800, 1531.360], ["met5", 2931.700, 1531.360],
  ["met5", 0.800, 1558.560], ["met5", 2931.700, 1558.560],
  ["met5", 0.800, 1585.760], ["met5", 2931.700, 1585.760],
  ["met5", 0.800, 1612.960], ["met5", 2931.700, 1612.960],
  ["met5", 0.800, 1640.160], ["met5", 2931.700, 1640.160],
  ["met5", 0.800, 1667.360], ["met5", 2931.700, 1667.360],
  ["met5", 0.800, 1694.560], ["met5", 2931.700, 1694.560],
  ["met5", 0.800, 1721.760], ["met5", 2931.700, 1721.760],
  ["met5", 0.800, 1748.960], ["met5", 2931.700, 1748.960],
  ["met5", 0.800, 1776.160], ["met5", 2931.700, 1776.160],
  ["met5", 0.800, 1803.360], ["met5", 2931.700, 1803.360],
  ["met5", 0.800, 1830.560], ["met5", 2931.700, 1830.560],
  ["met5", 0.800, 1857.760], ["met5", 2931.700, 1857.760],
  ["met5", 0.800, 1884.960], ["met5", 2931.700, 1884.960],
  ["met5", 0.800, 1912.160], ["met5", 2931.700, 1912.160],
  ["met5", 0.800, 1939.360], ["met5", 2931.700, 1939.360],
  ["met5", 0.800, 1966.560], ["met5", 2931.700, 1966.560],
  ["met5", 0.800, 1993.760], ["met5", 2931.700, 1993.760],
  ["met5", 0.800, 2020.960], ["met5", 2931.700, 2020.960],
  ["met5", 0.800, 2048.160], ["met5", 2931.700, 2048.160],
  ["met5", 0.800, 2075.360], ["met5", 2931.700, 2075.360],
]
sources.VSS = [
  ["met5", 0.800, 21.760], ["met5", 2931.700, 21.760],
  ["met5", 0.800, 48.960], ["met5", 2931.700, 48.960],
  ["met5", 0.800, 76.160], ["met5", 2931.700, 76.160],
  ["met5", 0.800, 103.360], ["met5", 2931.700, 103.360],
  ["met5", 0.800, 130.560], ["met5", 2931.700, 130.560],
  ["met5", 0.800, 157.760], ["met5", 2931.700, 157.760],
  ["met5", 0.800, 184.960], ["met5", 2931.700, 184.960],
  ["met5", 0.800, 212.160], ["met5", 2931.700, 212.160],
  ["met5", 0.800, 239.360], ["met5", 2931.700, 239.360],
  ["met5", 0.800, 266.560], ["met5", 2931.700, 266.560],
  ["met5", 0.800, 293.760], ["met5", 2931.700, 293.760],
  ["met5", 0.800, 320.960], ["met5", 2931.700, 320.960],
  ["met5", 0.800, 348.160], ["met5", 2931.700, 348.160],
  ["met5", 0.800, 375.360], ["met5", 2931.700, 375.360],
  ["met5", 0.800, 402.560], ["met5", 2931.700, 402.560],
  ["met5", 0.800, 429.760], ["met5", 2931.700, 429.760],
  ["met5", 0.800, 456.960], ["met5", 2931.700, 456.960],
  ["met5", 0.800, 484.160], ["met5", 2931.700, 484.160],
  ["met5", 0.800, 511.360], ["met5", 2931.700, 511.360],
  ["met5", 0.800, 538.560], ["met5", 2931.700, 538.560],
  ["met5", 0.800, 565.760], ["met5", 2931.700, 565.760],
  ["met5", 0.800, 592.960], ["met5", 2931.700, 592.960],
  ["met5", 0.800, 620.160], ["met5", 2931.700, 620.160],
  ["met5", 0.800, 647.360], ["met5", 2931.700, 647.360],
  ["met5", 0.800, 674.560], ["met5", 2931.700, 674.560],
  ["met5", 0.800, 701.760], ["met5", 2931.700, 701.760],
  ["met5", 0.800, 728.960], ["met5", 2931.700, 728.960],
  ["met5", 0.800, 756.160], ["met5", 2931.700, 756.160],
  ["met5", 0.800, 783.360], ["met5", 2931.700, 783.360],
  ["met5", 0.800, 810.560], ["met5", 2931.700, 810.560],
  ["met5", 0.800, 837.760], ["met5", 2931.700, 837.760],
  ["met5", 0.800, 864.960], ["met5", 2931.700, 864.960],
  ["met5", 0.800, 892.160], ["met5", 2931.700, 892.160],
  ["met5", 0.800, 919.360], ["met5", 2931.700, 919.360],
  ["met5", 0.800, 946.560], ["met5", 2931.700, 946.560],
  ["met5", 0.800, 973.760], ["met5", 2931.700, 973.760],
  ["met5", 0.800, 1000.960], ["met5", 2931.700, 1000.960],
  ["met5", 0.800, 1028.160], ["met5", 2931.700, 1028.160],
  ["met5", 0.800, 1055.360], ["met5", 2931.700, 1055.360],
  ["met5", 0.800, 1082.560], ["met5", 2931.700, 1082.560],
  ["met5", 0.800, 1109.760], ["met5", 2931.700, 1109.760],
  ["met5", 0.800, 1136.960], ["met5", 2931.700, 1136.960],
  ["met5", 0.800, 1164.160], ["met5", 2931.700, 1164.160],
  ["met5", 0.800, 1191.360], ["met5", 2931.700, 1191.360],
  ["met5", 0.800, 1218.560], ["met5", 2931.700, 1218.560],
  ["met5", 0.800, 1245.760], ["met5", 2931.700, 1245.760],
  ["met5", 0.800, 1272.960], ["met5", 2931.700, 1272.960],
  ["met5", 0.800, 1300.160], ["met5", 2931.700, 1300.160],
  ["met5", 0.800, 1327.360], ["met5", 2931.700, 1327.360],
  ["met5", 0.800, 1354.560], ["met5", 2931.700, 1354.560],
  ["met5", 0.800, 1381.760], ["met5", 2931.700, 1381.760],
  ["met5", 0.800, 1408.960], ["met5", 2931.700, 1408.960],
  ["met5", 0.800, 1436.160], ["met5", 2931.700, 1436.160],
  ["met5", 0.800, 1463.360], ["met5", 2931.700, 1463.360],
  ["met5", 0.800, 1490.560], ["met5", 2931.700, 1490.560],
  ["met5", 0.800, 1517.760], ["met5", 2931.700, 1517.760],
  ["met5", 0.800, 1544.960], ["met5", 2931.700, 1544.960],
  ["met5", 0.800, 1572.160], ["met5", 2931.700, 1572.160],
  ["met5", 0.800, 1599.360], ["met5", 2931.700, 1599.360],
  ["met5", 0.800, 1626.560], ["met5", 2931.700, 1626.560],
  ["met5", 0.800, 1653.760], ["met5", 2931.700, 1653.760],
  ["met5", 0.800, 1680.960], ["met5", 2931.700, 1680.960],
  ["met5", 0.800, 1708.160], ["met5", 2931.700, 1708.160],
  ["met5", 0.800, 1735.360], ["met5", 2931.700, 1735.360],
  ["met5", 0.800, 1762.560], ["met5", 2931.700, 1762.560],
  ["met5", 0.800, 1789.760], ["met5", 2931.700, 1789.760],
  ["met5", 0.800, 1816.960], ["met5", 2931.700, 1816.960],
  ["met5", 0.800, 1844.160], ["met5", 2931.700, 1844.160],
  ["met5", 0.800, 1871.360], ["met5", 2931.700, 1871.360],
  ["met5", 0.800, 1898.560], ["met5", 2931.700, 1898.560],
  ["met5", 0.800, 1925.760], ["met5", 2931.700, 1925.760],
  ["met5", 0.800, 1952.960], ["met5", 2931.700, 1952.960],
  ["met5", 0.800, 1980.160], ["met5", 2931.700, 1980.160],
  ["met5", 0.800, 2007.360], ["met5", 2931.700, 2007.360],
  ["met5", 0.800, 2034.560], ["met5", 2931.700, 2034.560],
  ["met5", 0.800, 2061.760], ["met5", 2931.700, 2061.760],
]
