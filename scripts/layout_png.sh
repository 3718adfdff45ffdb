#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 LEVEL ODB PNG" >&2
  exit 2
fi
level=$1
odb=$(realpath -m "$2")
png=$(realpath -m "$3")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "layout_png: FAIL, $*" >&2
  exit 1
}

for tool in openroad klayout; do
  command -v "$tool" > /dev/null || fail "$tool is not on the path"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -s $odb ]] || fail "$odb is missing"

# LEF LIST
lef_dir=$FLOW_HOME/platforms/asap7/lef
lefs=(
  "$lef_dir/asap7_tech_1x_201209.lef"
  "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef"
  "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef"
  "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$lef_dir/fakeram_256x64.lef"
  "$lef_dir/fakeram7_128x64.lef"
)
if [[ $level == fit_top ]]; then
  abstract=$root/build/fit_part/views/fit_part.lef
  [[ -s $abstract ]] || abstract=$root/build/fit_top/part_views96/fit_part.lef
  lefs+=("$abstract")
fi
for lef in "${lefs[@]}"; do
  [[ -s $lef ]] || fail "$lef is missing"
done

# DEF EXPORT
work=$root/build/pictures
mkdir -p "$work"
name=$(basename "$png" .png)
def=$work/$name.def
rm -f "$def" "$png"
cat > "$work/$name.tcl" <<TCL
read_db {$odb}
write_def {$def}
TCL
openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1 \
  || { tail -5 "$work/$name.log" >&2; fail "openroad could not write $def"; }
[[ -s $def ]] || fail "openroad wrote no $def"

# PICTURE
mkdir -p "$(dirname "$png")"
klayout -b -r scripts/layout_png.py \
  -rd def_file="$def" \
  -rd lefs="$(IFS=,; echo "${lefs[*]}")" \
  -rd png="$png" \
  -rd title="$level $(basename "$odb" .odb)" \
  || fail "klayout could not draw $png"
[[ -s $png ]] || fail "klayout wrote no $png"
