#!/usr/bin/env bash
# Hand-off views of both levels, from their final databases, in build/handoff
set -euo pipefail
shopt -s inherit_errexit

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$(realpath -ms "${HANDOFF_DIR:-build/handoff}")
threads=${HANDOFF_THREADS:-2}
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
blocks="rxfe_antenna rxfe_top"

# Final database of each block: the partition's from its flow, the top's as
# released, after the metal-only ECO that brings its supply taps to the
# outline edge (eco/eco.mk)
results() {
  case $1 in
    rxfe_top) echo "build/eco/$1/results/ihp-sg13g2/$1/base" ;;
    *) echo "build/flow/$1/results/ihp-sg13g2/$1/base" ;;
  esac
}

orfs() {
  local block=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$block/config.mk" \
    WORK_HOME="$out/work/$block" NUM_CORES="$threads" "$@"
}

# Library files of a corner, as the block's flow config lists them. The top's
# config names no typical libraries for the partition and the SRAMs, so the
# typical list is the slow one with each file's typical twin.
libraries() {
  local block=$1 corner=$2 list
  if [ "$corner" = typ ]; then
    list=$(libraries "$block" slow | sed -e 's/_slow_1p08V_125C\.lib/_typ_1p20V_25C.lib/g' -e 's/_slow\.lib/_typ.lib/g')
  else
    list=$(orfs "$block" "print-${corner^^}_LIB_FILES" | sed -n "s/^${corner^^}_LIB_FILES: //p")
  fi
  [ -n "$list" ] || { echo "handoff: $block lists no $corner libraries" >&2; return 1; }
  for file in $list; do
    [ -s "$file" ] || { echo "handoff: $block has no $corner library $file" >&2; return 1; }
  done
  echo $list
}

# A timing warning means that a constraint or a view was not read as meant,
# so it stops the hand-off like an error.
session() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  if ! "$@" > "$log" 2>&1 || grep -q "^\[ERROR\|^\[WARNING STA" "$log"; then
    tail -n 20 "$log"
    echo "handoff: failed, see $log" >&2
    exit 1
  fi
}

# Final databases
for block in $blocks; do
  for suffix in odb gds v spef def; do
    file=$(results "$block")/6_final.$suffix
    [ -s "$file" ] || { echo "handoff: $file is missing" >&2; exit 1; }
  done
done

case $out in
  "$root"/build/?*) ;;
  *) echo "handoff: $out is not a folder under build/" >&2; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out/logs"
rcx_rules=$(orfs rxfe_antenna print-RCX_RULES | sed -n 's/^RCX_RULES: //p')
tech_lef=$(orfs rxfe_antenna print-TECH_LEF | sed -n 's/^TECH_LEF: //p')
[ -s "$tech_lef" ] || { echo "handoff: no technology LEF ($tech_lef)" >&2; exit 1; }

for block in $blocks; do
  base=$(results "$block")
  dir=$out/$block
  logs=$out/logs/$block
  mkdir -p "$dir"
  echo "handoff: $block"
  slow_libs=$(libraries "$block" slow)
  typ_libs=$(libraries "$block" typ)
  fast_libs=$(libraries "$block" fast)

  # Layout and netlists
  # The final GDS already holds the layouts of the SRAMs and, at the top, of
  # the partitions; handoff_check.py confirms it.
  cp "$base/6_final.gds" "$dir/$block.gds"
  cp "$base/6_final.v" "$dir/$block.v"
  session "$logs/power_netlist.log" env DATABASE="$base/6_final.odb" OUTPUT="$dir/${block}_power.v" \
    "$openroad" -exit -no_splash -threads "$threads" scripts/handoff_netlist.tcl

  # Abstract and timing views, one corner a session (flow/common/abstract.tcl)
  for corner in slow fast typ; do
    session "$logs/abstract_$corner.log" env DATABASE="$base/6_final.odb" SDC="constraints/${block}_func.sdc" \
      SPEF="$base/6_final.spef" TYP_LIB_FILES="$typ_libs" \
      make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$block/config.mk" \
      WORK_HOME="$out/work/$block" NUM_CORES="$threads" RESULTS_DIR="$dir" \
      LOG_DIR="$out/work/$block/logs" REPORTS_DIR="$out/work/$block/reports" OBJECTS_DIR="$out/work/$block/objects" \
      run RUN_SCRIPT="$root/flow/common/abstract.tcl" RUN_LOG_NAME_STEM="abstract_$corner" CORNERS="$corner"
  done

  # The top's supply pins lie at the outline edge, where the chip's core ring
  # reaches them on TopMetal2, but write_abstract_lef obstructs TopMetal2
  # over the whole block: the obstruction is opened at each supply pin shape,
  # from its inner end to the edge and 5 um beside it, and OpenROAD reads the
  # LEF back (scripts/lef_supply_access.py)
  if [ "$block" = rxfe_top ]; then
    session "$logs/lef_supply_access.log" "$openroad" -python -no_splash -exit scripts/lef_supply_access.py \
      --tech-lef "$tech_lef" "$dir/$block.lef"
    grep "^lef_supply_access:" "$logs/lef_supply_access.log"
  fi

  # Parasitics
  # The final stage extracts once, with the kit's nominal rules, and that
  # SPEF is the typical one. The kit has no calibrated rules for the other
  # corners, so the slow and fast SPEF are the same extraction with every
  # capacitance scaled by 1.12 and 0.88, as the sign-off command derives them.
  cp "$base/6_final.spef" "$dir/${block}_typ.spef"
  for corner in slow:1.12 fast:0.88; do
    session "$logs/spef_${corner%%:*}.log" env DATABASE="$base/6_final.odb" RCX_RULES="$rcx_rules" \
      CAPACITANCE_FACTOR="${corner#*:}" OUTPUT="$dir/${block}_${corner%%:*}.spef" \
      "$openroad" -exit -no_splash -threads "$threads" scripts/handoff_spef.tcl
  done

  # Constraints of each mode, resolved against the routed block at all three corners
  for mode in func shift mbist; do
    session "$logs/sdc_$mode.log" env DATABASE="$base/6_final.odb" SDC="constraints/${block}_$mode.sdc" \
      SLOW_LIBS="$slow_libs" TYP_LIBS="$typ_libs" FAST_LIBS="$fast_libs" \
      SLOW_SPEF="$dir/${block}_slow.spef" TYP_SPEF="$dir/${block}_typ.spef" FAST_SPEF="$dir/${block}_fast.spef" \
      OUTPUT="$dir/${block}_$mode.sdc" "$openroad" -exit -no_splash -threads "$threads" scripts/handoff_sdc.tcl
  done
done

rm -rf "$out/work"

# Agreement of the views
"$python" scripts/handoff_check.py --handoff "$out" --pdk "$PDK_ROOT" 2>&1 | tee "$out/check.log"

# Manifest
{
  echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD -- . ':!build' 2>/dev/null || echo ' with local changes')"
  for block in $blocks; do
    echo "database $(results "$block")/6_final.odb $(date -r "$(results "$block")/6_final.odb" '+%Y-%m-%d %H:%M')"
  done
  (cd "$out" && sha256sum rxfe_antenna/* rxfe_top/*)
} > "$out/manifest.txt"
ls -l "$out"/rxfe_antenna "$out"/rxfe_top
