# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Bumps stand on a 50 um array, VDD and VSS alternating along both axes. M9 is thin (0.4 ohm a
# square in sign-off's extraction): with one 1.6 um strap of each net under a bump column, and
# M8 pairs of 1.6 um every 25 um, the drop was 3.14% on VDD and 3.40% on VSS against the
# specification's 2.4% (runs/ir_sources.rst). Straps of 6.4 um on M9 gave 1.41% and 1.80% in
# the second whole run, but the kit's rule deck allows M9 at most 2.0 um wide (M9.W.5), as the
# technology LEF does for M8 (MAXWIDTH). So each net has two M9 straps of 2.0 um, 1.0 um apart
# (the wide-metal spacing), under each bump column, the VSS pair west of the column's centre
# and the VDD pair east of it, all four within the 16 um pad; the same group of four repeats
# half-way between columns. M8 carries three pairs of 2.0 um straps where it had one.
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
# The group of four starts with its westmost strap's centre 4.5 um west of the column's centre;
# pdngen's offset is a strap's centre from the core's west edge.
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 2}]
set m9_offset [expr {fmod($bump_pitch / 2 - $core_margin - 4.5 + $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -nets {VSS VSS VDD VDD}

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
