# Lane partition: sign-off configuration
include = "signoff/tlsrx_lane.limits.toml"
design = "designs/tlsrx_lane.json"

# The routed lane after its ECO (make eco-lane), or the flow's own final
# database ahead of the ECO (-D layout=pnr), for judging a flow change
[vars]
layout = "eco"

[files]
synth = "build/tlsrx_lane/synth/1_synth.v"
odb = "build/tlsrx_lane/$layout/final.odb"
gds = "build/tlsrx_lane/$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Budgets of the lane's own ports: each meets a register of the top's column
# pipeline within one cycle, and the top keeps 300 ps of it each way.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The lane decides only pass, tag error and unsynced (codes 0 to 2). Write
# error and bad descriptor (3 and 4) are set at the top.
[[allow]]
what = "constant_output"
names = ["res_verdict[2]"]
reason = "the lane's verdicts are codes 0 to 2, so bit 2 is always 0; codes 3 and 4 come from the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload,seed=12"
