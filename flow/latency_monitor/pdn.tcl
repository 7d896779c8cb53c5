# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2 and straps on M5 and M6 as in the partition. M7 straps carry the supply
# down from the M8 and M9 mesh, which only the supply uses.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the rules want 45, and its V8 arrays break the GDS
# check, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# FLOW-STATE MACROS
# Their supply rails run on M4. At the core grid's pitch one M5 strap of each net crossed a
# macro and carried all of its current, which made the top's worst drop, so the macro grid has
# M5 straps at half that pitch.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# PARTITIONS
# The partition's supply pins are M6 straps; the top's M7 straps cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells table_stage
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
