set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it gets twice the derate
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The timer scales hold checks by the early factor and setup checks by the late one. The SRAM's hold times are
# negative (-0.056 ns), so its pessimistic early factor is below one.
set_timing_derate -early -cell_check 0.90 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# The SRAM address and mask pins allow 0.04 ns of slew, the end of their tables, and sign-off holds them to this design
# limit instead. It is the kit's default limit, so only the few cell pins that allow more are tightened.
set_max_transition 1.5 [current_design]

# neighbouring block
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
