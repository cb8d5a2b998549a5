include = "signoff/tds_sync.limits.toml"
design = "design.json"

[files]
synth = "build/tds_sync/1_synth.v"
odb = "build/tds_sync/6_final.odb"
gds = "build/tds_sync/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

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
