include = ["signoff/latency_monitor.limits.toml", "signoff/latency_monitor_bumps_$revision.toml"]
name = "latency_monitor-eco-$revision"
design = "build/eco/latency_monitor.json"

[vars]
revision = "base"
views = "build/latency_monitor/views"

[files]
synth = "build/latency_monitor_eco/synth/results/asap7/latency_monitor/$revision/1_2_yosys.v"
odb = "build/latency_monitor_eco/results/asap7/latency_monitor/$revision/6_final.odb"
gds = "build/latency_monitor_eco/results/asap7/latency_monitor/$revision/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/latency_monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/latency_monitor_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "table_stage"
lef = "$views/table_stage.lef"
gds = "build/table_stage/results/asap7/table_stage/base/6_final.gds"
lib = { slow = "$views/table_stage_slow.lib", typical = "$views/table_stage_typical.lib", fast = "$views/table_stage_fast.lib" }

# UNREAD INPUTS
# The reserved field and the syndrome bits other than the ACK/NAK type are not read, as the
# interface's event format states.
[[allow]]
what = "unread_input"
names = ["event_data[32]", "event_data[33]", "event_data[34]", "event_data[35]", "event_data[36]", "event_data[37]", "event_data[38]", "event_data[39]", "event_data[40]", "event_data[41]", "event_data[42]", "event_data[43]", "event_data[44]", "event_data[45]", "event_data[46]", "event_data[47]", "event_data[48]", "event_data[49]", "event_data[50]", "event_data[51]", "event_data[52]", "event_data[53]", "event_data[54]", "event_data[55]", "event_data[56]", "event_data[57]", "event_data[58]", "event_data[59]", "event_data[60]", "event_data[61]", "event_data[62]", "event_data[63]", "event_data[64]", "event_data[67]"]
reason = "event_data[59:32] is reserved and only syndrome bits 6:5 (event_data[66:65]) carry the ACK or NAK type"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# PORT BUDGETS IN SHIFT MODE AND OF THE SCAN PINS
# The functional budgets stand in the locked limits. In shift mode the event and telemetry
# pins keep them, and the scan pins get a quarter of the 4 ns scan clock each way.
[[timing.port]]
name = "event_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "sample_ready"
modes = ["shift"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# SPARE CELLS
# The spare_* groups need no [[allow]] entry: their inputs are tied and their outputs open, and
# the structure check finds nothing in them. An entry naming them fails as a name that matches no
# finding (release 1.2 record, "Spare cells and signoff").

# METAL-ONLY PATCH
# The start is the revision's release 1.2 routed database as make rebuilds it. The base layers,
# the pins and the outline stay as they were, and nothing is drawn or removed on M6 to M9.
[frozen]
start = "build/latency_monitor/results/asap7/latency_monitor/$revision/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "engineering change 1 is a metal-only patch on the spare cells of the release 1.2 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
