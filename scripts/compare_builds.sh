#!/bin/bash
# Compares two build folders stage by stage: the synthesized netlist by
# hash, and each stage's database by the hash of the DEF that it writes and
# of its global-route guides (scripts/odb_digest.tcl), since two databases
# with equal DEF and guides can still differ in a few bytes. Prints one line
# a stage and names the first stage that differs.
#   scripts/compare_builds.sh BUILD_A BUILD_B OUT
# STAGES names the stages to compare (all by default).
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 BUILD_A BUILD_B OUT" >&2; exit 2; }
a=$(realpath "$1"); b=$(realpath "$2"); out=$3
mkdir -p "$out"
stages=${STAGES:-"2_floorplan 2_scan 3_pdn 3_place_global 3_place_chains 3_place 4_1_tree 4_2_repaired 4_cts 5_grt 5_route 5_eco_repair 5_eco final"}
first=""
hash() { sha256sum < "$1" | cut -c1-16; }
for file in synth.v; do
  [ -e "$a/$file" ] && [ -e "$b/$file" ] || { echo "compare: $file missing" >&2; exit 1; }
  if [ "$(hash "$a/$file")" = "$(hash "$b/$file")" ]; then verdict=equal; else verdict=differ; first=${first:-$file}; fi
  printf '%-16s %s\n' "$file" "$verdict"
done
for stage in $stages; do
  if [ ! -e "$a/$stage.odb" ] || [ ! -e "$b/$stage.odb" ]; then
    printf '%-16s %s\n' "$stage" "missing in one build"; continue
  fi
  for side in a b; do
    build=${!side}
    DATABASE=$build/$stage.odb DIGEST_OUT=$out/${stage}_$side openroad -no_init -no_splash -exit scripts/odb_digest.tcl \
      > "$out/${stage}_$side.log" 2>&1 || { tail -n 5 "$out/${stage}_$side.log"; exit 1; }
  done
  same_def=differ; cmp -s "$out/${stage}_a.def" "$out/${stage}_b.def" && same_def=equal
  same_guides=differ; cmp -s "$out/${stage}_a.guides" "$out/${stage}_b.guides" && same_guides=equal
  same_db=differ; [ "$(hash "$a/$stage.odb")" = "$(hash "$b/$stage.odb")" ] && same_db=equal
  lines=$(diff "$out/${stage}_a.def" "$out/${stage}_b.def" | grep -c '^<' || true)
  printf '%-16s DEF %s (%s lines differ), guides %s, database bytes %s\n' "$stage" "$same_def" "$lines" "$same_guides" "$same_db"
  [ "$same_def$same_guides" = equalequal ] || first=${first:-$stage}
  rm -f "$out/${stage}_a.def" "$out/${stage}_b.def" "$out/${stage}_a.guides" "$out/${stage}_b.guides"
done
echo "first stage that differs: ${first:-none}"
