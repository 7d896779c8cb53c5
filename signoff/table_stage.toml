include = "signoff/table_stage.limits.toml"
design = "designs/table_stage.json"

[files]
synth = "build/table_stage/results/asap7/table_stage/base/1_2_yosys.v"
odb = "build/table_stage/results/asap7/table_stage/base/6_final.odb"
gds = "build/table_stage/results/asap7/table_stage/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/table_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/table_stage_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# PARTITION PORT BUDGETS
# The commit path split of the specification, "Timing budgets": 125 ps to the room pin and
# 370 ps from the commit pin; every other crossing takes a whole cycle.
[[timing.port]]
name = "room"
modes = ["func", "shift"]
output_ns = [0.0, 0.790]

[[timing.port]]
name = "commit"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "probe_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In functional mode the chains are idle; their pins keep a bound so that nothing is unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# SPARE CELLS
# The spare_* groups need no [[allow]] entry: their inputs are tied and their outputs open, and
# the structure check finds nothing in them. An entry naming them fails as a name that matches no
# finding (release 1.2 record, "Spare cells and signoff").
