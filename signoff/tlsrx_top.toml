# Top level: sign-off configuration
include = "signoff/tlsrx_top.limits.toml"
design = "designs/tlsrx_top.json"
patience = 3

[files]
synth = "build/tlsrx_top/synth/1_synth.v"
odb = "build/tlsrx_top/pnr/final.odb"
gds = "build/tlsrx_top/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlsrx_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "tlsrx_lane"
lef = "build/tlsrx_lane/views/tlsrx_lane.lef"
gds = "build/tlsrx_lane/pnr/final.gds"
lib = { slow = "build/tlsrx_lane/views/tlsrx_lane_slow.lib", typical = "build/tlsrx_lane/views/tlsrx_lane_typical.lib", fast = "build/tlsrx_lane/views/tlsrx_lane_fast.lib" }
report = "build/signoff/tlsrx_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
