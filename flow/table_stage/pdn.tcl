# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins,
# which the top reaches with via stacks from M7. Each macro draws its current from the M5 straps
# that cross its M4 rails: at a 5.4 um pitch only one or two crossed a macro, and the drop there
# was 0.71% against the partition's 0.5%. Both layers run at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The macros' supply rails run on M4 under the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
