#!/bin/bash
# Four-state simulation with the kit's cell and SRAM models
#   tools/sim.sh TOP... -- FILE... [+PLUSARG...]
# Netlists run from X with zero cell delays: specify paths and timing checks
# are off.
set -euo pipefail

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
# the macro named by SRAM, as the make exports it, with its core model
sram=${SRAM:-RM_IHPSG13_2P_512x32_c2_bm_bist}
case $sram in
  RM_IHPSG13_1P_*) sram_core=RM_IHPSG13_1P_core_behavioral_bm_bist ;;
  *) sram_core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal ;;
esac

options=(--threads 4 --build-threads 4 -DFUNCTIONAL --timescale 1ns/1ps)
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  options+=(--top "$1")
  shift
done
shift

# Cell models are libraries: their modules never become tops.
options+=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_sram/verilog/$sram.v"
  -v "$kit/sg13g2_sram/verilog/$sram_core.v"
  -nospecify
)

exec poppy sim "${options[@]}" "$@"
