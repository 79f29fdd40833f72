# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5, which also cross the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3

# Mesh, dense enough that no M5 strap runs more than 2.85 um to a via stack. Each stack cuts the M6
# tracks under its M8 strap, so the M8 straps are narrow, with two rows of cuts, and each lies inside one
# row of global-routing cells (ten of 0.57 um to the pitch): a strap across two rows took capacity from both.
add_pdn_stripe -grid core -layer M8 -width 0.16 -spacing 2.69 -pitch 5.7 -offset 0.975
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0

# Vias between the layers
# M6 and M7 carry no straps, so that signals keep their tracks: the M5 straps reach the M8 mesh through
# via stacks. The cut pitches keep the V5 to V8 arrays at the spacing that the DRC deck asks for, which
# pdngen's default arrays break. Three columns 0.096 um apart make the M7 pads 0.224 um wide, seven times
# the minimum: with 0.08 um they came out at six times, an even multiple that the deck forbids (M7.W.3).
# The rails join the straps through two columns, so that the wide straps cut no more M3 and M4 tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.096 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 join straps of their own, three of each net across the narrow macro, and through
# them the mesh. With the core's straps alone, a narrow macro met one or two of each, and its 1.5 mW made
# the block's largest drop. The halo is smaller than the macros' row halo, so the core's straps still
# reach the first row beside each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.096 0.08}
