#!/bin/bash
# Synthesis and reg-to-reg timing of tlsrx_ghash at SS for each digit width,
# with LVT alone and with LVT and SLVT. Results go to build/ghash/timing.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/ghash/timing
digits=${DIGITS:-16 32 64}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# Liberty copies
mkdir -p "$build/lib"
for group in SIMPLE INVBUF AO OA SEQ; do
  for vt in LVT SLVT; do
    for file in $nldm/asap7sc7p5t_${group}_${vt}_SS_*.lib*; do
      name=$(basename "$file" .gz)
      if [ ! -f "$build/lib/$name" ]; then
        gunzip -c -f "$file" > "$build/lib/$name"
      fi
    done
  done
done
sequential=$(ls $build/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib)

# Cells left out: fractional drives, compound gates with three or more series
# devices (judged by name), full adders and majority gates. Flops are LVT.
dont_use=""
for pattern in '*xp*' '*x1p*' '*x2p*' '*x5p*' '*x6p*' '*x9p*' \
    'AO211*' 'AO221*' 'AO222*' 'AO3*' 'AOI211*' 'AOI221*' 'AOI222*' 'AOI3*' \
    'OA211*' 'OA221*' 'OA222*' 'OA3*' 'OAI211*' 'OAI221*' 'OAI222*' 'OAI3*' \
    'A2O1A1*' 'O2A1O1*' 'FA*' 'HA*' 'MAJ*'; do
  dont_use="$dont_use -dont_use $pattern"
done

run() {
  local digit=$1
  local flavour=$2
  local out=$build/digit${digit}_$flavour
  local combinational
  mkdir -p "$out"
  if [ "$flavour" = lvt ]; then
    combinational=$(ls $build/lib/*_LVT_SS_*.lib | grep -v _SEQ_)
  else
    combinational=$(ls $build/lib/*_LVT_SS_*.lib $build/lib/*_SLVT_SS_*.lib | grep -v _SEQ_)
  fi
  combinational=$(echo $combinational)

  cat > "$out/synth.ys" <<EOT
read_slang -G DIGIT=$digit --top tlsrx_ghash $root/rtl/tlsrx_pkg.sv $root/rtl/tlsrx_ghash_clmul.sv $root/rtl/tlsrx_ghash_reduce.sv $root/rtl/tlsrx_ghash.sv
synth -top tlsrx_ghash -flatten
dfflibmap -liberty $sequential
abc -D 900 -script $FLOW_HOME/scripts/abc_speed.script $(for f in $combinational; do echo -n "-liberty $f "; done) $dont_use
opt_clean
stat $(for f in $combinational $sequential; do echo -n "-liberty $f "; done)
write_verilog -noattr $out/netlist.v
EOT
  yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null

  cat > "$out/sta.tcl" <<EOT
foreach file {$sequential $combinational} {
  read_liberty \$file
}
read_verilog $out/netlist.v
link_design tlsrx_ghash
create_clock -name clk -period 943.3 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 -fields {fanout cap slew}
EOT
  sta -no_splash -exit "$out/sta.tcl" 2>&1 | grep -v '^Warning' > "$out/sta.log"
}

for digit in $digits; do
  run $digit lvt &
  run $digit mixed &
  wait
done

# Summary
{
printf "%-6s %-6s %7s %7s %7s %9s %9s %7s\n" digit vt cells flops slvt area_um2 arrival slack
for digit in $digits; do
  for flavour in lvt mixed; do
    out=$build/digit${digit}_$flavour
    cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' "$out/yosys.log" | tail -1 | awk '{print $1}')
    area=$(grep 'Chip area' "$out/yosys.log" | tail -1 | awk '{printf "%.0f", $NF}')
    flops=$(grep -E '^ +[0-9]+ +[0-9.]+ +DFF' "$out/yosys.log" | awk '{s += $1} END {print s + 0}')
    slvt=$(grep -E '^ +[0-9]+ +[0-9.]+ +[A-Za-z0-9]+_ASAP7_75t_SL$' "$out/yosys.log" | awk '{s += $1} END {print s + 0}')
    arrival=$(grep 'data arrival time' "$out/sta.log" | head -1 | awk '{print $1}')
    slack=$(grep 'slack' "$out/sta.log" | head -1 | awk '{print $1}')
    printf "%-6s %-6s %7s %7s %7s %9s %9s %7s\n" $digit $flavour $cells $flops $slvt $area $arrival $slack
  done
done
} | tee "$build/summary.txt"
