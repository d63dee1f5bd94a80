# Map the reset check's bad case onto LVT cells, to run it as a netlist
yosys -import
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir build/checks/cases/reset_xcheck
file mkdir $out_dir

# ABC reads no compressed Liberty
exec gzip -dc $library/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz > $out_dir/simple_lvt.lib
exec gzip -dc $library/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz > $out_dir/invbuf_lvt.lib

read_verilog -sv rtl/tlsrx_pkg.sv tests/cases/reset_xcheck/unreset_valid.sv
synth -top tlsrx_top -flatten
dfflibmap -liberty $library/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
abc -liberty $out_dir/simple_lvt.lib -liberty $out_dir/invbuf_lvt.lib
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean
write_verilog -noattr $out_dir/unreset_valid_netlist.v
