# The front end puts every parameter of the partition's instances on the black-box cells, and
# the netlist reader takes no parameters, so they are taken off. The partition is hardened with
# the defaults, which the instances must not override.
set dump [tee -q -s result.string dump $::env(DESIGN_NAME)/t:table_stage]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name $::env(DESIGN_NAME)/t:table_stage
}
