# Scan flop swap

source flow/scripts/settings.tcl
load_stage 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 50 "$design has no scan_en port."
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Swap to the LVT scan twin
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name with the twin and its nets.
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive in LVT,
# whatever Vt synthesis gave it. SE takes scan_en. SI is looped to the
# flop's own QN, which holds it in both modes, until the chains are
# stitched by location after global placement.
set swapped [dict create]
set unswapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} {
    continue
  }

  # The top's scan port registers stay plain flops (their names carry
  # escaped brackets in the database). They pass a lane chain
  # between its pin and the lane, so they must take D in shift mode too.
  if {[regexp {^scan_(in|out)_stage\\?\[} [$inst getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_} $name - edge drive]} {
    dict incr unswapped $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    dict incr unswapped $name
    continue
  }
  set flop_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  set output [$flop findITerm QN]
  set loop [$output getNet]
  if {$loop eq "NULL"} {
    set loop [odb::dbNet_create $block ${flop_name}_qn]
    $output connect $loop
  }
  [$flop findITerm SI] connect $loop
  dict incr swapped "$name -> [$twin getName]"
}

dict for {swap count} $swapped {
  utl::info FLW 51 "$count x $swap"
}
dict for {name count} $unswapped {
  utl::warn FLW 52 "$count x $name left without a scan twin."
}

global_connect

save_stage 5_scan
