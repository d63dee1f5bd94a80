# Top level: sign-off configuration
include = "signoff/tlsrx_top.limits.toml"
design = "designs/tlsrx_top.json"
patience = 3

# The layout's folder: pnr, or congested for the first pass past a global
# route that kept overflow (-D layout=congested). The lane's views, GDS
# included, come from the folder that the lane's flow writes; a layout
# built on older views names a copy of them (-D lane_views=...).
[vars]
layout = "pnr"
lane_views = "build/tlsrx_lane/views"

[files]
synth = "build/tlsrx_top/synth/1_synth.v"
odb = "build/tlsrx_top/$layout/final.odb"
gds = "build/tlsrx_top/$layout/final.gds"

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
lef = "$lane_views/tlsrx_lane.lef"
gds = "$lane_views/tlsrx_lane.gds"
lib = { slow = "$lane_views/tlsrx_lane_slow.lib", typical = "$lane_views/tlsrx_lane_typical.lib", fast = "$lane_views/tlsrx_lane_fast.lib" }
report = "build/signoff/tlsrx_lane/report.json"

# Ports held by the interface
# Reasons from "Interface of the TLS receive engine", sections Write
# manager, Completions and Registers.
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["cpl_data[55]"]
reason = "bit 55 of the completion word is reserved and zero"

[[allow]]
what = "constant_output"
names = ["wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]"]
reason = "every write is one whole 64-byte line, so the address's six low bits are zero"

[[allow]]
what = "constant_output"
names = ["wr_awlen", "wr_awsize", "wr_awburst", "wr_awprot", "wr_wlast"]
reason = "every write is a single INCR beat of 64 bytes: awlen 0, awsize 6, awburst 1, awprot 0, wlast 1"

[[allow]]
what = "constant_output"
names = ["wr_awcache[0]", "wr_awcache[1]", "wr_awcache[2]"]
reason = "both write hints, 0b1111 and 0b0111, set bits 2:0; only bit 3 (allocate) follows the record"

[[allow]]
what = "constant_output"
names = ["wr_wstrb[0]"]
reason = "only a record's last line has a partial strobe, and its bytes start at byte 0, so bit 0 is always set"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "register addresses are word aligned and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[2]", "axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the only writable bits are CONTROL bits 1:0 and COUNTER_CLEAR bit 0, all in byte 0"

# Lane verdicts
[[crossing]]
scheme = "static"
from = ["gen_lane[*].u_lane.res_verdict[2]"]
reason = "a lane's verdicts are codes 0 to 2, so the lane ties bit 2 to zero and its timing view gives that pin no clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload,seed=12"
# Bump array: each rail's bumps 50 um apart, the two rails' grids half a
# pitch apart both ways and centred on the die, 16 um pads. A bump feeds
# the M9 straps of its rail under its pad at three points each. flow/tlsrx_top/bumps.py writes these
# lines from the top's power grid.
sources.VDD = [["M9", 10.384, 5.200], ["M9", 10.384, 11.200], ["M9", 10.384, 17.200], ["M9", 10.384, 55.200], ["M9", 10.384, 61.200], ["M9", 10.384, 67.200], ["M9", 10.384, 105.200], ["M9", 10.384, 111.200], ["M9", 10.384, 117.200], ["M9", 10.384, 155.200], ["M9", 10.384, 161.200], ["M9", 10.384, 167.200], ["M9", 10.384, 205.200], ["M9", 10.384, 211.200], ["M9", 10.384, 217.200], ["M9", 10.384, 255.200], ["M9", 10.384, 261.200], ["M9", 10.384, 267.200], ["M9", 10.384, 305.200], ["M9", 10.384, 311.200], ["M9", 10.384, 317.200], ["M9", 61.584, 5.200], ["M9", 61.584, 11.200], ["M9", 61.584, 17.200], ["M9", 61.584, 55.200], ["M9", 61.584, 61.200], ["M9", 61.584, 67.200], ["M9", 61.584, 105.200], ["M9", 61.584, 111.200], ["M9", 61.584, 117.200], ["M9", 61.584, 155.200], ["M9", 61.584, 161.200], ["M9", 61.584, 167.200], ["M9", 61.584, 205.200], ["M9", 61.584, 211.200], ["M9", 61.584, 217.200], ["M9", 61.584, 255.200], ["M9", 61.584, 261.200], ["M9", 61.584, 267.200], ["M9", 61.584, 305.200], ["M9", 61.584, 311.200], ["M9", 61.584, 317.200], ["M9", 112.784, 5.200], ["M9", 112.784, 11.200], ["M9", 112.784, 17.200], ["M9", 112.784, 55.200], ["M9", 112.784, 61.200], ["M9", 112.784, 67.200], ["M9", 112.784, 105.200], ["M9", 112.784, 111.200], ["M9", 112.784, 117.200], ["M9", 112.784, 155.200], ["M9", 112.784, 161.200], ["M9", 112.784, 167.200], ["M9", 112.784, 205.200], ["M9", 112.784, 211.200], ["M9", 112.784, 217.200], ["M9", 112.784, 255.200], ["M9", 112.784, 261.200], ["M9", 112.784, 267.200], ["M9", 112.784, 305.200], ["M9", 112.784, 311.200], ["M9", 112.784, 317.200], ["M9", 163.984, 5.200], ["M9", 163.984, 11.200], ["M9", 163.984, 17.200], ["M9", 163.984, 55.200], ["M9", 163.984, 61.200], ["M9", 163.984, 67.200], ["M9", 163.984, 105.200], ["M9", 163.984, 111.200], ["M9", 163.984, 117.200], ["M9", 163.984, 155.200], ["M9", 163.984, 161.200], ["M9", 163.984, 167.200], ["M9", 163.984, 205.200], ["M9", 163.984, 211.200], ["M9", 163.984, 217.200], ["M9", 163.984, 255.200], ["M9", 163.984, 261.200], ["M9", 163.984, 267.200], ["M9", 163.984, 305.200], ["M9", 163.984, 311.200], ["M9", 163.984, 317.200], ["M9", 215.184, 5.200], ["M9", 215.184, 11.200], ["M9", 215.184, 17.200], ["M9", 215.184, 55.200], ["M9", 215.184, 61.200], ["M9", 215.184, 67.200], ["M9", 215.184, 105.200], ["M9", 215.184, 111.200], ["M9", 215.184, 117.200], ["M9", 215.184, 155.200], ["M9", 215.184, 161.200], ["M9", 215.184, 167.200], ["M9", 215.184, 205.200], ["M9", 215.184, 211.200], ["M9", 215.184, 217.200], ["M9", 215.184, 255.200], ["M9", 215.184, 261.200], ["M9", 215.184, 267.200], ["M9", 215.184, 305.200], ["M9", 215.184, 311.200], ["M9", 215.184, 317.200], ["M9", 266.384, 5.200], ["M9", 266.384, 11.200], ["M9", 266.384, 17.200], ["M9", 266.384, 55.200], ["M9", 266.384, 61.200], ["M9", 266.384, 67.200], ["M9", 266.384, 105.200], ["M9", 266.384, 111.200], ["M9", 266.384, 117.200], ["M9", 266.384, 155.200], ["M9", 266.384, 161.200], ["M9", 266.384, 167.200], ["M9", 266.384, 205.200], ["M9", 266.384, 211.200], ["M9", 266.384, 217.200], ["M9", 266.384, 255.200], ["M9", 266.384, 261.200], ["M9", 266.384, 267.200], ["M9", 266.384, 305.200], ["M9", 266.384, 311.200], ["M9", 266.384, 317.200], ["M9", 317.584, 5.200], ["M9", 317.584, 11.200], ["M9", 317.584, 17.200], ["M9", 317.584, 55.200], ["M9", 317.584, 61.200], ["M9", 317.584, 67.200], ["M9", 317.584, 105.200], ["M9", 317.584, 111.200], ["M9", 317.584, 117.200], ["M9", 317.584, 155.200], ["M9", 317.584, 161.200], ["M9", 317.584, 167.200], ["M9", 317.584, 205.200], ["M9", 317.584, 211.200], ["M9", 317.584, 217.200], ["M9", 317.584, 255.200], ["M9", 317.584, 261.200], ["M9", 317.584, 267.200], ["M9", 317.584, 305.200], ["M9", 317.584, 311.200], ["M9", 317.584, 317.200], ["M9", 368.784, 5.200], ["M9", 368.784, 11.200], ["M9", 368.784, 17.200], ["M9", 368.784, 55.200], ["M9", 368.784, 61.200], ["M9", 368.784, 67.200], ["M9", 368.784, 105.200], ["M9", 368.784, 111.200], ["M9", 368.784, 117.200], ["M9", 368.784, 155.200], ["M9", 368.784, 161.200], ["M9", 368.784, 167.200], ["M9", 368.784, 205.200], ["M9", 368.784, 211.200], ["M9", 368.784, 217.200], ["M9", 368.784, 255.200], ["M9", 368.784, 261.200], ["M9", 368.784, 267.200], ["M9", 368.784, 305.200], ["M9", 368.784, 311.200], ["M9", 368.784, 317.200], ["M9", 407.184, 5.200], ["M9", 407.184, 11.200], ["M9", 407.184, 17.200], ["M9", 407.184, 55.200], ["M9", 407.184, 61.200], ["M9", 407.184, 67.200], ["M9", 407.184, 105.200], ["M9", 407.184, 111.200], ["M9", 407.184, 117.200], ["M9", 407.184, 155.200], ["M9", 407.184, 161.200], ["M9", 407.184, 167.200], ["M9", 407.184, 205.200], ["M9", 407.184, 211.200], ["M9", 407.184, 217.200], ["M9", 407.184, 255.200], ["M9", 407.184, 261.200], ["M9", 407.184, 267.200], ["M9", 407.184, 305.200], ["M9", 407.184, 311.200], ["M9", 407.184, 317.200], ["M9", 419.984, 5.200], ["M9", 419.984, 11.200], ["M9", 419.984, 17.200], ["M9", 419.984, 55.200], ["M9", 419.984, 61.200], ["M9", 419.984, 67.200], ["M9", 419.984, 105.200], ["M9", 419.984, 111.200], ["M9", 419.984, 117.200], ["M9", 419.984, 155.200], ["M9", 419.984, 161.200], ["M9", 419.984, 167.200], ["M9", 419.984, 205.200], ["M9", 419.984, 211.200], ["M9", 419.984, 217.200], ["M9", 419.984, 255.200], ["M9", 419.984, 261.200], ["M9", 419.984, 267.200], ["M9", 419.984, 305.200], ["M9", 419.984, 311.200], ["M9", 419.984, 317.200], ["M9", 458.384, 5.200], ["M9", 458.384, 11.200], ["M9", 458.384, 17.200], ["M9", 458.384, 55.200], ["M9", 458.384, 61.200], ["M9", 458.384, 67.200], ["M9", 458.384, 105.200], ["M9", 458.384, 111.200], ["M9", 458.384, 117.200], ["M9", 458.384, 155.200], ["M9", 458.384, 161.200], ["M9", 458.384, 167.200], ["M9", 458.384, 205.200], ["M9", 458.384, 211.200], ["M9", 458.384, 217.200], ["M9", 458.384, 255.200], ["M9", 458.384, 261.200], ["M9", 458.384, 267.200], ["M9", 458.384, 305.200], ["M9", 458.384, 311.200], ["M9", 458.384, 317.200], ["M9", 471.184, 5.200], ["M9", 471.184, 11.200], ["M9", 471.184, 17.200], ["M9", 471.184, 55.200], ["M9", 471.184, 61.200], ["M9", 471.184, 67.200], ["M9", 471.184, 105.200], ["M9", 471.184, 111.200], ["M9", 471.184, 117.200], ["M9", 471.184, 155.200], ["M9", 471.184, 161.200], ["M9", 471.184, 167.200], ["M9", 471.184, 205.200], ["M9", 471.184, 211.200], ["M9", 471.184, 217.200], ["M9", 471.184, 255.200], ["M9", 471.184, 261.200], ["M9", 471.184, 267.200], ["M9", 471.184, 305.200], ["M9", 471.184, 311.200], ["M9", 471.184, 317.200], ["M9", 509.584, 5.200], ["M9", 509.584, 11.200], ["M9", 509.584, 17.200], ["M9", 509.584, 55.200], ["M9", 509.584, 61.200], ["M9", 509.584, 67.200], ["M9", 509.584, 105.200], ["M9", 509.584, 111.200], ["M9", 509.584, 117.200], ["M9", 509.584, 155.200], ["M9", 509.584, 161.200], ["M9", 509.584, 167.200], ["M9", 509.584, 205.200], ["M9", 509.584, 211.200], ["M9", 509.584, 217.200], ["M9", 509.584, 255.200], ["M9", 509.584, 261.200], ["M9", 509.584, 267.200], ["M9", 509.584, 305.200], ["M9", 509.584, 311.200], ["M9", 509.584, 317.200], ["M9", 522.384, 5.200], ["M9", 522.384, 11.200], ["M9", 522.384, 17.200], ["M9", 522.384, 55.200], ["M9", 522.384, 61.200], ["M9", 522.384, 67.200], ["M9", 522.384, 105.200], ["M9", 522.384, 111.200], ["M9", 522.384, 117.200], ["M9", 522.384, 155.200], ["M9", 522.384, 161.200], ["M9", 522.384, 167.200], ["M9", 522.384, 205.200], ["M9", 522.384, 211.200], ["M9", 522.384, 217.200], ["M9", 522.384, 255.200], ["M9", 522.384, 261.200], ["M9", 522.384, 267.200], ["M9", 522.384, 305.200], ["M9", 522.384, 311.200], ["M9", 522.384, 317.200], ["M9", 560.784, 5.200], ["M9", 560.784, 11.200], ["M9", 560.784, 17.200], ["M9", 560.784, 55.200], ["M9", 560.784, 61.200], ["M9", 560.784, 67.200], ["M9", 560.784, 105.200], ["M9", 560.784, 111.200], ["M9", 560.784, 117.200], ["M9", 560.784, 155.200], ["M9", 560.784, 161.200], ["M9", 560.784, 167.200], ["M9", 560.784, 205.200], ["M9", 560.784, 211.200], ["M9", 560.784, 217.200], ["M9", 560.784, 255.200], ["M9", 560.784, 261.200], ["M9", 560.784, 267.200], ["M9", 560.784, 305.200], ["M9", 560.784, 311.200], ["M9", 560.784, 317.200], ["M9", 611.984, 5.200], ["M9", 611.984, 11.200], ["M9", 611.984, 17.200], ["M9", 611.984, 55.200], ["M9", 611.984, 61.200], ["M9", 611.984, 67.200], ["M9", 611.984, 105.200], ["M9", 611.984, 111.200], ["M9", 611.984, 117.200], ["M9", 611.984, 155.200], ["M9", 611.984, 161.200], ["M9", 611.984, 167.200], ["M9", 611.984, 205.200], ["M9", 611.984, 211.200], ["M9", 611.984, 217.200], ["M9", 611.984, 255.200], ["M9", 611.984, 261.200], ["M9", 611.984, 267.200], ["M9", 611.984, 305.200], ["M9", 611.984, 311.200], ["M9", 611.984, 317.200], ["M9", 663.184, 5.200], ["M9", 663.184, 11.200], ["M9", 663.184, 17.200], ["M9", 663.184, 55.200], ["M9", 663.184, 61.200], ["M9", 663.184, 67.200], ["M9", 663.184, 105.200], ["M9", 663.184, 111.200], ["M9", 663.184, 117.200], ["M9", 663.184, 155.200], ["M9", 663.184, 161.200], ["M9", 663.184, 167.200], ["M9", 663.184, 205.200], ["M9", 663.184, 211.200], ["M9", 663.184, 217.200], ["M9", 663.184, 255.200], ["M9", 663.184, 261.200], ["M9", 663.184, 267.200], ["M9", 663.184, 305.200], ["M9", 663.184, 311.200], ["M9", 663.184, 317.200], ["M9", 714.384, 5.200], ["M9", 714.384, 11.200], ["M9", 714.384, 17.200], ["M9", 714.384, 55.200], ["M9", 714.384, 61.200], ["M9", 714.384, 67.200], ["M9", 714.384, 105.200], ["M9", 714.384, 111.200], ["M9", 714.384, 117.200], ["M9", 714.384, 155.200], ["M9", 714.384, 161.200], ["M9", 714.384, 167.200], ["M9", 714.384, 205.200], ["M9", 714.384, 211.200], ["M9", 714.384, 217.200], ["M9", 714.384, 255.200], ["M9", 714.384, 261.200], ["M9", 714.384, 267.200], ["M9", 714.384, 305.200], ["M9", 714.384, 311.200], ["M9", 714.384, 317.200], ["M9", 765.584, 5.200], ["M9", 765.584, 11.200], ["M9", 765.584, 17.200], ["M9", 765.584, 55.200], ["M9", 765.584, 61.200], ["M9", 765.584, 67.200], ["M9", 765.584, 105.200], ["M9", 765.584, 111.200], ["M9", 765.584, 117.200], ["M9", 765.584, 155.200], ["M9", 765.584, 161.200], ["M9", 765.584, 167.200], ["M9", 765.584, 205.200], ["M9", 765.584, 211.200], ["M9", 765.584, 217.200], ["M9", 765.584, 255.200], ["M9", 765.584, 261.200], ["M9", 765.584, 267.200], ["M9", 765.584, 305.200], ["M9", 765.584, 311.200], ["M9", 765.584, 317.200], ["M9", 816.784, 5.200], ["M9", 816.784, 11.200], ["M9", 816.784, 17.200], ["M9", 816.784, 55.200], ["M9", 816.784, 61.200], ["M9", 816.784, 67.200], ["M9", 816.784, 105.200], ["M9", 816.784, 111.200], ["M9", 816.784, 117.200], ["M9", 816.784, 155.200], ["M9", 816.784, 161.200], ["M9", 816.784, 167.200], ["M9", 816.784, 205.200], ["M9", 816.784, 211.200], ["M9", 816.784, 217.200], ["M9", 816.784, 255.200], ["M9", 816.784, 261.200], ["M9", 816.784, 267.200], ["M9", 816.784, 305.200], ["M9", 816.784, 311.200], ["M9", 816.784, 317.200], ["M9", 867.984, 5.200], ["M9", 867.984, 11.200], ["M9", 867.984, 17.200], ["M9", 867.984, 55.200], ["M9", 867.984, 61.200], ["M9", 867.984, 67.200], ["M9", 867.984, 105.200], ["M9", 867.984, 111.200], ["M9", 867.984, 117.200], ["M9", 867.984, 155.200], ["M9", 867.984, 161.200], ["M9", 867.984, 167.200], ["M9", 867.984, 205.200], ["M9", 867.984, 211.200], ["M9", 867.984, 217.200], ["M9", 867.984, 255.200], ["M9", 867.984, 261.200], ["M9", 867.984, 267.200], ["M9", 867.984, 305.200], ["M9", 867.984, 311.200], ["M9", 867.984, 317.200], ["M9", 919.184, 5.200], ["M9", 919.184, 11.200], ["M9", 919.184, 17.200], ["M9", 919.184, 55.200], ["M9", 919.184, 61.200], ["M9", 919.184, 67.200], ["M9", 919.184, 105.200], ["M9", 919.184, 111.200], ["M9", 919.184, 117.200], ["M9", 919.184, 155.200], ["M9", 919.184, 161.200], ["M9", 919.184, 167.200], ["M9", 919.184, 205.200], ["M9", 919.184, 211.200], ["M9", 919.184, 217.200], ["M9", 919.184, 255.200], ["M9", 919.184, 261.200], ["M9", 919.184, 267.200], ["M9", 919.184, 305.200], ["M9", 919.184, 311.200], ["M9", 919.184, 317.200], ["M9", 957.584, 5.200], ["M9", 957.584, 11.200], ["M9", 957.584, 17.200], ["M9", 957.584, 55.200], ["M9", 957.584, 61.200], ["M9", 957.584, 67.200], ["M9", 957.584, 105.200], ["M9", 957.584, 111.200], ["M9", 957.584, 117.200], ["M9", 957.584, 155.200], ["M9", 957.584, 161.200], ["M9", 957.584, 167.200], ["M9", 957.584, 205.200], ["M9", 957.584, 211.200], ["M9", 957.584, 217.200], ["M9", 957.584, 255.200], ["M9", 957.584, 261.200], ["M9", 957.584, 267.200], ["M9", 957.584, 305.200], ["M9", 957.584, 311.200], ["M9", 957.584, 317.200], ["M9", 970.384, 5.200], ["M9", 970.384, 11.200], ["M9", 970.384, 17.200], ["M9", 970.384, 55.200], ["M9", 970.384, 61.200], ["M9", 970.384, 67.200], ["M9", 970.384, 105.200], ["M9", 970.384, 111.200], ["M9", 970.384, 117.200], ["M9", 970.384, 155.200], ["M9", 970.384, 161.200], ["M9", 970.384, 167.200], ["M9", 970.384, 205.200], ["M9", 970.384, 211.200], ["M9", 970.384, 217.200], ["M9", 970.384, 255.200], ["M9", 970.384, 261.200], ["M9", 970.384, 267.200], ["M9", 970.384, 305.200], ["M9", 970.384, 311.200], ["M9", 970.384, 317.200], ["M9", 1008.784, 5.200], ["M9", 1008.784, 11.200], ["M9", 1008.784, 17.200], ["M9", 1008.784, 55.200], ["M9", 1008.784, 61.200], ["M9", 1008.784, 67.200], ["M9", 1008.784, 105.200], ["M9", 1008.784, 111.200], ["M9", 1008.784, 117.200], ["M9", 1008.784, 155.200], ["M9", 1008.784, 161.200], ["M9", 1008.784, 167.200], ["M9", 1008.784, 205.200], ["M9", 1008.784, 211.200], ["M9", 1008.784, 217.200], ["M9", 1008.784, 255.200], ["M9", 1008.784, 261.200], ["M9", 1008.784, 267.200], ["M9", 1008.784, 305.200], ["M9", 1008.784, 311.200], ["M9", 1008.784, 317.200], ["M9", 1021.584, 5.200], ["M9", 1021.584, 11.200], ["M9", 1021.584, 17.200], ["M9", 1021.584, 55.200], ["M9", 1021.584, 61.200], ["M9", 1021.584, 67.200], ["M9", 1021.584, 105.200], ["M9", 1021.584, 111.200], ["M9", 1021.584, 117.200], ["M9", 1021.584, 155.200], ["M9", 1021.584, 161.200], ["M9", 1021.584, 167.200], ["M9", 1021.584, 205.200], ["M9", 1021.584, 211.200], ["M9", 1021.584, 217.200], ["M9", 1021.584, 255.200], ["M9", 1021.584, 261.200], ["M9", 1021.584, 267.200], ["M9", 1021.584, 305.200], ["M9", 1021.584, 311.200], ["M9", 1021.584, 317.200], ["M9", 1059.984, 5.200], ["M9", 1059.984, 11.200], ["M9", 1059.984, 17.200], ["M9", 1059.984, 55.200], ["M9", 1059.984, 61.200], ["M9", 1059.984, 67.200], ["M9", 1059.984, 105.200], ["M9", 1059.984, 111.200], ["M9", 1059.984, 117.200], ["M9", 1059.984, 155.200], ["M9", 1059.984, 161.200], ["M9", 1059.984, 167.200], ["M9", 1059.984, 205.200], ["M9", 1059.984, 211.200], ["M9", 1059.984, 217.200], ["M9", 1059.984, 255.200], ["M9", 1059.984, 261.200], ["M9", 1059.984, 267.200], ["M9", 1059.984, 305.200], ["M9", 1059.984, 311.200], ["M9", 1059.984, 317.200], ["M9", 1072.784, 5.200], ["M9", 1072.784, 11.200], ["M9", 1072.784, 17.200], ["M9", 1072.784, 55.200], ["M9", 1072.784, 61.200], ["M9", 1072.784, 67.200], ["M9", 1072.784, 105.200], ["M9", 1072.784, 111.200], ["M9", 1072.784, 117.200], ["M9", 1072.784, 155.200], ["M9", 1072.784, 161.200], ["M9", 1072.784, 167.200], ["M9", 1072.784, 205.200], ["M9", 1072.784, 211.200], ["M9", 1072.784, 217.200], ["M9", 1072.784, 255.200], ["M9", 1072.784, 261.200], ["M9", 1072.784, 267.200], ["M9", 1072.784, 305.200], ["M9", 1072.784, 311.200], ["M9", 1072.784, 317.200]]
sources.VSS = [["M9", 32.784, 30.200], ["M9", 32.784, 36.200], ["M9", 32.784, 42.200], ["M9", 32.784, 80.200], ["M9", 32.784, 86.200], ["M9", 32.784, 92.200], ["M9", 32.784, 130.200], ["M9", 32.784, 136.200], ["M9", 32.784, 142.200], ["M9", 32.784, 180.200], ["M9", 32.784, 186.200], ["M9", 32.784, 192.200], ["M9", 32.784, 230.200], ["M9", 32.784, 236.200], ["M9", 32.784, 242.200], ["M9", 32.784, 280.200], ["M9", 32.784, 286.200], ["M9", 32.784, 292.200], ["M9", 45.584, 30.200], ["M9", 45.584, 36.200], ["M9", 45.584, 42.200], ["M9", 45.584, 80.200], ["M9", 45.584, 86.200], ["M9", 45.584, 92.200], ["M9", 45.584, 130.200], ["M9", 45.584, 136.200], ["M9", 45.584, 142.200], ["M9", 45.584, 180.200], ["M9", 45.584, 186.200], ["M9", 45.584, 192.200], ["M9", 45.584, 230.200], ["M9", 45.584, 236.200], ["M9", 45.584, 242.200], ["M9", 45.584, 280.200], ["M9", 45.584, 286.200], ["M9", 45.584, 292.200], ["M9", 83.984, 30.200], ["M9", 83.984, 36.200], ["M9", 83.984, 42.200], ["M9", 83.984, 80.200], ["M9", 83.984, 86.200], ["M9", 83.984, 92.200], ["M9", 83.984, 130.200], ["M9", 83.984, 136.200], ["M9", 83.984, 142.200], ["M9", 83.984, 180.200], ["M9", 83.984, 186.200], ["M9", 83.984, 192.200], ["M9", 83.984, 230.200], ["M9", 83.984, 236.200], ["M9", 83.984, 242.200], ["M9", 83.984, 280.200], ["M9", 83.984, 286.200], ["M9", 83.984, 292.200], ["M9", 96.784, 30.200], ["M9", 96.784, 36.200], ["M9", 96.784, 42.200], ["M9", 96.784, 80.200], ["M9", 96.784, 86.200], ["M9", 96.784, 92.200], ["M9", 96.784, 130.200], ["M9", 96.784, 136.200], ["M9", 96.784, 142.200], ["M9", 96.784, 180.200], ["M9", 96.784, 186.200], ["M9", 96.784, 192.200], ["M9", 96.784, 230.200], ["M9", 96.784, 236.200], ["M9", 96.784, 242.200], ["M9", 96.784, 280.200], ["M9", 96.784, 286.200], ["M9", 96.784, 292.200], ["M9", 135.184, 30.200], ["M9", 135.184, 36.200], ["M9", 135.184, 42.200], ["M9", 135.184, 80.200], ["M9", 135.184, 86.200], ["M9", 135.184, 92.200], ["M9", 135.184, 130.200], ["M9", 135.184, 136.200], ["M9", 135.184, 142.200], ["M9", 135.184, 180.200], ["M9", 135.184, 186.200], ["M9", 135.184, 192.200], ["M9", 135.184, 230.200], ["M9", 135.184, 236.200], ["M9", 135.184, 242.200], ["M9", 135.184, 280.200], ["M9", 135.184, 286.200], ["M9", 135.184, 292.200], ["M9", 186.384, 30.200], ["M9", 186.384, 36.200], ["M9", 186.384, 42.200], ["M9", 186.384, 80.200], ["M9", 186.384, 86.200], ["M9", 186.384, 92.200], ["M9", 186.384, 130.200], ["M9", 186.384, 136.200], ["M9", 186.384, 142.200], ["M9", 186.384, 180.200], ["M9", 186.384, 186.200], ["M9", 186.384, 192.200], ["M9", 186.384, 230.200], ["M9", 186.384, 236.200], ["M9", 186.384, 242.200], ["M9", 186.384, 280.200], ["M9", 186.384, 286.200], ["M9", 186.384, 292.200], ["M9", 237.584, 30.200], ["M9", 237.584, 36.200], ["M9", 237.584, 42.200], ["M9", 237.584, 80.200], ["M9", 237.584, 86.200], ["M9", 237.584, 92.200], ["M9", 237.584, 130.200], ["M9", 237.584, 136.200], ["M9", 237.584, 142.200], ["M9", 237.584, 180.200], ["M9", 237.584, 186.200], ["M9", 237.584, 192.200], ["M9", 237.584, 230.200], ["M9", 237.584, 236.200], ["M9", 237.584, 242.200], ["M9", 237.584, 280.200], ["M9", 237.584, 286.200], ["M9", 237.584, 292.200], ["M9", 288.784, 30.200], ["M9", 288.784, 36.200], ["M9", 288.784, 42.200], ["M9", 288.784, 80.200], ["M9", 288.784, 86.200], ["M9", 288.784, 92.200], ["M9", 288.784, 130.200], ["M9", 288.784, 136.200], ["M9", 288.784, 142.200], ["M9", 288.784, 180.200], ["M9", 288.784, 186.200], ["M9", 288.784, 192.200], ["M9", 288.784, 230.200], ["M9", 288.784, 236.200], ["M9", 288.784, 242.200], ["M9", 288.784, 280.200], ["M9", 288.784, 286.200], ["M9", 288.784, 292.200], ["M9", 339.984, 30.200], ["M9", 339.984, 36.200], ["M9", 339.984, 42.200], ["M9", 339.984, 80.200], ["M9", 339.984, 86.200], ["M9", 339.984, 92.200], ["M9", 339.984, 130.200], ["M9", 339.984, 136.200], ["M9", 339.984, 142.200], ["M9", 339.984, 180.200], ["M9", 339.984, 186.200], ["M9", 339.984, 192.200], ["M9", 339.984, 230.200], ["M9", 339.984, 236.200], ["M9", 339.984, 242.200], ["M9", 339.984, 280.200], ["M9", 339.984, 286.200], ["M9", 339.984, 292.200], ["M9", 391.184, 30.200], ["M9", 391.184, 36.200], ["M9", 391.184, 42.200], ["M9", 391.184, 80.200], ["M9", 391.184, 86.200], ["M9", 391.184, 92.200], ["M9", 391.184, 130.200], ["M9", 391.184, 136.200], ["M9", 391.184, 142.200], ["M9", 391.184, 180.200], ["M9", 391.184, 186.200], ["M9", 391.184, 192.200], ["M9", 391.184, 230.200], ["M9", 391.184, 236.200], ["M9", 391.184, 242.200], ["M9", 391.184, 280.200], ["M9", 391.184, 286.200], ["M9", 391.184, 292.200], ["M9", 442.384, 30.200], ["M9", 442.384, 36.200], ["M9", 442.384, 42.200], ["M9", 442.384, 80.200], ["M9", 442.384, 86.200], ["M9", 442.384, 92.200], ["M9", 442.384, 130.200], ["M9", 442.384, 136.200], ["M9", 442.384, 142.200], ["M9", 442.384, 180.200], ["M9", 442.384, 186.200], ["M9", 442.384, 192.200], ["M9", 442.384, 230.200], ["M9", 442.384, 236.200], ["M9", 442.384, 242.200], ["M9", 442.384, 280.200], ["M9", 442.384, 286.200], ["M9", 442.384, 292.200], ["M9", 493.584, 30.200], ["M9", 493.584, 36.200], ["M9", 493.584, 42.200], ["M9", 493.584, 80.200], ["M9", 493.584, 86.200], ["M9", 493.584, 92.200], ["M9", 493.584, 130.200], ["M9", 493.584, 136.200], ["M9", 493.584, 142.200], ["M9", 493.584, 180.200], ["M9", 493.584, 186.200], ["M9", 493.584, 192.200], ["M9", 493.584, 230.200], ["M9", 493.584, 236.200], ["M9", 493.584, 242.200], ["M9", 493.584, 280.200], ["M9", 493.584, 286.200], ["M9", 493.584, 292.200], ["M9", 531.984, 30.200], ["M9", 531.984, 36.200], ["M9", 531.984, 42.200], ["M9", 531.984, 80.200], ["M9", 531.984, 86.200], ["M9", 531.984, 92.200], ["M9", 531.984, 130.200], ["M9", 531.984, 136.200], ["M9", 531.984, 142.200], ["M9", 531.984, 180.200], ["M9", 531.984, 186.200], ["M9", 531.984, 192.200], ["M9", 531.984, 230.200], ["M9", 531.984, 236.200], ["M9", 531.984, 242.200], ["M9", 531.984, 280.200], ["M9", 531.984, 286.200], ["M9", 531.984, 292.200], ["M9", 544.784, 30.200], ["M9", 544.784, 36.200], ["M9", 544.784, 42.200], ["M9", 544.784, 80.200], ["M9", 544.784, 86.200], ["M9", 544.784, 92.200], ["M9", 544.784, 130.200], ["M9", 544.784, 136.200], ["M9", 544.784, 142.200], ["M9", 544.784, 180.200], ["M9", 544.784, 186.200], ["M9", 544.784, 192.200], ["M9", 544.784, 230.200], ["M9", 544.784, 236.200], ["M9", 544.784, 242.200], ["M9", 544.784, 280.200], ["M9", 544.784, 286.200], ["M9", 544.784, 292.200], ["M9", 583.184, 30.200], ["M9", 583.184, 36.200], ["M9", 583.184, 42.200], ["M9", 583.184, 80.200], ["M9", 583.184, 86.200], ["M9", 583.184, 92.200], ["M9", 583.184, 130.200], ["M9", 583.184, 136.200], ["M9", 583.184, 142.200], ["M9", 583.184, 180.200], ["M9", 583.184, 186.200], ["M9", 583.184, 192.200], ["M9", 583.184, 230.200], ["M9", 583.184, 236.200], ["M9", 583.184, 242.200], ["M9", 583.184, 280.200], ["M9", 583.184, 286.200], ["M9", 583.184, 292.200], ["M9", 595.984, 30.200], ["M9", 595.984, 36.200], ["M9", 595.984, 42.200], ["M9", 595.984, 80.200], ["M9", 595.984, 86.200], ["M9", 595.984, 92.200], ["M9", 595.984, 130.200], ["M9", 595.984, 136.200], ["M9", 595.984, 142.200], ["M9", 595.984, 180.200], ["M9", 595.984, 186.200], ["M9", 595.984, 192.200], ["M9", 595.984, 230.200], ["M9", 595.984, 236.200], ["M9", 595.984, 242.200], ["M9", 595.984, 280.200], ["M9", 595.984, 286.200], ["M9", 595.984, 292.200], ["M9", 634.384, 30.200], ["M9", 634.384, 36.200], ["M9", 634.384, 42.200], ["M9", 634.384, 80.200], ["M9", 634.384, 86.200], ["M9", 634.384, 92.200], ["M9", 634.384, 130.200], ["M9", 634.384, 136.200], ["M9", 634.384, 142.200], ["M9", 634.384, 180.200], ["M9", 634.384, 186.200], ["M9", 634.384, 192.200], ["M9", 634.384, 230.200], ["M9", 634.384, 236.200], ["M9", 634.384, 242.200], ["M9", 634.384, 280.200], ["M9", 634.384, 286.200], ["M9", 634.384, 292.200], ["M9", 647.184, 30.200], ["M9", 647.184, 36.200], ["M9", 647.184, 42.200], ["M9", 647.184, 80.200], ["M9", 647.184, 86.200], ["M9", 647.184, 92.200], ["M9", 647.184, 130.200], ["M9", 647.184, 136.200], ["M9", 647.184, 142.200], ["M9", 647.184, 180.200], ["M9", 647.184, 186.200], ["M9", 647.184, 192.200], ["M9", 647.184, 230.200], ["M9", 647.184, 236.200], ["M9", 647.184, 242.200], ["M9", 647.184, 280.200], ["M9", 647.184, 286.200], ["M9", 647.184, 292.200], ["M9", 685.584, 30.200], ["M9", 685.584, 36.200], ["M9", 685.584, 42.200], ["M9", 685.584, 80.200], ["M9", 685.584, 86.200], ["M9", 685.584, 92.200], ["M9", 685.584, 130.200], ["M9", 685.584, 136.200], ["M9", 685.584, 142.200], ["M9", 685.584, 180.200], ["M9", 685.584, 186.200], ["M9", 685.584, 192.200], ["M9", 685.584, 230.200], ["M9", 685.584, 236.200], ["M9", 685.584, 242.200], ["M9", 685.584, 280.200], ["M9", 685.584, 286.200], ["M9", 685.584, 292.200], ["M9", 736.784, 30.200], ["M9", 736.784, 36.200], ["M9", 736.784, 42.200], ["M9", 736.784, 80.200], ["M9", 736.784, 86.200], ["M9", 736.784, 92.200], ["M9", 736.784, 130.200], ["M9", 736.784, 136.200], ["M9", 736.784, 142.200], ["M9", 736.784, 180.200], ["M9", 736.784, 186.200], ["M9", 736.784, 192.200], ["M9", 736.784, 230.200], ["M9", 736.784, 236.200], ["M9", 736.784, 242.200], ["M9", 736.784, 280.200], ["M9", 736.784, 286.200], ["M9", 736.784, 292.200], ["M9", 787.984, 30.200], ["M9", 787.984, 36.200], ["M9", 787.984, 42.200], ["M9", 787.984, 80.200], ["M9", 787.984, 86.200], ["M9", 787.984, 92.200], ["M9", 787.984, 130.200], ["M9", 787.984, 136.200], ["M9", 787.984, 142.200], ["M9", 787.984, 180.200], ["M9", 787.984, 186.200], ["M9", 787.984, 192.200], ["M9", 787.984, 230.200], ["M9", 787.984, 236.200], ["M9", 787.984, 242.200], ["M9", 787.984, 280.200], ["M9", 787.984, 286.200], ["M9", 787.984, 292.200], ["M9", 839.184, 30.200], ["M9", 839.184, 36.200], ["M9", 839.184, 42.200], ["M9", 839.184, 80.200], ["M9", 839.184, 86.200], ["M9", 839.184, 92.200], ["M9", 839.184, 130.200], ["M9", 839.184, 136.200], ["M9", 839.184, 142.200], ["M9", 839.184, 180.200], ["M9", 839.184, 186.200], ["M9", 839.184, 192.200], ["M9", 839.184, 230.200], ["M9", 839.184, 236.200], ["M9", 839.184, 242.200], ["M9", 839.184, 280.200], ["M9", 839.184, 286.200], ["M9", 839.184, 292.200], ["M9", 890.384, 30.200], ["M9", 890.384, 36.200], ["M9", 890.384, 42.200], ["M9", 890.384, 80.200], ["M9", 890.384, 86.200], ["M9", 890.384, 92.200], ["M9", 890.384, 130.200], ["M9", 890.384, 136.200], ["M9", 890.384, 142.200], ["M9", 890.384, 180.200], ["M9", 890.384, 186.200], ["M9", 890.384, 192.200], ["M9", 890.384, 230.200], ["M9", 890.384, 236.200], ["M9", 890.384, 242.200], ["M9", 890.384, 280.200], ["M9", 890.384, 286.200], ["M9", 890.384, 292.200], ["M9", 941.584, 30.200], ["M9", 941.584, 36.200], ["M9", 941.584, 42.200], ["M9", 941.584, 80.200], ["M9", 941.584, 86.200], ["M9", 941.584, 92.200], ["M9", 941.584, 130.200], ["M9", 941.584, 136.200], ["M9", 941.584, 142.200], ["M9", 941.584, 180.200], ["M9", 941.584, 186.200], ["M9", 941.584, 192.200], ["M9", 941.584, 230.200], ["M9", 941.584, 236.200], ["M9", 941.584, 242.200], ["M9", 941.584, 280.200], ["M9", 941.584, 286.200], ["M9", 941.584, 292.200], ["M9", 992.784, 30.200], ["M9", 992.784, 36.200], ["M9", 992.784, 42.200], ["M9", 992.784, 80.200], ["M9", 992.784, 86.200], ["M9", 992.784, 92.200], ["M9", 992.784, 130.200], ["M9", 992.784, 136.200], ["M9", 992.784, 142.200], ["M9", 992.784, 180.200], ["M9", 992.784, 186.200], ["M9", 992.784, 192.200], ["M9", 992.784, 230.200], ["M9", 992.784, 236.200], ["M9", 992.784, 242.200], ["M9", 992.784, 280.200], ["M9", 992.784, 286.200], ["M9", 992.784, 292.200], ["M9", 1043.984, 30.200], ["M9", 1043.984, 36.200], ["M9", 1043.984, 42.200], ["M9", 1043.984, 80.200], ["M9", 1043.984, 86.200], ["M9", 1043.984, 92.200], ["M9", 1043.984, 130.200], ["M9", 1043.984, 136.200], ["M9", 1043.984, 142.200], ["M9", 1043.984, 180.200], ["M9", 1043.984, 186.200], ["M9", 1043.984, 192.200], ["M9", 1043.984, 230.200], ["M9", 1043.984, 236.200], ["M9", 1043.984, 242.200], ["M9", 1043.984, 280.200], ["M9", 1043.984, 286.200], ["M9", 1043.984, 292.200]]
