# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps stand on a 50 um array, VDD and VSS alternating along both axes. Under each bump
# column M9 carries a VDD and a VSS strap whose centres are 8 um apart, so every pad of 16 um
# covers one strap of its own net. M9 is thin (0.4 ohm a square in sign-off's extraction), and
# with straps of 1.6 um on M8 and M9 the drop was 3.14% on VDD and 3.40% on VSS against the
# specification's 2.4% (runs/ir_sources.rst). The M9 straps are 6.4 um wide, which leaves
# 1.6 um between them (wide-metal spacing 1.0 um). M8 may be at most 2.0 um wide (MAXWIDTH in
# the technology LEF), so it carries three pairs of 2.0 um straps where it had one pair of 1.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
set m8_width 2.0
set m8_pitch 8.4                                ;# about a third of the half bump pitch
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 2.0
set m9_width 6.4
set m9_spacing [expr {$bump_pad / 2 - $m9_width}]
set m9_offset [expr {$bump_pitch / 2 - $bump_pad / 4 - $m9_width / 2 - $core_margin}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $bump_pitch -offset $m9_offset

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
