#!/bin/bash
# Builds and runs the top's smoke test with behavioural lanes; products go to build/top
set -e
cd "$(dirname "$0")/../../.."
rtl="rtl/tlsrx_pkg.sv rtl/tlsrx_clock_gate.sv rtl/tlsrx_top_register.sv rtl/tlsrx_top_gated_register.sv
     rtl/tlsrx_reset_pipe.sv rtl/tlsrx_regs.sv rtl/tlsrx_top_counters.sv rtl/tlsrx_top_receive.sv
     rtl/tlsrx_top_lane_pick.sv rtl/tlsrx_dispatch.sv rtl/tlsrx_ingress_stage.sv rtl/tlsrx_drain_stage.sv
     rtl/tlsrx_write_manager.sv rtl/tlsrx_completion_queue.sv rtl/tlsrx_top.sv"
mkdir -p build/top
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tlsrx_top_smoke \
  -Mdir build/top/smoke_obj -o smoke $rtl tb/models/icg_asap7.v \
  tests/unit/top/lane_model.sv tests/unit/top/tlsrx_top_smoke.sv > build/top/smoke_build.log
build/top/smoke_obj/smoke | tee build/top/smoke.log
grep -q "^PASS" build/top/smoke.log
