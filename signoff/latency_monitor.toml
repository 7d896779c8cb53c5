include = "signoff/latency_monitor.limits.toml"
name = "latency_monitor-$revision"
design = "designs/latency_monitor.json"

[vars]
revision = "base"

[files]
synth = "build/latency_monitor/results/asap7/latency_monitor/$revision/1_2_yosys.v"
odb = "build/latency_monitor/results/asap7/latency_monitor/$revision/6_final.odb"
gds = "build/latency_monitor/results/asap7/latency_monitor/$revision/6_final.gds"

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
lef = "build/table_stage/views/table_stage.lef"
gds = "build/table_stage/results/asap7/table_stage/base/6_final.gds"
lib = { slow = "build/table_stage/views/table_stage_slow.lib", fast = "build/table_stage/views/table_stage_fast.lib" }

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
