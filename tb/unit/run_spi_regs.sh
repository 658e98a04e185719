#!/bin/sh
# Build and run the SPI register unit testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_spi"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

# Compile without optimization in one unit, because the C++ build, not the
# run, sets the time of this test.
echo "building spi_regs_tb"
verilator --binary --timing -j 2 -MAKEFLAGS "VM_PARALLEL_BUILDS=0 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP --timescale 1ns/1ps --top-module spi_regs_tb --Mdir "$build/obj" -o spi_regs_tb \
  "$root/tb/models/sg13g2_sdfbbp_1.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/rtl/placid_rip_pkg.sv" "$root/rtl/synchronizer.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_mux.sv" "$root/rtl/clock_gate.sv" "$root/rtl/soft_reset.sv" "$root/rtl/clock_reset.sv" \
  "$root/rtl/interlock_guard.sv" "$root/rtl/spi_port.sv" "$root/rtl/register_file.sv" \
  "$root/rtl/spi_regs.sv" "$root/rtl/laser_gate.sv" \
  "$root/tb/unit/spi_regs_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running spi_regs_tb"
cd "$root"
"$build/obj/spi_regs_tb" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
