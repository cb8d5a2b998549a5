read_db $::env(NETLIST_DB)

# physical-only cells have no function
write_verilog -remove_cells {sky130_fd_sc_hd__tap* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} $::env(NETLIST)
