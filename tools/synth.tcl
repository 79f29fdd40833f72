# Occlusion blender synthesis

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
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

# Bar the cells that the layout bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Keep every register of the source, stored with its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n csr_rst_n}

# Price SLVT cells at 8% more area than their LVT twins, which holds them near a fifth of the cells and
# leaves room for the layout's repair under the limit of 32%.
set_layout_estimate -figures {leak_price 0.08}

# Read the design
read_rtl -top occlusion_blender -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
report_results

# Write the netlist and reports
write_netlist $out_dir/occlusion_blender.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
