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
  ["met5", 0.800, 35.360], ["met5", 2927.560, 35.360],
  ["met5", 0.800, 62.560], ["met5", 2927.560, 62.560],
  ["met5", 0.800, 89.760], ["met5", 2927.560, 89.760],
  ["met5", 0.800, 116.960], ["met5", 2927.560, 116.960],
  ["met5", 0.800, 144.160], ["met5", 2927.560, 144.160],
  ["met5", 0.800, 171.360], ["met5", 2927.560, 171.360],
  ["met5", 0.800, 198.560], ["met5", 2927.560, 198.560],
  ["met5", 0.800, 225.760], ["met5", 2927.560, 225.760],
  ["met5", 0.800, 252.960], ["met5", 2927.560, 252.960],
  ["met5", 0.800, 280.160], ["met5", 2927.560, 280.160],
  ["met5", 0.800, 307.360], ["met5", 2927.560, 307.360],
  ["met5", 0.800, 334.560], ["met5", 2927.560, 334.560],
  ["met5", 0.800, 361.760], ["met5", 2927.560, 361.760],
  ["met5", 0.800, 388.960], ["met5", 2927.560, 388.960],
  ["met5", 0.800, 416.160], ["met5", 2927.560, 416.160],
  ["met5", 0.800, 443.360], ["met5", 2927.560, 443.360],
  ["met5", 0.800, 470.560], ["met5", 2927.560, 470.560],
  ["met5", 0.800, 497.760], ["met5", 2927.560, 497.760],
  ["met5", 0.800, 524.960], ["met5", 2927.560, 524.960],
  ["met5", 0.800, 552.160], ["met5", 2927.560, 552.160],
  ["met5", 0.800, 579.360], ["met5", 2927.560, 579.360],
  ["met5", 0.800, 606.560], ["met5", 2927.560, 606.560],
  ["met5", 0.800, 633.760], ["met5", 2927.560, 633.760],
  ["met5", 0.800, 660.960], ["met5", 2927.560, 660.960],
  ["met5", 0.800, 688.160], ["met5", 2927.560, 688.160],
  ["met5", 0.800, 715.360], ["met5", 2927.560, 715.360],
  ["met5", 0.800, 742.560], ["met5", 2927.560, 742.560],
  ["met5", 0.800, 769.760], ["met5", 2927.560, 769.760],
  ["met5", 0.800, 796.960], ["met5", 2927.560, 796.960],
  ["met5", 0.800, 824.160], ["met5", 2927.560, 824.160],
  ["met5", 0.800, 851.360], ["met5", 2927.560, 851.360],
  ["met5", 0.800, 878.560], ["met5", 2927.560, 878.560],
  ["met5", 0.800, 905.760], ["met5", 2927.560, 905.760],
  ["met5", 0.800, 932.960], ["met5", 2927.560, 932.960],
  ["met5", 0.800, 960.160], ["met5", 2927.560, 960.160],
  ["met5", 0.800, 987.360], ["met5", 2927.560, 987.360],
  ["met5", 0.800, 1014.560], ["met5", 2927.560, 1014.560],
  ["met5", 0.800, 1041.760], ["met5", 2927.560, 1041.760],
  ["met5", 0.800, 1068.960], ["met5", 2927.560, 1068.960],
  ["met5", 0.800, 1096.160], ["met5", 2927.560, 1096.160],
  ["met5", 0.800, 1123.360], ["met5", 2927.560, 1123.360],
  ["met5", 0.800, 1150.560], ["met5", 2927.560, 1150.560],
  ["met5", 0.800, 1177.760], ["met5", 2927.560, 1177.760],
  ["met5", 0.800, 1204.960], ["met5", 2927.560, 1204.960],
  ["met5", 0.800, 1232.160], ["met5", 2927.560, 1232.160],
  ["met5", 0.800, 1259.360], ["met5", 2927.560, 1259.360],
  ["met5", 0.800, 1286.560], ["met5", 2927.560, 1286.560],
  ["met5", 0.800, 1313.760], ["met5", 2927.560, 1313.760],
  ["met5", 0.800, 1340.960], ["met5", 2927.560, 1340.960],
  ["met5", 0.800, 1368.160], ["met5", 2927.560, 1368.160],
  ["met5", 0.800, 1395.360], ["met5", 2927.560, 1395.360],
  ["met5", 0.800, 1422.560], ["met5", 2927.560, 1422.560],
  ["met5", 0.800, 1449.760], ["met5", 2927.560, 1449.760],
  ["met5", 0.800, 1476.960], ["met5", 2927.560, 1476.960],
  ["met5", 0.800, 1504.160], ["met5", 2927.560, 1504.160],
  ["met5", 0.800, 1531.360], ["met5", 2927.560, 1531.360],
  ["met5", 0.800, 1558.560], ["met5", 2927.560, 1558.560],
  ["met5", 0.800, 1585.760], ["met5", 2927.560, 1585.760],
  ["met5", 0.800, 1612.960], ["met5", 2927.560, 1612.960],
  ["met5", 0.800, 1640.160], ["met5", 2927.560, 1640.160],
  ["met5", 0.800, 1667.360], ["met5", 2927.560, 1667.360],
  ["met5", 0.800, 1694.560], ["met5", 2927.560, 1694.560],
  ["met5", 0.800, 1721.760], ["met5", 2927.560, 1721.760],
  ["met5", 0.800, 1748.960], ["met5", 2927.560, 1748.960],
  ["met5", 0.800, 1776.160], ["met5", 2927.560, 1776.160],
  ["met5", 0.800, 1803.360], ["met5", 2927.560, 1803.360],
  ["met5", 0.800, 1830.560], ["met5", 2927.560, 1830.560],
  ["met5", 0.800, 1857.760], ["met5", 2927.560, 1857.760],
  ["met5", 0.800, 1884.960], ["met5", 2927.560, 1884.960],
  ["met5", 0.800, 1912.160], ["met5", 2927.560, 1912.160],
  ["met5", 0.800, 1939.360], ["met5", 2927.560, 1939.360],
  ["met5", 0.800, 1966.560], ["met5", 2927.560, 1966.560],
  ["met5", 0.800, 1993.760], ["met5", 2927.560, 1993.760],
  ["met5", 0.800, 2020.960], ["met5", 2927.560, 2020.960],
  ["met5", 0.800, 2048.160], ["met5", 2927.560, 2048.160],
  ["met5", 0.800, 2075.360], ["met5", 2927.560, 2075.360],
]
sources.VSS = [
  ["met5", 0.800, 21.760], ["met5", 2927.560, 21.760],
  ["met5", 0.800, 48.960], ["met5", 2927.560, 48.960],
  ["met5", 0.800, 76.160], ["met5", 2927.560, 76.160],
  ["met5", 0.800, 103.360], ["met5", 2927.560, 103.360],
  ["met5", 0.800, 130.560], ["met5", 2927.560, 130.560],
  ["met5", 0.800, 157.760], ["met5", 2927.560, 157.760],
  ["met5", 0.800, 184.960], ["met5", 2927.560, 184.960],
  ["met5", 0.800, 212.160], ["met5", 2927.560, 212.160],
  ["met5", 0.800, 239.360], ["met5", 2927.560, 239.360],
  ["met5", 0.800, 266.560], ["met5", 2927.560, 266.560],
  ["met5", 0.800, 293.760], ["met5", 2927.560, 293.760],
  ["met5", 0.800, 320.960], ["met5", 2927.560, 320.960],
  ["met5", 0.800, 348.160], ["met5", 2927.560, 348.160],
  ["met5", 0.800, 375.360], ["met5", 2927.560, 375.360],
  ["met5", 0.800, 402.560], ["met5", 2927.560, 402.560],
  ["met5", 0.800, 429.760], ["met5", 2927.560, 429.760],
  ["met5", 0.800, 456.960], ["met5", 2927.560, 456.960],
  ["met5", 0.800, 484.160], ["met5", 2927.560, 484.160],
  ["met5", 0.800, 511.360], ["met5", 2927.560, 511.360],
  ["met5", 0.800, 538.560], ["met5", 2927.560, 538.560],
  ["met5", 0.800, 565.760], ["met5", 2927.560, 565.760],
  ["met5", 0.800, 592.960], ["met5", 2927.560, 592.960],
  ["met5", 0.800, 620.160], ["met5", 2927.560, 620.160],
  ["met5", 0.800, 647.360], ["met5", 2927.560, 647.360],
  ["met5", 0.800, 674.560], ["met5", 2927.560, 674.560],
  ["met5", 0.800, 701.760], ["met5", 2927.560, 701.760],
  ["met5", 0.800, 728.960], ["met5", 2927.560, 728.960],
  ["met5", 0.800, 756.160], ["met5", 2927.560, 756.160],
  ["met5", 0.800, 783.360], ["met5", 2927.560, 783.360],
  ["met5", 0.800, 810.560], ["met5", 2927.560, 810.560],
  ["met5", 0.800, 837.760], ["met5", 2927.560, 837.760],
  ["met5", 0.800, 864.960], ["met5", 2927.560, 864.960],
  ["met5", 0.800, 892.160], ["met5", 2927.560, 892.160],
  ["met5", 0.800, 919.360], ["met5", 2927.560, 919.360],
  ["met5", 0.800, 946.560], ["met5", 2927.560, 946.560],
  ["met5", 0.800, 973.760], ["met5", 2927.560, 973.760],
  ["met5", 0.800, 1000.960], ["met5", 2927.560, 1000.960],
  ["met5", 0.800, 1028.160], ["met5", 2927.560, 1028.160],
  ["met5", 0.800, 1055.360], ["met5", 2927.560, 1055.360],
  ["met5", 0.800, 1082.560], ["met5", 2927.560, 1082.560],
  ["met5", 0.800, 1109.760], ["met5", 2927.560, 1109.760],
  ["met5", 0.800, 1136.960], ["met5", 2927.560, 1136.960],
  ["met5", 0.800, 1164.160], ["met5", 2927.560, 1164.160],
  ["met5", 0.800, 1191.360], ["met5", 2927.560, 1191.360],
  ["met5", 0.800, 1218.560], ["met5", 2927.560, 1218.560],
  ["met5", 0.800, 1245.760], ["met5", 2927.560, 1245.760],
  ["met5", 0.800, 1272.960], ["met5", 2927.560, 1272.960],
  ["met5", 0.800, 1300.160], ["met5", 2927.560, 1300.160],
  ["met5", 0.800, 1327.360], ["met5", 2927.560, 1327.360],
  ["met5", 0.800, 1354.560], ["met5", 2927.560, 1354.560],
  ["met5", 0.800, 1381.760], ["met5", 2927.560, 1381.760],
  ["met5", 0.800, 1408.960], ["met5", 2927.560, 1408.960],
  ["met5", 0.800, 1436.160], ["met5", 2927.560, 1436.160],
  ["met5", 0.800, 1463.360], ["met5", 2927.560, 1463.360],
  ["met5", 0.800, 1490.560], ["met5", 2927.560, 1490.560],
  ["met5", 0.800, 1517.760], ["met5", 2927.560, 1517.760],
  ["met5", 0.800, 1544.960], ["met5", 2927.560, 1544.960],
  ["met5", 0.800, 1572.160], ["met5", 2927.560, 1572.160],
  ["met5", 0.800, 1599.360], ["met5", 2927.560, 1599.360],
  ["met5", 0.800, 1626.560], ["met5", 2927.560, 1626.560],
  ["met5", 0.800, 1653.760], ["met5", 2927.560, 1653.760],
  ["met5", 0.800, 1680.960], ["met5", 2927.560, 1680.960],
  ["met5", 0.800, 1708.160], ["met5", 2927.560, 1708.160],
  ["met5", 0.800, 1735.360], ["met5", 2927.560, 1735.360],
  ["met5", 0.800, 1762.560], ["met5", 2927.560, 1762.560],
  ["met5", 0.800, 1789.760], ["met5", 2927.560, 1789.760],
  ["met5", 0.800, 1816.960], ["met5", 2927.560, 1816.960],
  ["met5", 0.800, 1844.160], ["met5", 2927.560, 1844.160],
  ["met5", 0.800, 1871.360], ["met5", 2927.560, 1871.360],
  ["met5", 0.800, 1898.560], ["met5", 2927.560, 1898.560],
  ["met5", 0.800, 1925.760], ["met5", 2927.560, 1925.760],
  ["met5", 0.800, 1952.960], ["met5", 2927.560, 1952.960],
  ["met5", 0.800, 1980.160], ["met5", 2927.560, 1980.160],
  ["met5", 0.800, 2007.360], ["met5", 2927.560, 2007.360],
  ["met5", 0.800, 2034.560], ["met5", 2927.560, 2034.560],
  ["met5", 0.800, 2061.760], ["met5", 2927.560, 2061.760],
]
