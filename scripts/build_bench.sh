#!/bin/bash
# usage: build_bench.sh OUT_DIR THREADS FILE...
set -euo pipefail
out=$1
threads=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module horsham_sue_tb --Mdir "$out/obj" -o bench -j "$threads" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$@" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
