#!/usr/bin/env bash
# Run the reference model alone in a closed loop
#
# Usage: tb/loop_model.sh [+shift=N] [+seed=N] [+frames=N] [+request=N] [+peak=N] [+every=N]

set -u
cd "$(dirname "$0")/.."

build=build/loop_model/obj

echo "build: verilator into $build"
mkdir -p "$build"
if ! verilator --binary -j "${BENCH_JOBS:-3}" --top-module loop_model_tb -Mdir "$build" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    rtl/sfc_pkg.sv model/sfc_model.sv tb/loop_model_tb.sv > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  exit 1
fi

"$build/Vloop_model_tb" "$@" | sed -e '/^- /d'
