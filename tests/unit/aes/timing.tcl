# Stage delays of the placed AES core at SS, from the quick placement's parasitics
set fh [open liberty.list]
foreach lib [split [string trim [read $fh]] "\n"] {
  read_liberty $lib
}
close $fh
read_verilog tlsrx_aes_core_repaired.v
link_design tlsrx_aes_core
read_sdc $::env(SDC)
read_spef tlsrx_aes_core.spef

# Flops found by the register nets they drive
proc flops {patterns} {
  set drivers [get_pins -of_objects [get_nets $patterns] -filter "direction == output"]
  return [get_cells -of_objects $drivers]
}

set boundary [flops {state* key_base* key_source*}]
set split [flops {split* key_split* key_prefix* key_carry* key_pass key_rotate}]
set result [flops {res_*}]

puts "Front stage (round boundary to split)"
report_checks -path_delay max -to $split -format full -digits 1
puts "Back stage (split to round boundary and result)"
report_checks -path_delay max -to [concat $boundary $result] -format full -digits 1
puts "Front stage datapath"
report_checks -path_delay max -from [flops {state[*] key_base* key_source*}] -to $split -format full -digits 1
puts "Back stage datapath"
report_checks -path_delay max -from [flops {split[*] key_split* key_prefix*}] -to [concat $boundary $result] -format full -digits 1
puts "Ports"
report_checks -path_delay max -from [all_inputs] -format full -digits 1
report_checks -path_delay max -to [all_outputs] -format full -digits 1

report_worst_slack -max -digits 1
report_tns -digits 1
