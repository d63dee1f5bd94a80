# Cell and flop count of tlsrx_lane (with the AES and GHASH units) on ASAP7 LVT at SS
yosys -import

set rtl $::env(RTL)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty copies, gzipped in the kit
file mkdir lib
set liberty {}
foreach family {SIMPLE INVBUF AO OA} {
  set packed [lindex [glob $kit/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib.gz] 0]
  set unpacked lib/[file rootname [file tail $packed]]
  if {![file exists $unpacked]} {
    exec sh -c "gzip -dc $packed > $unpacked"
  }
  lappend liberty $unpacked
}
set sequential [lindex [glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]

# The staging macros and the clock gate cell stay black boxes
set fh [open blackbox.v w]
puts $fh "(* blackbox *) module fakeram_256x128 (output \[127:0\] rd_out, input \[7:0\] addr_in, input we_in, input \[127:0\] wd_in, input clk, input ce_in); endmodule"
puts $fh "(* blackbox *) module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule"
close $fh
read_verilog -lib blackbox.v

set sources [list $rtl/tlsrx_pkg.sv $rtl/tlsrx_clock_gate.sv $rtl/tlsrx_sram_256x128.sv $rtl/tlsrx_staging.sv $rtl/tlsrx_drain.sv]
foreach pattern {tlsrx_aes_*.sv tlsrx_ghash*.sv tlsrx_lane*.sv tlsrx_record_*.sv} {
  lappend sources {*}[lsort [glob $rtl/$pattern]]
}
read_slang {*}$sources --top tlsrx_lane
hierarchy -check -top tlsrx_lane
chformal -remove
synth -flatten -top tlsrx_lane
dfflibmap -liberty $sequential
opt_clean

# Fractional drives and compound gates with three or more series devices stay out
set excluded {
  *xp* *x1p5* *p33* *p67*
  AO211* AO221* AO222* AO3* AOI211* AOI221* AOI222* AOI3*
  OA211* OA221* OA222* OA3* OAI211* OAI221* OAI222* OAI3*
  A2O1A1* O2A1O1* MAJ* FA* HA*
}
set abc_args {}
foreach lib $liberty {
  lappend abc_args -liberty $lib
}
set stat_args $abc_args
foreach pattern $excluded {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -D 780
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o cells.rpt stat {*}$stat_args -liberty $sequential
write_verilog -noattr tlsrx_lane.v
