#!/bin/bash
# Runs one stage of the flow a second time, from the inputs in a build
# folder, into a new folder, and compares the two outputs by hash.
#   scripts/repeat_stage.sh BUILD TARGET OUT [setarch]
# BUILD is a build folder that holds the stage's inputs (build/ssn_tile),
# TARGET the stage's output file name in it (5_grt.odb), OUT a new folder.
# Settings after the fourth argument go to make (ROUTE_END_ITER=1).
# With 'setarch' every OpenROAD session of the stage runs under setarch -R,
# without address-space randomization. Every other entry of BUILD is linked
# into OUT, and the stamps are copied, so that make reruns this stage alone.
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: $0 BUILD TARGET OUT [setarch]" >&2; exit 2; }
build=$(realpath "$1"); target=$2; out=$3; mode=${4:-}
[ -d "$build" ] || { echo "repeat: $build not found" >&2; exit 1; }
[ ! -e "$out" ] || { echo "repeat: $out exists" >&2; exit 1; }
mkdir -p "$out/logs" "$out/reports"
out=$(realpath "$out")
# files that the stage writes beside its target, which must not be links
# into BUILD
also=""
case $target in
  4_cts.odb) also=4_2_repaired.odb ;;
  5_eco.odb) also="5_eco_repair.odb" ;;
esac
for entry in "$build"/*; do
  name=$(basename "$entry")
  case " $target $also logs reports stamps figures.txt " in
    *" $name "*) ;;
    *) ln -s "$entry" "$out/$name" ;;
  esac
done
cp -a "$build/stamps" "$out/stamps"
[ ! -e "$build/figures.txt" ] || cp "$build/figures.txt" "$out/figures.txt"
openroad=openroad
[ "$mode" != setarch ] || openroad="setarch $(uname -m) -R openroad"
make --no-print-directory BUILD="$out" OPENROAD="$openroad" "${@:5}" "$out/$target"
b=$(sha256sum < "$out/$target" | cut -c1-16)
if [ -e "$build/$target" ]; then
  a=$(sha256sum < "$build/$target" | cut -c1-16)
  verdict=differ; [ "$a" != "$b" ] || verdict=equal
  echo "repeat $target ${mode:-plain}: $a $b $verdict"
else
  echo "repeat $target ${mode:-plain}: $b (no earlier output in $build)"
fi
