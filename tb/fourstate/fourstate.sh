#!/usr/bin/env bash
# Four-state simulation of one level: fourstate.sh [--mux-trees] [--rtl DIR] DESIGN OUT
set -euo pipefail

passes=""
rtl=rtl
while [ $# -gt 2 ]; do
  case $1 in
    --mux-trees) passes=pmuxtree; shift ;;
    --rtl) rtl=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
design=$1
out=$2
bench=fourstate_${design#rxfe_}_tb
reference=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/run.log"

# RTL list of the level, optionally from a copy of rtl/
files=$(${PYTHON:-python3} -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(sys.argv[2] + name[3:] if name.startswith("rtl/") else name for name in files))
' "designs/$design.json" "$rtl")

# Icarus 13 rejects parts of the RTL's SystemVerilog (unpacked array parameters, casts
# of loop-indexed array elements), so slang elaborates it and Yosys writes it back as
# flat Verilog without mapping. The kit's Liberty files stand in for the SRAMs and the
# clock-gate cell, which stay instances.
if ! yosys -q -l "$out/convert.log" -p "
  read_liberty -lib $reference/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $reference/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $reference/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --ignore-assertions --top $design $files
  $passes
  write_verilog -noattr $out/$design.v
"; then
  echo "FOURSTATE FAIL $design: the RTL was not converted"
  exit 1
fi

# The kit's cell file draws one known warning for each edge-sensitive ifnone path.
status=0
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s "$bench" \
  "tb/fourstate/$bench.sv" tb/fourstate/fourstate_probe.sv "$out/$design.v" \
  "$reference/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$reference/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$reference/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$reference/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -l "$reference/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$out/compile.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/compile.log" || true
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL $design: Icarus did not compile the bench"
  exit 1
fi

# Only the bench's own verdict line passes, so a crash or an early finish fails.
status=0
timeout 300 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS $design" "$out/run.log"; then
  grep -q "^FOURSTATE FAIL" "$out/run.log" || echo "FOURSTATE FAIL $design: no verdict from the bench (exit $status)"
  exit 1
fi
