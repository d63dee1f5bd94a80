# Stage-depth check of tlsrx_aes_core against the approved ASAP7 cells at SS
yosys -import

set rtl $::env(RTL)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT only, so the figures hold without any of the SLVT allowance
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

read_slang {*}[lsort [glob $rtl/tlsrx_aes_*.sv]] --top tlsrx_aes_core
synth -flatten -top tlsrx_aes_core
dfflibmap -liberty $sequential
opt_clean

# Fractional drives and compound gates with three or more series devices stay out
set excluded {
  *xp* *x1p5* *p33* *p67*
  AO211* AO221* AO222* AO3* AOI211* AOI221* AOI222* AOI3*
  OA211* OA221* OA222* OA3* OAI211* OAI221* OAI222* OAI3*
  A2O1A1* O2A1O1* MAJ* FA* HA*
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
set abc_args $liberty_args
foreach pattern $excluded {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args -D 650
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o cells.rpt stat {*}$liberty_args -liberty $sequential
write_verilog -noattr tlsrx_aes_core.v
set fh [open liberty.list w]
puts $fh [join [concat $liberty [list $sequential]] "\n"]
close $fh
