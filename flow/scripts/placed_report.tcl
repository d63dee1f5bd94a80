# Placed timing, cells and congestion

source flow/scripts/settings.tcl
load_stage 8_dplace
read_timing
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
estimate_parasitics -placement

set report $report_dir/placed.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Approved cells
set approved [dict create]
set list_file [open flow/cells/approved_cells.txt]
foreach line [split [read $list_file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set approved $line 1
  }
}
close $list_file

# Cells by kind and Vt
set counts [dict create]
set cell_area 0.0
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $name - base vt]} {
    dict incr excluded $name
    continue
  }
  if {![dict exists $approved $name]} {
    dict incr excluded $name
  }
  switch -regexp -- $base {
    {^(TAPCELL|FILLER|DECAP)} {set kind physical}
    {^(SDF|DFF|DHL|DLL)} {set kind flop}
    {^ICG} {set kind clock_gate}
    {^(BUF|HB)} {set kind buffer}
    {^(INV|CKINV)} {set kind inverter}
    {^TIE} {set kind tie}
    default {set kind logic}
  }
  dict incr counts $kind
  if {$kind ne "physical"} {
    dict incr counts cells
    dict incr counts $vt
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
foreach key {cells L R SL flop clock_gate buffer inverter logic tie physical macro} {
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]

# Timing figures
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set failing [sta::endpoint_violation_count max]

# Failing endpoints by unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit [lindex [split $name /] 0]
  if {[get_property $pin is_port]} {
    set unit port
  }
  dict incr units $unit
}

set out [open $report w]
puts $out "$design placed at the slow corner, SDC $sdc_file"
puts $out ""
puts $out [format "setup WNS                %10.1f ps" $wns]
puts $out [format "setup TNS                %10.1f ps" $tns]
puts $out [format "failing endpoints        %10d" $failing]
puts $out [format "hold WNS, ideal clock    %10.1f ps" $hold]
puts $out [format "cell area                %10.1f um2" $cell_area]
puts $out [format "utilization              %10.1f %%" [expr {100.0 * [rsz::utilization]}]]
puts $out ""
foreach key {cells flop clock_gate buffer inverter logic tie physical macro} {
  puts $out [format "%-24s %10d" $key [dict get $counts $key]]
}
puts $out ""
foreach {key label} {L LVT R RVT SL SLVT} {
  puts $out [format "%-24s %10d %6.1f %%" $label [dict get $counts $key] \
    [expr {100.0 * [dict get $counts $key] / max(1, [dict get $counts cells])}]]
}
puts $out ""
set excluded_total 0
dict for {name count} $excluded {
  puts $out [format "excluded %-34s %6d" $name $count]
  incr excluded_total $count
}
puts $out [format "excluded cells           %10d" $excluded_total]
puts $out ""
puts $out "Failing endpoints by unit"
dict for {unit count} $units {
  puts $out [format "  %-40s %6d" $unit $count]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report

# Congestion
# A global route of this placement gives the overflow, summed over the
# congested edges that it reports, and timing with its wire estimate. It is
# not kept.
set congestion_file $report_dir/placed_congestion.rpt
file delete $congestion_file
# A router that gives up is written into the report as such, with no figures,
# so that the placed figures above still stand.
if {[catch {global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_file} message]} {
  set out [open $report a]
  puts $out ""
  puts $out "After global route"
  puts $out "global route failed: $message"
  close $out
  utl::info FLW 91 [format "WNS %.1f ps, TNS %.1f ps, SLVT %.1f %%, %d excluded, global route failed: %s" \
    $wns $tns $slvt_share $excluded_total $message]
  exit 0
}
set overflow 0
set congested_edges 0
if {[file exists $congestion_file]} {
  set input [open $congestion_file]
  foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $input]] {
    incr overflow $count
    incr congested_edges
  }
  close $input
}
estimate_parasitics -global_routing

set out [open $report a]
puts $out ""
puts $out "After global route"
puts $out [format "overflow                 %10d (%d edges)" $overflow $congested_edges]
puts $out [format "setup WNS                %10.1f ps" [sta::worst_slack -max]]
puts $out [format "setup TNS                %10.1f ps" [sta::total_negative_slack -max]]
close $out

utl::info FLW 90 [format "WNS %.1f ps, TNS %.1f ps, SLVT %.1f %%, %d excluded, overflow %d" \
  $wns $tns $slvt_share $excluded_total $overflow]
