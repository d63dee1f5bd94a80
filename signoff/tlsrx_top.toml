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
# pitch apart both ways, 16 um pads. A bump feeds the M9 straps of its rail
# under its pad at three points each. flow/tlsrx_top/bumps.py writes these
# lines from the top's power grid.
sources.VDD = [["M9", 10.384, 10.000], ["M9", 10.384, 16.000], ["M9", 10.384, 54.000], ["M9", 10.384, 60.000], ["M9", 10.384, 66.000], ["M9", 10.384, 104.000], ["M9", 10.384, 110.000], ["M9", 10.384, 116.000], ["M9", 10.384, 154.000], ["M9", 10.384, 160.000], ["M9", 10.384, 166.000], ["M9", 10.384, 204.000], ["M9", 10.384, 210.000], ["M9", 10.384, 216.000], ["M9", 10.384, 254.000], ["M9", 10.384, 260.000], ["M9", 10.384, 266.000], ["M9", 10.384, 304.000], ["M9", 10.384, 310.000], ["M9", 10.384, 316.000], ["M9", 61.584, 10.000], ["M9", 61.584, 16.000], ["M9", 61.584, 54.000], ["M9", 61.584, 60.000], ["M9", 61.584, 66.000], ["M9", 61.584, 104.000], ["M9", 61.584, 110.000], ["M9", 61.584, 116.000], ["M9", 61.584, 154.000], ["M9", 61.584, 160.000], ["M9", 61.584, 166.000], ["M9", 61.584, 204.000], ["M9", 61.584, 210.000], ["M9", 61.584, 216.000], ["M9", 61.584, 254.000], ["M9", 61.584, 260.000], ["M9", 61.584, 266.000], ["M9", 61.584, 304.000], ["M9", 61.584, 310.000], ["M9", 61.584, 316.000], ["M9", 112.784, 10.000], ["M9", 112.784, 16.000], ["M9", 112.784, 54.000], ["M9", 112.784, 60.000], ["M9", 112.784, 66.000], ["M9", 112.784, 104.000], ["M9", 112.784, 110.000], ["M9", 112.784, 116.000], ["M9", 112.784, 154.000], ["M9", 112.784, 160.000], ["M9", 112.784, 166.000], ["M9", 112.784, 204.000], ["M9", 112.784, 210.000], ["M9", 112.784, 216.000], ["M9", 112.784, 254.000], ["M9", 112.784, 260.000], ["M9", 112.784, 266.000], ["M9", 112.784, 304.000], ["M9", 112.784, 310.000], ["M9", 112.784, 316.000], ["M9", 163.984, 10.000], ["M9", 163.984, 16.000], ["M9", 163.984, 54.000], ["M9", 163.984, 60.000], ["M9", 163.984, 66.000], ["M9", 163.984, 104.000], ["M9", 163.984, 110.000], ["M9", 163.984, 116.000], ["M9", 163.984, 154.000], ["M9", 163.984, 160.000], ["M9", 163.984, 166.000], ["M9", 163.984, 204.000], ["M9", 163.984, 210.000], ["M9", 163.984, 216.000], ["M9", 163.984, 254.000], ["M9", 163.984, 260.000], ["M9", 163.984, 266.000], ["M9", 163.984, 304.000], ["M9", 163.984, 310.000], ["M9", 163.984, 316.000], ["M9", 202.384, 10.000], ["M9", 202.384, 16.000], ["M9", 202.384, 54.000], ["M9", 202.384, 60.000], ["M9", 202.384, 66.000], ["M9", 202.384, 104.000], ["M9", 202.384, 110.000], ["M9", 202.384, 116.000], ["M9", 202.384, 154.000], ["M9", 202.384, 160.000], ["M9", 202.384, 166.000], ["M9", 202.384, 204.000], ["M9", 202.384, 210.000], ["M9", 202.384, 216.000], ["M9", 202.384, 254.000], ["M9", 202.384, 260.000], ["M9", 202.384, 266.000], ["M9", 202.384, 304.000], ["M9", 202.384, 310.000], ["M9", 202.384, 316.000], ["M9", 215.184, 10.000], ["M9", 215.184, 16.000], ["M9", 215.184, 54.000], ["M9", 215.184, 60.000], ["M9", 215.184, 66.000], ["M9", 215.184, 104.000], ["M9", 215.184, 110.000], ["M9", 215.184, 116.000], ["M9", 215.184, 154.000], ["M9", 215.184, 160.000], ["M9", 215.184, 166.000], ["M9", 215.184, 204.000], ["M9", 215.184, 210.000], ["M9", 215.184, 216.000], ["M9", 215.184, 254.000], ["M9", 215.184, 260.000], ["M9", 215.184, 266.000], ["M9", 215.184, 304.000], ["M9", 215.184, 310.000], ["M9", 215.184, 316.000], ["M9", 253.584, 10.000], ["M9", 253.584, 16.000], ["M9", 253.584, 54.000], ["M9", 253.584, 60.000], ["M9", 253.584, 66.000], ["M9", 253.584, 104.000], ["M9", 253.584, 110.000], ["M9", 253.584, 116.000], ["M9", 253.584, 154.000], ["M9", 253.584, 160.000], ["M9", 253.584, 166.000], ["M9", 253.584, 204.000], ["M9", 253.584, 210.000], ["M9", 253.584, 216.000], ["M9", 253.584, 254.000], ["M9", 253.584, 260.000], ["M9", 253.584, 266.000], ["M9", 253.584, 304.000], ["M9", 253.584, 310.000], ["M9", 253.584, 316.000], ["M9", 266.384, 10.000], ["M9", 266.384, 16.000], ["M9", 266.384, 54.000], ["M9", 266.384, 60.000], ["M9", 266.384, 66.000], ["M9", 266.384, 104.000], ["M9", 266.384, 110.000], ["M9", 266.384, 116.000], ["M9", 266.384, 154.000], ["M9", 266.384, 160.000], ["M9", 266.384, 166.000], ["M9", 266.384, 204.000], ["M9", 266.384, 210.000], ["M9", 266.384, 216.000], ["M9", 266.384, 254.000], ["M9", 266.384, 260.000], ["M9", 266.384, 266.000], ["M9", 266.384, 304.000], ["M9", 266.384, 310.000], ["M9", 266.384, 316.000], ["M9", 304.784, 10.000], ["M9", 304.784, 16.000], ["M9", 304.784, 54.000], ["M9", 304.784, 60.000], ["M9", 304.784, 66.000], ["M9", 304.784, 104.000], ["M9", 304.784, 110.000], ["M9", 304.784, 116.000], ["M9", 304.784, 154.000], ["M9", 304.784, 160.000], ["M9", 304.784, 166.000], ["M9", 304.784, 204.000], ["M9", 304.784, 210.000], ["M9", 304.784, 216.000], ["M9", 304.784, 254.000], ["M9", 304.784, 260.000], ["M9", 304.784, 266.000], ["M9", 304.784, 304.000], ["M9", 304.784, 310.000], ["M9", 304.784, 316.000], ["M9", 317.584, 10.000], ["M9", 317.584, 16.000], ["M9", 317.584, 54.000], ["M9", 317.584, 60.000], ["M9", 317.584, 66.000], ["M9", 317.584, 104.000], ["M9", 317.584, 110.000], ["M9", 317.584, 116.000], ["M9", 317.584, 154.000], ["M9", 317.584, 160.000], ["M9", 317.584, 166.000], ["M9", 317.584, 204.000], ["M9", 317.584, 210.000], ["M9", 317.584, 216.000], ["M9", 317.584, 254.000], ["M9", 317.584, 260.000], ["M9", 317.584, 266.000], ["M9", 317.584, 304.000], ["M9", 317.584, 310.000], ["M9", 317.584, 316.000], ["M9", 355.984, 10.000], ["M9", 355.984, 16.000], ["M9", 355.984, 54.000], ["M9", 355.984, 60.000], ["M9", 355.984, 66.000], ["M9", 355.984, 104.000], ["M9", 355.984, 110.000], ["M9", 355.984, 116.000], ["M9", 355.984, 154.000], ["M9", 355.984, 160.000], ["M9", 355.984, 166.000], ["M9", 355.984, 204.000], ["M9", 355.984, 210.000], ["M9", 355.984, 216.000], ["M9", 355.984, 254.000], ["M9", 355.984, 260.000], ["M9", 355.984, 266.000], ["M9", 355.984, 304.000], ["M9", 355.984, 310.000], ["M9", 355.984, 316.000], ["M9", 407.184, 10.000], ["M9", 407.184, 16.000], ["M9", 407.184, 54.000], ["M9", 407.184, 60.000], ["M9", 407.184, 66.000], ["M9", 407.184, 104.000], ["M9", 407.184, 110.000], ["M9", 407.184, 116.000], ["M9", 407.184, 154.000], ["M9", 407.184, 160.000], ["M9", 407.184, 166.000], ["M9", 407.184, 204.000], ["M9", 407.184, 210.000], ["M9", 407.184, 216.000], ["M9", 407.184, 254.000], ["M9", 407.184, 260.000], ["M9", 407.184, 266.000], ["M9", 407.184, 304.000], ["M9", 407.184, 310.000], ["M9", 407.184, 316.000], ["M9", 458.384, 10.000], ["M9", 458.384, 16.000], ["M9", 458.384, 54.000], ["M9", 458.384, 60.000], ["M9", 458.384, 66.000], ["M9", 458.384, 104.000], ["M9", 458.384, 110.000], ["M9", 458.384, 116.000], ["M9", 458.384, 154.000], ["M9", 458.384, 160.000], ["M9", 458.384, 166.000], ["M9", 458.384, 204.000], ["M9", 458.384, 210.000], ["M9", 458.384, 216.000], ["M9", 458.384, 254.000], ["M9", 458.384, 260.000], ["M9", 458.384, 266.000], ["M9", 458.384, 304.000], ["M9", 458.384, 310.000], ["M9", 458.384, 316.000], ["M9", 509.584, 10.000], ["M9", 509.584, 16.000], ["M9", 509.584, 54.000], ["M9", 509.584, 60.000], ["M9", 509.584, 66.000], ["M9", 509.584, 104.000], ["M9", 509.584, 110.000], ["M9", 509.584, 116.000], ["M9", 509.584, 154.000], ["M9", 509.584, 160.000], ["M9", 509.584, 166.000], ["M9", 509.584, 204.000], ["M9", 509.584, 210.000], ["M9", 509.584, 216.000], ["M9", 509.584, 254.000], ["M9", 509.584, 260.000], ["M9", 509.584, 266.000], ["M9", 509.584, 304.000], ["M9", 509.584, 310.000], ["M9", 509.584, 316.000], ["M9", 560.784, 10.000], ["M9", 560.784, 16.000], ["M9", 560.784, 54.000], ["M9", 560.784, 60.000], ["M9", 560.784, 66.000], ["M9", 560.784, 104.000], ["M9", 560.784, 110.000], ["M9", 560.784, 116.000], ["M9", 560.784, 154.000], ["M9", 560.784, 160.000], ["M9", 560.784, 166.000], ["M9", 560.784, 204.000], ["M9", 560.784, 210.000], ["M9", 560.784, 216.000], ["M9", 560.784, 254.000], ["M9", 560.784, 260.000], ["M9", 560.784, 266.000], ["M9", 560.784, 304.000], ["M9", 560.784, 310.000], ["M9", 560.784, 316.000], ["M9", 611.984, 10.000], ["M9", 611.984, 16.000], ["M9", 611.984, 54.000], ["M9", 611.984, 60.000], ["M9", 611.984, 66.000], ["M9", 611.984, 104.000], ["M9", 611.984, 110.000], ["M9", 611.984, 116.000], ["M9", 611.984, 154.000], ["M9", 611.984, 160.000], ["M9", 611.984, 166.000], ["M9", 611.984, 204.000], ["M9", 611.984, 210.000], ["M9", 611.984, 216.000], ["M9", 611.984, 254.000], ["M9", 611.984, 260.000], ["M9", 611.984, 266.000], ["M9", 611.984, 304.000], ["M9", 611.984, 310.000], ["M9", 611.984, 316.000], ["M9", 663.184, 10.000], ["M9", 663.184, 16.000], ["M9", 663.184, 54.000], ["M9", 663.184, 60.000], ["M9", 663.184, 66.000], ["M9", 663.184, 104.000], ["M9", 663.184, 110.000], ["M9", 663.184, 116.000], ["M9", 663.184, 154.000], ["M9", 663.184, 160.000], ["M9", 663.184, 166.000], ["M9", 663.184, 204.000], ["M9", 663.184, 210.000], ["M9", 663.184, 216.000], ["M9", 663.184, 254.000], ["M9", 663.184, 260.000], ["M9", 663.184, 266.000], ["M9", 663.184, 304.000], ["M9", 663.184, 310.000], ["M9", 663.184, 316.000], ["M9", 714.384, 10.000], ["M9", 714.384, 16.000], ["M9", 714.384, 54.000], ["M9", 714.384, 60.000], ["M9", 714.384, 66.000], ["M9", 714.384, 104.000], ["M9", 714.384, 110.000], ["M9", 714.384, 116.000], ["M9", 714.384, 154.000], ["M9", 714.384, 160.000], ["M9", 714.384, 166.000], ["M9", 714.384, 204.000], ["M9", 714.384, 210.000], ["M9", 714.384, 216.000], ["M9", 714.384, 254.000], ["M9", 714.384, 260.000], ["M9", 714.384, 266.000], ["M9", 714.384, 304.000], ["M9", 714.384, 310.000], ["M9", 714.384, 316.000], ["M9", 752.784, 10.000], ["M9", 752.784, 16.000], ["M9", 752.784, 54.000], ["M9", 752.784, 60.000], ["M9", 752.784, 66.000], ["M9", 752.784, 104.000], ["M9", 752.784, 110.000], ["M9", 752.784, 116.000], ["M9", 752.784, 154.000], ["M9", 752.784, 160.000], ["M9", 752.784, 166.000], ["M9", 752.784, 204.000], ["M9", 752.784, 210.000], ["M9", 752.784, 216.000], ["M9", 752.784, 254.000], ["M9", 752.784, 260.000], ["M9", 752.784, 266.000], ["M9", 752.784, 304.000], ["M9", 752.784, 310.000], ["M9", 752.784, 316.000], ["M9", 765.584, 10.000], ["M9", 765.584, 16.000], ["M9", 765.584, 54.000], ["M9", 765.584, 60.000], ["M9", 765.584, 66.000], ["M9", 765.584, 104.000], ["M9", 765.584, 110.000], ["M9", 765.584, 116.000], ["M9", 765.584, 154.000], ["M9", 765.584, 160.000], ["M9", 765.584, 166.000], ["M9", 765.584, 204.000], ["M9", 765.584, 210.000], ["M9", 765.584, 216.000], ["M9", 765.584, 254.000], ["M9", 765.584, 260.000], ["M9", 765.584, 266.000], ["M9", 765.584, 304.000], ["M9", 765.584, 310.000], ["M9", 765.584, 316.000], ["M9", 803.984, 10.000], ["M9", 803.984, 16.000], ["M9", 803.984, 54.000], ["M9", 803.984, 60.000], ["M9", 803.984, 66.000], ["M9", 803.984, 104.000], ["M9", 803.984, 110.000], ["M9", 803.984, 116.000], ["M9", 803.984, 154.000], ["M9", 803.984, 160.000], ["M9", 803.984, 166.000], ["M9", 803.984, 204.000], ["M9", 803.984, 210.000], ["M9", 803.984, 216.000], ["M9", 803.984, 254.000], ["M9", 803.984, 260.000], ["M9", 803.984, 266.000], ["M9", 803.984, 304.000], ["M9", 803.984, 310.000], ["M9", 803.984, 316.000], ["M9", 816.784, 10.000], ["M9", 816.784, 16.000], ["M9", 816.784, 54.000], ["M9", 816.784, 60.000], ["M9", 816.784, 66.000], ["M9", 816.784, 104.000], ["M9", 816.784, 110.000], ["M9", 816.784, 116.000], ["M9", 816.784, 154.000], ["M9", 816.784, 160.000], ["M9", 816.784, 166.000], ["M9", 816.784, 204.000], ["M9", 816.784, 210.000], ["M9", 816.784, 216.000], ["M9", 816.784, 254.000], ["M9", 816.784, 260.000], ["M9", 816.784, 266.000], ["M9", 816.784, 304.000], ["M9", 816.784, 310.000], ["M9", 816.784, 316.000], ["M9", 855.184, 10.000], ["M9", 855.184, 16.000], ["M9", 855.184, 54.000], ["M9", 855.184, 60.000], ["M9", 855.184, 66.000], ["M9", 855.184, 104.000], ["M9", 855.184, 110.000], ["M9", 855.184, 116.000], ["M9", 855.184, 154.000], ["M9", 855.184, 160.000], ["M9", 855.184, 166.000], ["M9", 855.184, 204.000], ["M9", 855.184, 210.000], ["M9", 855.184, 216.000], ["M9", 855.184, 254.000], ["M9", 855.184, 260.000], ["M9", 855.184, 266.000], ["M9", 855.184, 304.000], ["M9", 855.184, 310.000], ["M9", 855.184, 316.000], ["M9", 867.984, 10.000], ["M9", 867.984, 16.000], ["M9", 867.984, 54.000], ["M9", 867.984, 60.000], ["M9", 867.984, 66.000], ["M9", 867.984, 104.000], ["M9", 867.984, 110.000], ["M9", 867.984, 116.000], ["M9", 867.984, 154.000], ["M9", 867.984, 160.000], ["M9", 867.984, 166.000], ["M9", 867.984, 204.000], ["M9", 867.984, 210.000], ["M9", 867.984, 216.000], ["M9", 867.984, 254.000], ["M9", 867.984, 260.000], ["M9", 867.984, 266.000], ["M9", 867.984, 304.000], ["M9", 867.984, 310.000], ["M9", 867.984, 316.000], ["M9", 906.384, 10.000], ["M9", 906.384, 16.000], ["M9", 906.384, 54.000], ["M9", 906.384, 60.000], ["M9", 906.384, 66.000], ["M9", 906.384, 104.000], ["M9", 906.384, 110.000], ["M9", 906.384, 116.000], ["M9", 906.384, 154.000], ["M9", 906.384, 160.000], ["M9", 906.384, 166.000], ["M9", 906.384, 204.000], ["M9", 906.384, 210.000], ["M9", 906.384, 216.000], ["M9", 906.384, 254.000], ["M9", 906.384, 260.000], ["M9", 906.384, 266.000], ["M9", 906.384, 304.000], ["M9", 906.384, 310.000], ["M9", 906.384, 316.000], ["M9", 957.584, 10.000], ["M9", 957.584, 16.000], ["M9", 957.584, 54.000], ["M9", 957.584, 60.000], ["M9", 957.584, 66.000], ["M9", 957.584, 104.000], ["M9", 957.584, 110.000], ["M9", 957.584, 116.000], ["M9", 957.584, 154.000], ["M9", 957.584, 160.000], ["M9", 957.584, 166.000], ["M9", 957.584, 204.000], ["M9", 957.584, 210.000], ["M9", 957.584, 216.000], ["M9", 957.584, 254.000], ["M9", 957.584, 260.000], ["M9", 957.584, 266.000], ["M9", 957.584, 304.000], ["M9", 957.584, 310.000], ["M9", 957.584, 316.000], ["M9", 1008.784, 10.000], ["M9", 1008.784, 16.000], ["M9", 1008.784, 54.000], ["M9", 1008.784, 60.000], ["M9", 1008.784, 66.000], ["M9", 1008.784, 104.000], ["M9", 1008.784, 110.000], ["M9", 1008.784, 116.000], ["M9", 1008.784, 154.000], ["M9", 1008.784, 160.000], ["M9", 1008.784, 166.000], ["M9", 1008.784, 204.000], ["M9", 1008.784, 210.000], ["M9", 1008.784, 216.000], ["M9", 1008.784, 254.000], ["M9", 1008.784, 260.000], ["M9", 1008.784, 266.000], ["M9", 1008.784, 304.000], ["M9", 1008.784, 310.000], ["M9", 1008.784, 316.000], ["M9", 1059.984, 10.000], ["M9", 1059.984, 16.000], ["M9", 1059.984, 54.000], ["M9", 1059.984, 60.000], ["M9", 1059.984, 66.000], ["M9", 1059.984, 104.000], ["M9", 1059.984, 110.000], ["M9", 1059.984, 116.000], ["M9", 1059.984, 154.000], ["M9", 1059.984, 160.000], ["M9", 1059.984, 166.000], ["M9", 1059.984, 204.000], ["M9", 1059.984, 210.000], ["M9", 1059.984, 216.000], ["M9", 1059.984, 254.000], ["M9", 1059.984, 260.000], ["M9", 1059.984, 266.000], ["M9", 1059.984, 304.000], ["M9", 1059.984, 310.000], ["M9", 1059.984, 316.000]]
sources.VSS = [["M9", 32.784, 29.000], ["M9", 32.784, 35.000], ["M9", 32.784, 41.000], ["M9", 32.784, 79.000], ["M9", 32.784, 85.000], ["M9", 32.784, 91.000], ["M9", 32.784, 129.000], ["M9", 32.784, 135.000], ["M9", 32.784, 141.000], ["M9", 32.784, 179.000], ["M9", 32.784, 185.000], ["M9", 32.784, 191.000], ["M9", 32.784, 229.000], ["M9", 32.784, 235.000], ["M9", 32.784, 241.000], ["M9", 32.784, 279.000], ["M9", 32.784, 285.000], ["M9", 32.784, 291.000], ["M9", 83.984, 29.000], ["M9", 83.984, 35.000], ["M9", 83.984, 41.000], ["M9", 83.984, 79.000], ["M9", 83.984, 85.000], ["M9", 83.984, 91.000], ["M9", 83.984, 129.000], ["M9", 83.984, 135.000], ["M9", 83.984, 141.000], ["M9", 83.984, 179.000], ["M9", 83.984, 185.000], ["M9", 83.984, 191.000], ["M9", 83.984, 229.000], ["M9", 83.984, 235.000], ["M9", 83.984, 241.000], ["M9", 83.984, 279.000], ["M9", 83.984, 285.000], ["M9", 83.984, 291.000], ["M9", 135.184, 29.000], ["M9", 135.184, 35.000], ["M9", 135.184, 41.000], ["M9", 135.184, 79.000], ["M9", 135.184, 85.000], ["M9", 135.184, 91.000], ["M9", 135.184, 129.000], ["M9", 135.184, 135.000], ["M9", 135.184, 141.000], ["M9", 135.184, 179.000], ["M9", 135.184, 185.000], ["M9", 135.184, 191.000], ["M9", 135.184, 229.000], ["M9", 135.184, 235.000], ["M9", 135.184, 241.000], ["M9", 135.184, 279.000], ["M9", 135.184, 285.000], ["M9", 135.184, 291.000], ["M9", 186.384, 29.000], ["M9", 186.384, 35.000], ["M9", 186.384, 41.000], ["M9", 186.384, 79.000], ["M9", 186.384, 85.000], ["M9", 186.384, 91.000], ["M9", 186.384, 129.000], ["M9", 186.384, 135.000], ["M9", 186.384, 141.000], ["M9", 186.384, 179.000], ["M9", 186.384, 185.000], ["M9", 186.384, 191.000], ["M9", 186.384, 229.000], ["M9", 186.384, 235.000], ["M9", 186.384, 241.000], ["M9", 186.384, 279.000], ["M9", 186.384, 285.000], ["M9", 186.384, 291.000], ["M9", 237.584, 29.000], ["M9", 237.584, 35.000], ["M9", 237.584, 41.000], ["M9", 237.584, 79.000], ["M9", 237.584, 85.000], ["M9", 237.584, 91.000], ["M9", 237.584, 129.000], ["M9", 237.584, 135.000], ["M9", 237.584, 141.000], ["M9", 237.584, 179.000], ["M9", 237.584, 185.000], ["M9", 237.584, 191.000], ["M9", 237.584, 229.000], ["M9", 237.584, 235.000], ["M9", 237.584, 241.000], ["M9", 237.584, 279.000], ["M9", 237.584, 285.000], ["M9", 237.584, 291.000], ["M9", 288.784, 29.000], ["M9", 288.784, 35.000], ["M9", 288.784, 41.000], ["M9", 288.784, 79.000], ["M9", 288.784, 85.000], ["M9", 288.784, 91.000], ["M9", 288.784, 129.000], ["M9", 288.784, 135.000], ["M9", 288.784, 141.000], ["M9", 288.784, 179.000], ["M9", 288.784, 185.000], ["M9", 288.784, 191.000], ["M9", 288.784, 229.000], ["M9", 288.784, 235.000], ["M9", 288.784, 241.000], ["M9", 288.784, 279.000], ["M9", 288.784, 285.000], ["M9", 288.784, 291.000], ["M9", 327.184, 29.000], ["M9", 327.184, 35.000], ["M9", 327.184, 41.000], ["M9", 327.184, 79.000], ["M9", 327.184, 85.000], ["M9", 327.184, 91.000], ["M9", 327.184, 129.000], ["M9", 327.184, 135.000], ["M9", 327.184, 141.000], ["M9", 327.184, 179.000], ["M9", 327.184, 185.000], ["M9", 327.184, 191.000], ["M9", 327.184, 229.000], ["M9", 327.184, 235.000], ["M9", 327.184, 241.000], ["M9", 327.184, 279.000], ["M9", 327.184, 285.000], ["M9", 327.184, 291.000], ["M9", 339.984, 29.000], ["M9", 339.984, 35.000], ["M9", 339.984, 41.000], ["M9", 339.984, 79.000], ["M9", 339.984, 85.000], ["M9", 339.984, 91.000], ["M9", 339.984, 129.000], ["M9", 339.984, 135.000], ["M9", 339.984, 141.000], ["M9", 339.984, 179.000], ["M9", 339.984, 185.000], ["M9", 339.984, 191.000], ["M9", 339.984, 229.000], ["M9", 339.984, 235.000], ["M9", 339.984, 241.000], ["M9", 339.984, 279.000], ["M9", 339.984, 285.000], ["M9", 339.984, 291.000], ["M9", 378.384, 29.000], ["M9", 378.384, 35.000], ["M9", 378.384, 41.000], ["M9", 378.384, 79.000], ["M9", 378.384, 85.000], ["M9", 378.384, 91.000], ["M9", 378.384, 129.000], ["M9", 378.384, 135.000], ["M9", 378.384, 141.000], ["M9", 378.384, 179.000], ["M9", 378.384, 185.000], ["M9", 378.384, 191.000], ["M9", 378.384, 229.000], ["M9", 378.384, 235.000], ["M9", 378.384, 241.000], ["M9", 378.384, 279.000], ["M9", 378.384, 285.000], ["M9", 378.384, 291.000], ["M9", 391.184, 29.000], ["M9", 391.184, 35.000], ["M9", 391.184, 41.000], ["M9", 391.184, 79.000], ["M9", 391.184, 85.000], ["M9", 391.184, 91.000], ["M9", 391.184, 129.000], ["M9", 391.184, 135.000], ["M9", 391.184, 141.000], ["M9", 391.184, 179.000], ["M9", 391.184, 185.000], ["M9", 391.184, 191.000], ["M9", 391.184, 229.000], ["M9", 391.184, 235.000], ["M9", 391.184, 241.000], ["M9", 391.184, 279.000], ["M9", 391.184, 285.000], ["M9", 391.184, 291.000], ["M9", 429.584, 29.000], ["M9", 429.584, 35.000], ["M9", 429.584, 41.000], ["M9", 429.584, 79.000], ["M9", 429.584, 85.000], ["M9", 429.584, 91.000], ["M9", 429.584, 129.000], ["M9", 429.584, 135.000], ["M9", 429.584, 141.000], ["M9", 429.584, 179.000], ["M9", 429.584, 185.000], ["M9", 429.584, 191.000], ["M9", 429.584, 229.000], ["M9", 429.584, 235.000], ["M9", 429.584, 241.000], ["M9", 429.584, 279.000], ["M9", 429.584, 285.000], ["M9", 429.584, 291.000], ["M9", 442.384, 29.000], ["M9", 442.384, 35.000], ["M9", 442.384, 41.000], ["M9", 442.384, 79.000], ["M9", 442.384, 85.000], ["M9", 442.384, 91.000], ["M9", 442.384, 129.000], ["M9", 442.384, 135.000], ["M9", 442.384, 141.000], ["M9", 442.384, 179.000], ["M9", 442.384, 185.000], ["M9", 442.384, 191.000], ["M9", 442.384, 229.000], ["M9", 442.384, 235.000], ["M9", 442.384, 241.000], ["M9", 442.384, 279.000], ["M9", 442.384, 285.000], ["M9", 442.384, 291.000], ["M9", 480.784, 29.000], ["M9", 480.784, 35.000], ["M9", 480.784, 41.000], ["M9", 480.784, 79.000], ["M9", 480.784, 85.000], ["M9", 480.784, 91.000], ["M9", 480.784, 129.000], ["M9", 480.784, 135.000], ["M9", 480.784, 141.000], ["M9", 480.784, 179.000], ["M9", 480.784, 185.000], ["M9", 480.784, 191.000], ["M9", 480.784, 229.000], ["M9", 480.784, 235.000], ["M9", 480.784, 241.000], ["M9", 480.784, 279.000], ["M9", 480.784, 285.000], ["M9", 480.784, 291.000], ["M9", 531.984, 29.000], ["M9", 531.984, 35.000], ["M9", 531.984, 41.000], ["M9", 531.984, 79.000], ["M9", 531.984, 85.000], ["M9", 531.984, 91.000], ["M9", 531.984, 129.000], ["M9", 531.984, 135.000], ["M9", 531.984, 141.000], ["M9", 531.984, 179.000], ["M9", 531.984, 185.000], ["M9", 531.984, 191.000], ["M9", 531.984, 229.000], ["M9", 531.984, 235.000], ["M9", 531.984, 241.000], ["M9", 531.984, 279.000], ["M9", 531.984, 285.000], ["M9", 531.984, 291.000], ["M9", 583.184, 29.000], ["M9", 583.184, 35.000], ["M9", 583.184, 41.000], ["M9", 583.184, 79.000], ["M9", 583.184, 85.000], ["M9", 583.184, 91.000], ["M9", 583.184, 129.000], ["M9", 583.184, 135.000], ["M9", 583.184, 141.000], ["M9", 583.184, 179.000], ["M9", 583.184, 185.000], ["M9", 583.184, 191.000], ["M9", 583.184, 229.000], ["M9", 583.184, 235.000], ["M9", 583.184, 241.000], ["M9", 583.184, 279.000], ["M9", 583.184, 285.000], ["M9", 583.184, 291.000], ["M9", 634.384, 29.000], ["M9", 634.384, 35.000], ["M9", 634.384, 41.000], ["M9", 634.384, 79.000], ["M9", 634.384, 85.000], ["M9", 634.384, 91.000], ["M9", 634.384, 129.000], ["M9", 634.384, 135.000], ["M9", 634.384, 141.000], ["M9", 634.384, 179.000], ["M9", 634.384, 185.000], ["M9", 634.384, 191.000], ["M9", 634.384, 229.000], ["M9", 634.384, 235.000], ["M9", 634.384, 241.000], ["M9", 634.384, 279.000], ["M9", 634.384, 285.000], ["M9", 634.384, 291.000], ["M9", 685.584, 29.000], ["M9", 685.584, 35.000], ["M9", 685.584, 41.000], ["M9", 685.584, 79.000], ["M9", 685.584, 85.000], ["M9", 685.584, 91.000], ["M9", 685.584, 129.000], ["M9", 685.584, 135.000], ["M9", 685.584, 141.000], ["M9", 685.584, 179.000], ["M9", 685.584, 185.000], ["M9", 685.584, 191.000], ["M9", 685.584, 229.000], ["M9", 685.584, 235.000], ["M9", 685.584, 241.000], ["M9", 685.584, 279.000], ["M9", 685.584, 285.000], ["M9", 685.584, 291.000], ["M9", 736.784, 29.000], ["M9", 736.784, 35.000], ["M9", 736.784, 41.000], ["M9", 736.784, 79.000], ["M9", 736.784, 85.000], ["M9", 736.784, 91.000], ["M9", 736.784, 129.000], ["M9", 736.784, 135.000], ["M9", 736.784, 141.000], ["M9", 736.784, 179.000], ["M9", 736.784, 185.000], ["M9", 736.784, 191.000], ["M9", 736.784, 229.000], ["M9", 736.784, 235.000], ["M9", 736.784, 241.000], ["M9", 736.784, 279.000], ["M9", 736.784, 285.000], ["M9", 736.784, 291.000], ["M9", 787.984, 29.000], ["M9", 787.984, 35.000], ["M9", 787.984, 41.000], ["M9", 787.984, 79.000], ["M9", 787.984, 85.000], ["M9", 787.984, 91.000], ["M9", 787.984, 129.000], ["M9", 787.984, 135.000], ["M9", 787.984, 141.000], ["M9", 787.984, 179.000], ["M9", 787.984, 185.000], ["M9", 787.984, 191.000], ["M9", 787.984, 229.000], ["M9", 787.984, 235.000], ["M9", 787.984, 241.000], ["M9", 787.984, 279.000], ["M9", 787.984, 285.000], ["M9", 787.984, 291.000], ["M9", 839.184, 29.000], ["M9", 839.184, 35.000], ["M9", 839.184, 41.000], ["M9", 839.184, 79.000], ["M9", 839.184, 85.000], ["M9", 839.184, 91.000], ["M9", 839.184, 129.000], ["M9", 839.184, 135.000], ["M9", 839.184, 141.000], ["M9", 839.184, 179.000], ["M9", 839.184, 185.000], ["M9", 839.184, 191.000], ["M9", 839.184, 229.000], ["M9", 839.184, 235.000], ["M9", 839.184, 241.000], ["M9", 839.184, 279.000], ["M9", 839.184, 285.000], ["M9", 839.184, 291.000], ["M9", 877.584, 29.000], ["M9", 877.584, 35.000], ["M9", 877.584, 41.000], ["M9", 877.584, 79.000], ["M9", 877.584, 85.000], ["M9", 877.584, 91.000], ["M9", 877.584, 129.000], ["M9", 877.584, 135.000], ["M9", 877.584, 141.000], ["M9", 877.584, 179.000], ["M9", 877.584, 185.000], ["M9", 877.584, 191.000], ["M9", 877.584, 229.000], ["M9", 877.584, 235.000], ["M9", 877.584, 241.000], ["M9", 877.584, 279.000], ["M9", 877.584, 285.000], ["M9", 877.584, 291.000], ["M9", 890.384, 29.000], ["M9", 890.384, 35.000], ["M9", 890.384, 41.000], ["M9", 890.384, 79.000], ["M9", 890.384, 85.000], ["M9", 890.384, 91.000], ["M9", 890.384, 129.000], ["M9", 890.384, 135.000], ["M9", 890.384, 141.000], ["M9", 890.384, 179.000], ["M9", 890.384, 185.000], ["M9", 890.384, 191.000], ["M9", 890.384, 229.000], ["M9", 890.384, 235.000], ["M9", 890.384, 241.000], ["M9", 890.384, 279.000], ["M9", 890.384, 285.000], ["M9", 890.384, 291.000], ["M9", 928.784, 29.000], ["M9", 928.784, 35.000], ["M9", 928.784, 41.000], ["M9", 928.784, 79.000], ["M9", 928.784, 85.000], ["M9", 928.784, 91.000], ["M9", 928.784, 129.000], ["M9", 928.784, 135.000], ["M9", 928.784, 141.000], ["M9", 928.784, 179.000], ["M9", 928.784, 185.000], ["M9", 928.784, 191.000], ["M9", 928.784, 229.000], ["M9", 928.784, 235.000], ["M9", 928.784, 241.000], ["M9", 928.784, 279.000], ["M9", 928.784, 285.000], ["M9", 928.784, 291.000], ["M9", 941.584, 29.000], ["M9", 941.584, 35.000], ["M9", 941.584, 41.000], ["M9", 941.584, 79.000], ["M9", 941.584, 85.000], ["M9", 941.584, 91.000], ["M9", 941.584, 129.000], ["M9", 941.584, 135.000], ["M9", 941.584, 141.000], ["M9", 941.584, 179.000], ["M9", 941.584, 185.000], ["M9", 941.584, 191.000], ["M9", 941.584, 229.000], ["M9", 941.584, 235.000], ["M9", 941.584, 241.000], ["M9", 941.584, 279.000], ["M9", 941.584, 285.000], ["M9", 941.584, 291.000], ["M9", 979.984, 29.000], ["M9", 979.984, 35.000], ["M9", 979.984, 41.000], ["M9", 979.984, 79.000], ["M9", 979.984, 85.000], ["M9", 979.984, 91.000], ["M9", 979.984, 129.000], ["M9", 979.984, 135.000], ["M9", 979.984, 141.000], ["M9", 979.984, 179.000], ["M9", 979.984, 185.000], ["M9", 979.984, 191.000], ["M9", 979.984, 229.000], ["M9", 979.984, 235.000], ["M9", 979.984, 241.000], ["M9", 979.984, 279.000], ["M9", 979.984, 285.000], ["M9", 979.984, 291.000], ["M9", 992.784, 29.000], ["M9", 992.784, 35.000], ["M9", 992.784, 41.000], ["M9", 992.784, 79.000], ["M9", 992.784, 85.000], ["M9", 992.784, 91.000], ["M9", 992.784, 129.000], ["M9", 992.784, 135.000], ["M9", 992.784, 141.000], ["M9", 992.784, 179.000], ["M9", 992.784, 185.000], ["M9", 992.784, 191.000], ["M9", 992.784, 229.000], ["M9", 992.784, 235.000], ["M9", 992.784, 241.000], ["M9", 992.784, 279.000], ["M9", 992.784, 285.000], ["M9", 992.784, 291.000], ["M9", 1031.184, 29.000], ["M9", 1031.184, 35.000], ["M9", 1031.184, 41.000], ["M9", 1031.184, 79.000], ["M9", 1031.184, 85.000], ["M9", 1031.184, 91.000], ["M9", 1031.184, 129.000], ["M9", 1031.184, 135.000], ["M9", 1031.184, 141.000], ["M9", 1031.184, 179.000], ["M9", 1031.184, 185.000], ["M9", 1031.184, 191.000], ["M9", 1031.184, 229.000], ["M9", 1031.184, 235.000], ["M9", 1031.184, 241.000], ["M9", 1031.184, 279.000], ["M9", 1031.184, 285.000], ["M9", 1031.184, 291.000]]
