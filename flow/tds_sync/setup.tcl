set design tds_sync
set build_dir build/tds_sync
set report_dir $build_dir/reports

# platform
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $sram_dir/lef/$sram_master.lef

# corners by role, with the SRAM's only (typical) view in each
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
set sram_lib $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
foreach corner $corners {
  set cell_lib($corner) $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
}
set rc_rules(ss_100C_1v60) $rcx_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(tt_025C_1v80) $rcx_dir/rules.openrcx.sky130A.nom.calibre
set rc_rules(ff_n40C_1v95) $rcx_dir/rules.openrcx.sky130A.min.calibre
set layer_rc $platform_dir/setRC.tcl

# cells kept out of the netlist
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
}

# mapped by synthesis only to flip-flops with a scan twin
set synth_exclude {
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf*
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd

# layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# a kit update replaces any of the settings above
if {[info exists ::env(KIT_OVERRIDE)] && $::env(KIT_OVERRIDE) ne ""} {
  source $::env(KIT_OVERRIDE)
}
