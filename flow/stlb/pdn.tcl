# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps stand on a 50 um array, VDD and VSS alternating along both axes. Under each bump
# column M9 carries a VDD and a VSS strap 8 um apart, so every pad of 16 um covers one
# strap of its own net. M8 repeats the pairs every half pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
set strap_width 1.6
set strap_spacing [expr {$bump_pad / 2 - $strap_width}]
set strap_offset [expr {$bump_pitch / 2 - $bump_pad / 4 - $strap_width / 2 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$bump_pitch / 2}] -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $bump_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the via spacing rule between M6 and M7 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS via rules, so its cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supplies run on M4 across the macro and take vias from the M5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
