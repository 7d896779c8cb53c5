set scripts [file dirname [file normalize [info script]]]
source [file join $scripts common.tcl]

set top [setting PROOF_TOP]
set sources [setting PROOF_SOURCES]
set boxes [setting PROOF_BOXES]
set mode [setting MUTANT_MODE]
set source_range [setting MUTANT_SRC]
set port [setting MUTANT_PORT]
set output [setting PROOF_OUTPUT]

# READ
yosys read_verilog -sv -lib macros/fakeregfile_128x64.sv
# The kit cells go through the Verilog frontend, since slang takes no flop with both set and reset.
yosys read_verilog -sv tb/cell_models/asap7_cells.sv

# BOXES
# A boxed module keeps its ports only. Its outputs become free inputs of the model and its
# inputs become outputs, so nothing is assumed about what it returns.
set box_options {}
foreach box $boxes {
  lappend box_options --blackboxed-module $box
}
yosys read_slang --top $top {*}$box_options {*}$sources
yosys hierarchy -top $top
yosys proc
yosys flatten
foreach box $boxes {
  yosys select -assert-min 1 $top/t:$box
  yosys setattr -set keep 1 $top/t:$box
}
yosys opt_clean

# CLOCK ENABLES
clock_enables $top $output
foreach box [concat fakeregfile_128x64 $boxes] {
  yosys expose -evert t:$box
  yosys select -assert-none $top/t:$box
}

# MUTATION
# Self-test only. The cell of the source range is changed by Yosys's mutate, in every copy of
# its unit when MUTANT_COPIES gives their number.
set copies [setting MUTANT_COPIES 1]
if {$mode ne ""} {
  set cells [mutation_cells $top $mode $source_range $output]
  if {[llength $cells] != $copies} {
    error "mutation at $source_range matches [llength $cells] cells: $cells"
  }
  foreach cell $cells {
    puts "mutation: -mode $mode -cell $cell -port $port"
    yosys mutate -mode $mode -module $top -cell $cell -port $port -portbit 0
  }
}

yosys write_rtlil $output
