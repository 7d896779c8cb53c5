set scripts [file dirname [file normalize [info script]]]
source [file join $scripts common.tcl]

set top [setting PROOF_TOP]
set sources [setting PROOF_SOURCES]
set parameters [setting PROOF_PARAMETERS]
set enables [setting PROOF_ENABLES]
set cut [setting PROOF_CUT]
set keep_state [setting PROOF_STATE]
set assumed [setting PROOF_ASSUME]
set matches_include [setting PROOF_MATCHES]
set observed [setting PROOF_OBSERVED]
set mode [setting MUTANT_MODE]
set source_range [setting MUTANT_SRC]
set port [setting MUTANT_PORT]
set driven_wire [setting MUTANT_DRIVES]
set output [setting PROOF_OUTPUT]
set single [setting PROOF_SINGLE]

# READ
# The macro model is read as a box so that its ports can be turned into miter ports below.
yosys read_verilog -sv -lib macros/fakeregfile_128x64.sv
yosys read_slang --top $top {*}$parameters tb/cell_models/asap7_cells.sv {*}$sources
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean

# CLOCK ENABLES
if {$enables ne ""} {
  clock_enables $top $output
}
yosys rename $top gold

# MACRO PORTS
# Read data becomes a miter input shared by both copies, and every write pin becomes an output
# that must match, so both copies would see the same macro contents.
yosys expose -evert gold/t:fakeregfile_128x64

# SINGLE COPY
# An invariant of the original design is proved on its own model, without a mutation.
if {$single ne ""} {
  yosys rename gold model
  yosys hierarchy -top model
  yosys write_rtlil $output
  return
}

# STATE
# Either every register is cut into a shared present-state input and a next-state output, which
# leaves one step of the transition function to compare, or the selected registers are exposed
# as outputs, which turns the miter into a full state match.
if {$cut ne ""} {
  yosys dffunmap
  yosys expose -evert-dff gold/t:\$dff
} elseif {$keep_state ne ""} {
  yosys expose -dff {*}$keep_state
}

# MUTATION
# The cell is found by its source range, and by the wire it drives where two instances share one.
yosys copy gold mutant
set cells [mutation_cells mutant $mode $source_range $output $driven_wire]
if {[llength $cells] != 1} {
  error "mutation at $source_range matches [llength $cells] cells: $cells"
}
set cell [lindex $cells 0]
yosys select -assert-count 1 mutant/c:$cell
puts "mutation: -mode $mode -cell $cell -port $port"
yosys mutate -mode $mode -module mutant -cell $cell -port $port -portbit 0

# MITER
if {$cut ne ""} {
  yosys miter -equiv -flatten -make_assert -make_outputs gold mutant miter
  yosys hierarchy -top miter
  foreach name $assumed {
    yosys select -assert-count 1 miter/o:gold_$name
    yosys cd miter
    yosys add -assume gold_$name
    yosys cd
  }
  yosys opt -keepdc
} else {
  yosys miter -equiv -flatten -make_outputs -make_outcmp gold mutant miter
  yosys hierarchy -top miter
}
yosys write_rtlil $output

# OUTPUT MATCHES
# Match flags of every output but the observed ones, which the wrapper compares only when they
# are read.
if {$matches_include ne ""} {
  write_matches $output $observed $matches_include
}
