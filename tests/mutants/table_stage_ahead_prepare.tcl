source [file join [file dirname [file normalize [info script]]] common.tcl]

set top [setting PROOF_TOP]
set sources [setting PROOF_SOURCES]
set mode [setting MUTANT_MODE]
set source_range [setting MUTANT_SRC]
set port [setting MUTANT_PORT]
set driven_wire [setting MUTANT_DRIVES]
set separate [setting PROOF_SEPARATE]
set observed [setting PROOF_OBSERVED]
set matches_include [setting PROOF_MATCHES]
set output [setting PROOF_OUTPUT]

# READ
yosys read_verilog -sv -lib macros/fakeregfile_128x64.sv
yosys read_slang --top $top tb/cell_models/asap7_cells.sv {*}$sources
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean
clock_enables $top $output
yosys rename $top gold
yosys expose -evert gold/t:fakeregfile_128x64

# STATE CUT
yosys dffunmap
yosys expose -evert-dff gold/t:\$dff

# MUTATION
yosys copy gold mutant
set cells [mutation_cells mutant $mode $source_range $output $driven_wire]
if {[llength $cells] != 1} {
  error "mutation at $source_range matches [llength $cells] cells: $cells"
}
set cell [lindex $cells 0]
yosys select -assert-count 1 mutant/c:$cell
puts "mutation: -mode $mode -cell $cell -port $port"
yosys mutate -mode $mode -module mutant -cell $cell -port $port -portbit 0

# SEPARATE PRESENT STATE
# The mutant reads these registers from its own present-state inputs, so the step starts from
# two states that may differ in them. Each copy gets the other's input as an unused port, since
# the miter pairs ports by name.
foreach register $separate {
  set name "$register.q"
  yosys select -assert-count 1 gold/w:$name
  yosys dump -o "$output.wire" gold/w:$name
  set handle [open "$output.wire"]
  set width 1
  regexp -- {wire width (\d+)} [read $handle] -> width
  close $handle
  yosys cd mutant
  yosys rename $name $name.gate
  yosys cd gold
  yosys add -input $name.gate $width
  yosys cd mutant
  yosys add -input $name $width
  yosys cd
}

# MITER
yosys miter -equiv -flatten -make_outputs -make_outcmp gold mutant miter
yosys hierarchy -top miter
yosys write_rtlil $output

# OUTPUT MATCHES
# Match flags of every output and next state but those of the separate registers and the
# observed outputs, which the step compares only where the wrapper reads them.
set skipped $observed
foreach register $separate {
  lappend skipped "$register.d"
}
write_matches $output $skipped $matches_include
