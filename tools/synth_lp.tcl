# Occlusion blender synthesis for low power

lassign $argv out_dir lanes activity
set sources [lrange $argv 3 end]
set kit $::env(FLOW_HOME)/platforms/asap7

set_thread_count 6

# Read the slow-corner cells, LVT first for the time unit
foreach vt {LVT SLVT} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the SRAM macros last
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# Read the layout views for wire estimates
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram7_256x32.lef

# Bar the cells that the layout bars, DFFHQx4, which has no scan twin, and the SLVT flops, whose clock
# pins draw half as much again as LVT ones. Of the clock gates only the LVT ICGx2 may be used, as a gate
# and never as logic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_* DFFHQN*_ASAP7_75t_SL}

# Store every register with its own polarity, and keep every register of the source, for the checks
# that pair registers by name. The register policy stays free, because under keep no enable of a kept
# register becomes a clock gate. With registers that are constant from reset dropped, 372 fewer, the
# proof from the first cycle failed and one from reset did not end in 600 s (runs/lp.rst).
set_design_rules -same_polarity
set_reset_inputs {rst_n csr_rst_n}
set_keep_registers

# Gate the clocks of registers that hold, but not those of the two stream skid buffers, whose registers
# face the input ports and load in nearly every busy cycle
set_clock_gating -cells ICGx2_ASAP7_75t_L -except {u_cam_skid u_rnd_skid}

# Price SLVT cells at 8% more area than their LVT twins, as tools/synth.tcl does
set_layout_estimate -figures {leak_price 0.08}

# Read the design and the workload's port activity
read_rtl -top occlusion_blender -parameter LANES=$lanes {*}$sources
# Take another functional SDC from the environment, as the speed-grade study does
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc
read_activity -scope port_tb/bench/dut -clock clk $activity

# 1% of power is worth 1% of area. With every register kept this also timed best by the estimate:
# the clock missed by 95 ps before layout, against 115 ps at 0.6 and 191 ps at 0.3 (runs/lp.rst).
synthesize -power 1
report_results -power

# Write the netlist and reports
write_netlist $out_dir/occlusion_blender.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
