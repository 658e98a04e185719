#!/bin/bash
# Build and run the top-level testbench
#
# Usage: scripts/run_bench.sh [PLUSARGS ...]
# With no argument every run of the bench in design.json is made; otherwise each argument is one run.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
jobs=4
mkdir -p "$build/logs"
cd "$root"

# Read the design and bench from design.json
read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}
rtl=$(read_design "' '.join(d['files'])")
bench_top=$(read_design "d['bench']['top']")
bench_files=$(read_design "' '.join(d['bench']['files'])")
period=$(read_design "'%g' % d['clocks'][0]['period_ns']")
if [ $# -eq 0 ]; then
  mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
else
  runs=("$@")
fi

# Check the facet file against the model
echo "bench: checking tests/cases against the model"
python3 model/placid_rip_model.py --check || exit 1

# Write pad models from the kit's Liberty, which gives each pad pin its direction
python3 - "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" > "$build/pads.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()

def groups(body, kind):
    for match in re.finditer(r'\b' + kind + r' \(\s*"?(\w+)"?\s*\) \{', body):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            end += 1
        yield match[1], body[match.end():end - 1]

for name, cell in groups(text, "cell"):
    if not name.startswith("sg13g2_IOPad") or "three_state" in cell:
        continue
    ports, assigns = [], []
    for pin, group in groups(cell, "pin"):
        direction = re.search(r'direction : "?(\w+)', group)[1]
        function = re.search(r'function : "([^"]+)"', group)
        ports.append(f"{direction} wire {pin}")
        if direction == "output" and function:
            assigns.append(f"  assign {pin} = {function[1]};")
    print(f"module {name}({', '.join(ports)});")
    print("\n".join(assigns))
    print("endmodule")
PY

# Build as signoff does, with the kit's cell and SRAM models, ahead of them the set-clear flip-flop model that Verilator
# needs in place of the kit's
echo "bench: building $bench_top"
rm -rf "$build/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
  --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -Irtl -Itb \
  tb/models/sg13g2_sdfbbp_1.v \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$build/pads.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  $rtl $bench_files > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  >> "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "bench: compile failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each plusargs entry, four at a time
run_one() {
  local words="$1"
  local name
  name=$(echo "$words" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  local log="$build/logs/$name.log"
  local start end verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $words "+period_ns=$period" > "$log" 2>&1
  end=$(date +%s.%N)
  verdict=FAIL
  if ! grep -q "BENCH FAIL" "$log" && grep -v "^FIGURE\|^SIGNOFF\|^- \|^ *$" "$log" | tail -n 1 | grep -qx "BENCH PASS"; then
    verdict=PASS
  fi
  printf "%-6s %-28s %6.1f s  %s\n" "$verdict" "$name" "$(echo "$end - $start" | bc)" \
    "$(grep -h "^FIGURE\|BENCH FAIL" "$log" | tr '\n' ' ')"
}
export -f run_one
export build period

echo "bench: ${#runs[@]} runs"
start=$(date +%s.%N)
printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary.txt"
end=$(date +%s.%N)

passed=$(grep -c "^PASS" "$build/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "bench: wall time $(echo "$end - $start" | bc) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
