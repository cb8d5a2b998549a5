include = "signoff/tds_sync_feco.limits.toml"
design = "build/tds_sync_feco/design.json"

# equiv compares the layout with the corrected RTL's own synthesis, which the patch does not write
[files]
synth = "build/tds_sync_feco/1_synth.v"
odb = "build/tds_sync_feco/6_final.odb"
gds = "build/tds_sync_feco/6_final.gds"

# each corner extracted with the kit update's scaled rules
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules.openrcx.sky130A.min.calibre"

# The patch starts from the kit-update database and changes the function, so logic is not kept. Every start cell
# keeps its place except the cells of the cones that the patch sweeps, which go, and resized cells, which may move as
# far as the kit-update level allows.
[frozen]
start = "build/tds_sync_eco/6_final.odb"
keep = ["ports", "pins", "outline", "placement"]
reason = "the patch replaces the changed cones of the sample counter and removes the cells that they no longer use, and its repair moves some neighbours"
# written by scripts/feco_frozen.py from both databases: start cells that the patch's sweep removed, and resized cells that moved at most 40.8 um
except = [
  "_082005_",
  "_082007_",
  "_082009_",
  "_082010_",
  "_082011_",
  "_082012_",
  "_082013_",
  "_082014_",
  "_082015_",
  "_082016_",
  "_082019_",
  "_082020_",
  "_082021_",
  "_082022_",
  "_082023_",
  "_082024_",
  "_082025_",
  "_082027_",
  "_082028_",
  "_082029_",
  "_082030_",
  "_082031_",
  "_082032_",
  "_082033_",
  "_082034_",
  "_082035_",
  "_082036_",
  "_082038_",
  "_082039_",
  "_082040_",
  "_082041_",
  "_082042_",
  "_082043_",
  "_082044_",
  "_082045_",
  "_082046_",
  "_082047_",
  "_082048_",
  "_082049_",
  "_082051_",
  "_082052_",
  "_082053_",
  "_082054_",
  "_082055_",
  "_082056_",
  "_082057_",
  "_082058_",
  "_082059_",
  "_082060_",
  "_082061_",
  "_082062_",
  "_082063_",
  "_082064_",
  "_082065_",
  "_082066_",
  "_082067_",
  "_082068_",
  "_082069_",
  "_082070_",
  "_082071_",
  "_082072_",
  "_082073_",
  "_082074_",
  "_082075_",
  "_082076_",
  "_082077_",
  "_082079_",
  "_082080_",
  "_082081_",
  "_082082_",
  "_082083_",
  "_082084_",
  "_082085_",
  "_082086_",
  "_082087_",
  "_082088_",
  "_082089_",
  "_082090_",
  "_082091_",
  "_082092_",
  "_082093_",
  "_082094_",
  "_082096_",
  "_082097_",
  "_082098_",
  "_082099_",
  "_082100_",
  "_082101_",
  "_082102_",
  "_082103_",
  "_082104_",
  "_082105_",
  "_082106_",
  "_082107_",
  "_082109_",
  "_082110_",
  "_082111_",
  "_082113_",
  "_082114_",
  "_082115_",
  "_082116_",
  "_082117_",
  "_082118_",
  "_082119_",
  "_082120_",
  "_082121_",
  "_082122_",
  "_082123_",
  "_082124_",
  "_082125_",
  "_082126_",
  "_082127_",
  "_082128_",
  "_082129_",
  "_082130_",
  "_082131_",
  "_082132_",
  "_082133_",
  "_082134_",
  "_082135_",
  "_082136_",
  "_082137_",
  "_082138_",
  "_082139_",
  "_082140_",
  "_082141_",
  "_082142_",
  "_082143_",
  "_082144_",
  "_082145_",
  "_082146_",
  "_082147_",
  "_082148_",
  "_082149_",
  "_082150_",
  "_082151_",
  "_082152_",
  "_082153_",
  "_082154_",
  "_082155_",
  "_082156_",
  "_082157_",
  "_082158_",
  "_082159_",
  "_082160_",
  "_082161_",
  "_082162_",
  "_082163_",
  "_082164_",
  "_082165_",
  "_082166_",
  "_082167_",
  "_082168_",
  "_082169_",
  "_082170_",
  "_082171_",
  "_082172_",
  "_082173_",
  "_082174_",
  "_082175_",
  "_082176_",
  "_082177_",
  "_082178_",
  "_082179_",
  "_082180_",
  "_082184_",
  "_082185_",
  "_082186_",
  "_082187_",
  "_082188_",
  "_082189_",
  "_082190_",
  "_082191_",
  "_082192_",
  "_082193_",
  "_082194_",
  "_082195_",
  "_082196_",
  "_082197_",
  "_082198_",
  "_082199_",
  "_082200_",
  "_082201_",
  "_082202_",
  "_082203_",
  "_082204_",
  "_082205_",
  "_082206_",
  "_082207_",
  "_082208_",
  "_082209_",
  "_082210_",
  "_082211_",
  "_082212_",
  "_082213_",
  "_082214_",
  "_082215_",
  "_082216_",
  "_082217_",
  "_082218_",
  "_082219_",
  "_082220_",
  "_082221_",
  "_082222_",
  "_082223_",
  "_082224_",
  "_082225_",
  "_082226_",
  "_082227_",
  "_082228_",
  "_082229_",
  "_082230_",
  "_082231_",
  "_082232_",
  "_082233_",
  "_082234_",
  "_082235_",
  "_082236_",
  "_082237_",
  "_082238_",
  "_082239_",
  "_082240_",
  "_082241_",
  "_082242_",
  "_082243_",
  "_082244_",
  "_082245_",
  "_082246_",
  "_082247_",
  "_082248_",
  "_082249_",
  "_082250_",
  "_082251_",
  "_082252_",
  "_082253_",
  "_082254_",
  "_082255_",
  "_082256_",
  "_082257_",
  "_082258_",
  "_082259_",
  "_082260_",
  "_082261_",
  "_082262_",
  "_082263_",
  "_082264_",
  "_082265_",
  "_082266_",
  "_082267_",
  "_082268_",
  "_082269_",
  "_082270_",
  "_082271_",
  "_082272_",
  "_082273_",
  "_082274_",
  "_082275_",
  "_082276_",
  "_082277_",
  "_082278_",
  "_082279_",
  "_082280_",
  "_082281_",
  "_082282_",
  "_082283_",
  "_082284_",
  "_082285_",
  "_082286_",
  "_082287_",
  "_082288_",
  "_082289_",
  "_082290_",
  "_082291_",
  "_082292_",
  "_082293_",
  "_082294_",
  "_082295_",
  "_082296_",
  "_082297_",
  "_082298_",
  "_082299_",
  "_082300_",
  "_082301_",
  "_082302_",
  "_082303_",
  "_082304_",
  "_082305_",
  "_082306_",
  "_082307_",
  "_082308_",
  "_082309_",
  "_082310_",
  "_082311_",
  "_082312_",
  "_082313_",
  "_082314_",
  "_082315_",
  "_082316_",
  "_082317_",
  "_082318_",
  "_082319_",
  "_082320_",
  "_082321_",
  "_082322_",
  "_082323_",
  "_082324_",
  "_082325_",
  "_082326_",
  "_082327_",
  "_082328_",
  "_082329_",
  "_082330_",
  "_082331_",
  "_082332_",
  "_082333_",
  "_082334_",
  "_082335_",
  "_082336_",
  "_082337_",
  "_082338_",
  "_082339_",
  "_082340_",
  "_082341_",
  "_082342_",
  "_082343_",
  "_082344_",
  "_082345_",
  "_082346_",
  "_082347_",
  "_082348_",
  "_082349_",
  "_082350_",
  "_082351_",
  "_082352_",
  "_082353_",
  "_082354_",
  "_082355_",
  "_082356_",
  "_082357_",
  "_082358_",
  "_082359_",
  "_082360_",
  "_082361_",
  "_082362_",
  "_082363_",
  "_082364_",
  "_082365_",
  "_082366_",
  "_082367_",
  "_082368_",
  "_082369_",
  "_082370_",
  "_082371_",
  "_082372_",
  "_104625_",
  "_104626_",
  "_104627_",
  "_104628_",
  "_104629_",
  "_104630_",
  "_104631_",
  "_104632_",
  "_104633_",
  "_104634_",
  "chip_count[14]$_DFFE_PN0P_",
  "load_slew1023",
  "load_slew1322",
  "period[13]$_DFF_PN0_",
  "wire1213",
  "wire1450",
  "wire17032",
  "wire1867",
  "wire4336",
]

# The kit's SRAM LEF gives its inputs no gate area, so the antenna check would pass any wire into them. The closed
# flow's run-time copy adds it, and the ECO and its patch keep the SRAMs of that layout.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tds_sync/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"
model = ["tb/sram_model.sv"]

# the kit's density rules too, after fill
[decks]
density = true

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
  ["met5", 0.800, 35.360], ["met5", 2935.380, 35.360],
  ["met5", 0.800, 62.560], ["met5", 2935.380, 62.560],
  ["met5", 0.800, 89.760], ["met5", 2935.380, 89.760],
  ["met5", 0.800, 116.960], ["met5", 2935.380, 116.960],
  ["met5", 0.800, 144.160], ["met5", 2935.380, 144.160],
  ["met5", 0.800, 171.360], ["met5", 2935.380, 171.360],
  ["met5", 0.800, 198.560], ["met5", 2935.380, 198.560],
  ["met5", 0.800, 225.760], ["met5", 2935.380, 225.760],
  ["met5", 0.800, 252.960], ["met5", 2935.380, 252.960],
  ["met5", 0.800, 280.160], ["met5", 2935.380, 280.160],
  ["met5", 0.800, 307.360], ["met5", 2935.380, 307.360],
  ["met5", 0.800, 334.560], ["met5", 2935.380, 334.560],
  ["met5", 0.800, 361.760], ["met5", 2935.380, 361.760],
  ["met5", 0.800, 388.960], ["met5", 2935.380, 388.960],
  ["met5", 0.800, 416.160], ["met5", 2935.380, 416.160],
  ["met5", 0.800, 443.360], ["met5", 2935.380, 443.360],
  ["met5", 0.800, 470.560], ["met5", 2935.380, 470.560],
  ["met5", 0.800, 497.760], ["met5", 2935.380, 497.760],
  ["met5", 0.800, 524.960], ["met5", 2935.380, 524.960],
  ["met5", 0.800, 552.160], ["met5", 2935.380, 552.160],
  ["met5", 0.800, 579.360], ["met5", 2935.380, 579.360],
  ["met5", 0.800, 606.560], ["met5", 2935.380, 606.560],
  ["met5", 0.800, 633.760], ["met5", 2935.380, 633.760],
  ["met5", 0.800, 660.960], ["met5", 2935.380, 660.960],
  ["met5", 0.800, 688.160], ["met5", 2935.380, 688.160],
  ["met5", 0.800, 715.360], ["met5", 2935.380, 715.360],
  ["met5", 0.800, 742.560], ["met5", 2935.380, 742.560],
  ["met5", 0.800, 769.760], ["met5", 2935.380, 769.760],
  ["met5", 0.800, 796.960], ["met5", 2935.380, 796.960],
  ["met5", 0.800, 824.160], ["met5", 2935.380, 824.160],
  ["met5", 0.800, 851.360], ["met5", 2935.380, 851.360],
  ["met5", 0.800, 878.560], ["met5", 2935.380, 878.560],
  ["met5", 0.800, 905.760], ["met5", 2935.380, 905.760],
  ["met5", 0.800, 932.960], ["met5", 2935.380, 932.960],
  ["met5", 0.800, 960.160], ["met5", 2935.380, 960.160],
  ["met5", 0.800, 987.360], ["met5", 2935.380, 987.360],
  ["met5", 0.800, 1014.560], ["met5", 2935.380, 1014.560],
  ["met5", 0.800, 1041.760], ["met5", 2935.380, 1041.760],
  ["met5", 0.800, 1068.960], ["met5", 2935.380, 1068.960],
  ["met5", 0.800, 1096.160], ["met5", 2935.380, 1096.160],
  ["met5", 0.800, 1123.360], ["met5", 2935.380, 1123.360],
  ["met5", 0.800, 1150.560], ["met5", 2935.380, 1150.560],
  ["met5", 0.800, 1177.760], ["met5", 2935.380, 1177.760],
  ["met5", 0.800, 1204.960], ["met5", 2935.380, 1204.960],
  ["met5", 0.800, 1232.160], ["met5", 2935.380, 1232.160],
  ["met5", 0.800, 1259.360], ["met5", 2935.380, 1259.360],
  ["met5", 0.800, 1286.560], ["met5", 2935.380, 1286.560],
  ["met5", 0.800, 1313.760], ["met5", 2935.380, 1313.760],
  ["met5", 0.800, 1340.960], ["met5", 2935.380, 1340.960],
  ["met5", 0.800, 1368.160], ["met5", 2935.380, 1368.160],
  ["met5", 0.800, 1395.360], ["met5", 2935.380, 1395.360],
  ["met5", 0.800, 1422.560], ["met5", 2935.380, 1422.560],
  ["met5", 0.800, 1449.760], ["met5", 2935.380, 1449.760],
  ["met5", 0.800, 1476.960], ["met5", 2935.380, 1476.960],
  ["met5", 0.800, 1504.160], ["met5", 2935.380, 1504.160],
  ["met5", 0.800, 1531.360], ["met5", 2935.380, 1531.360],
  ["met5", 0.800, 1558.560], ["met5", 2935.380, 1558.560],
  ["met5", 0.800, 1585.760], ["met5", 2935.380, 1585.760],
  ["met5", 0.800, 1612.960], ["met5", 2935.380, 1612.960],
  ["met5", 0.800, 1640.160], ["met5", 2935.380, 1640.160],
  ["met5", 0.800, 1667.360], ["met5", 2935.380, 1667.360],
  ["met5", 0.800, 1694.560], ["met5", 2935.380, 1694.560],
  ["met5", 0.800, 1721.760], ["met5", 2935.380, 1721.760],
  ["met5", 0.800, 1748.960], ["met5", 2935.380, 1748.960],
  ["met5", 0.800, 1776.160], ["met5", 2935.380, 1776.160],
  ["met5", 0.800, 1803.360], ["met5", 2935.380, 1803.360],
  ["met5", 0.800, 1830.560], ["met5", 2935.380, 1830.560],
  ["met5", 0.800, 1857.760], ["met5", 2935.380, 1857.760],
  ["met5", 0.800, 1884.960], ["met5", 2935.380, 1884.960],
  ["met5", 0.800, 1912.160], ["met5", 2935.380, 1912.160],
  ["met5", 0.800, 1939.360], ["met5", 2935.380, 1939.360],
  ["met5", 0.800, 1966.560], ["met5", 2935.380, 1966.560],
  ["met5", 0.800, 1993.760], ["met5", 2935.380, 1993.760],
  ["met5", 0.800, 2020.960], ["met5", 2935.380, 2020.960],
  ["met5", 0.800, 2048.160], ["met5", 2935.380, 2048.160],
  ["met5", 0.800, 2075.360], ["met5", 2935.380, 2075.360],
]
sources.VSS = [
  ["met5", 0.800, 21.760], ["met5", 2935.380, 21.760],
  ["met5", 0.800, 48.960], ["met5", 2935.380, 48.960],
  ["met5", 0.800, 76.160], ["met5", 2935.380, 76.160],
  ["met5", 0.800, 103.360], ["met5", 2935.380, 103.360],
  ["met5", 0.800, 130.560], ["met5", 2935.380, 130.560],
  ["met5", 0.800, 157.760], ["met5", 2935.380, 157.760],
  ["met5", 0.800, 184.960], ["met5", 2935.380, 184.960],
  ["met5", 0.800, 212.160], ["met5", 2935.380, 212.160],
  ["met5", 0.800, 239.360], ["met5", 2935.380, 239.360],
  ["met5", 0.800, 266.560], ["met5", 2935.380, 266.560],
  ["met5", 0.800, 293.760], ["met5", 2935.380, 293.760],
  ["met5", 0.800, 320.960], ["met5", 2935.380, 320.960],
  ["met5", 0.800, 348.160], ["met5", 2935.380, 348.160],
  ["met5", 0.800, 375.360], ["met5", 2935.380, 375.360],
  ["met5", 0.800, 402.560], ["met5", 2935.380, 402.560],
  ["met5", 0.800, 429.760], ["met5", 2935.380, 429.760],
  ["met5", 0.800, 456.960], ["met5", 2935.380, 456.960],
  ["met5", 0.800, 484.160], ["met5", 2935.380, 484.160],
  ["met5", 0.800, 511.360], ["met5", 2935.380, 511.360],
  ["met5", 0.800, 538.560], ["met5", 2935.380, 538.560],
  ["met5", 0.800, 565.760], ["met5", 2935.380, 565.760],
  ["met5", 0.800, 592.960], ["met5", 2935.380, 592.960],
  ["met5", 0.800, 620.160], ["met5", 2935.380, 620.160],
  ["met5", 0.800, 647.360], ["met5", 2935.380, 647.360],
  ["met5", 0.800, 674.560], ["met5", 2935.380, 674.560],
  ["met5", 0.800, 701.760], ["met5", 2935.380, 701.760],
  ["met5", 0.800, 728.960], ["met5", 2935.380, 728.960],
  ["met5", 0.800, 756.160], ["met5", 2935.380, 756.160],
  ["met5", 0.800, 783.360], ["met5", 2935.380, 783.360],
  ["met5", 0.800, 810.560], ["met5", 2935.380, 810.560],
  ["met5", 0.800, 837.760], ["met5", 2935.380, 837.760],
  ["met5", 0.800, 864.960], ["met5", 2935.380, 864.960],
  ["met5", 0.800, 892.160], ["met5", 2935.380, 892.160],
  ["met5", 0.800, 919.360], ["met5", 2935.380, 919.360],
  ["met5", 0.800, 946.560], ["met5", 2935.380, 946.560],
  ["met5", 0.800, 973.760], ["met5", 2935.380, 973.760],
  ["met5", 0.800, 1000.960], ["met5", 2935.380, 1000.960],
  ["met5", 0.800, 1028.160], ["met5", 2935.380, 1028.160],
  ["met5", 0.800, 1055.360], ["met5", 2935.380, 1055.360],
  ["met5", 0.800, 1082.560], ["met5", 2935.380, 1082.560],
  ["met5", 0.800, 1109.760], ["met5", 2935.380, 1109.760],
  ["met5", 0.800, 1136.960], ["met5", 2935.380, 1136.960],
  ["met5", 0.800, 1164.160], ["met5", 2935.380, 1164.160],
  ["met5", 0.800, 1191.360], ["met5", 2935.380, 1191.360],
  ["met5", 0.800, 1218.560], ["met5", 2935.380, 1218.560],
  ["met5", 0.800, 1245.760], ["met5", 2935.380, 1245.760],
  ["met5", 0.800, 1272.960], ["met5", 2935.380, 1272.960],
  ["met5", 0.800, 1300.160], ["met5", 2935.380, 1300.160],
  ["met5", 0.800, 1327.360], ["met5", 2935.380, 1327.360],
  ["met5", 0.800, 1354.560], ["met5", 2935.380, 1354.560],
  ["met5", 0.800, 1381.760], ["met5", 2935.380, 1381.760],
  ["met5", 0.800, 1408.960], ["met5", 2935.380, 1408.960],
  ["met5", 0.800, 1436.160], ["met5", 2935.380, 1436.160],
  ["met5", 0.800, 1463.360], ["met5", 2935.380, 1463.360],
  ["met5", 0.800, 1490.560], ["met5", 2935.380, 1490.560],
  ["met5", 0.800, 1517.760], ["met5", 2935.380, 1517.760],
  ["met5", 0.800, 1544.960], ["met5", 2935.380, 1544.960],
  ["met5", 0.800, 1572.160], ["met5", 2935.380, 1572.160],
  ["met5", 0.800, 1599.360], ["met5", 2935.380, 1599.360],
  ["met5", 0.800, 1626.560], ["met5", 2935.380, 1626.560],
  ["met5", 0.800, 1653.760], ["met5", 2935.380, 1653.760],
  ["met5", 0.800, 1680.960], ["met5", 2935.380, 1680.960],
  ["met5", 0.800, 1708.160], ["met5", 2935.380, 1708.160],
  ["met5", 0.800, 1735.360], ["met5", 2935.380, 1735.360],
  ["met5", 0.800, 1762.560], ["met5", 2935.380, 1762.560],
  ["met5", 0.800, 1789.760], ["met5", 2935.380, 1789.760],
  ["met5", 0.800, 1816.960], ["met5", 2935.380, 1816.960],
  ["met5", 0.800, 1844.160], ["met5", 2935.380, 1844.160],
  ["met5", 0.800, 1871.360], ["met5", 2935.380, 1871.360],
  ["met5", 0.800, 1898.560], ["met5", 2935.380, 1898.560],
  ["met5", 0.800, 1925.760], ["met5", 2935.380, 1925.760],
  ["met5", 0.800, 1952.960], ["met5", 2935.380, 1952.960],
  ["met5", 0.800, 1980.160], ["met5", 2935.380, 1980.160],
  ["met5", 0.800, 2007.360], ["met5", 2935.380, 2007.360],
  ["met5", 0.800, 2034.560], ["met5", 2935.380, 2034.560],
  ["met5", 0.800, 2061.760], ["met5", 2935.380, 2061.760],
  ["met5", 0.800, 2088.960], ["met5", 2935.380, 2088.960],
]

# a layout that lacks one driver of the patch must fail equiv
[[fault]]
name = "dropped_patch_driver"
build = "openroad -no_init -no_splash -exit tests/faults/drop_patch_driver.tcl"
fails = "equiv"
