#!/bin/bash
# The kit's antenna deck, made stricter, on a GDS, with every marker traced to its pin
set -euo pipefail

gds=${1:-build/tillite_mvr/6_final.gds}
database=${2:-build/tillite_mvr/6_final.odb}
work=${3:-build/checks/antenna}
top=${TOP:-tillite_mvr}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
libraries="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds ${ADDITIONAL_GDS:-}"

fail() {
  echo "ANTENNA STRICT FAIL: $*"
  exit 1
}

for input in "$gds" "$database" "$decks/antenna.drc"; do
  [ -f "$input" ] || fail "no file $input"
done
for tool in klayout openroad python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$work"
mkdir -p "$work"
# The deck opens its report relative to the GDS's folder, so every path is made absolute
# (a relative one in start 8 of run R13 left the deck with no report to write).
gds=$(realpath "$gds")
database=$(realpath "$database")
work=$(realpath "$work")

# Stricter deck
# Made from the kit's deck at run time, with the edit that the sign-off tool's notes on
# IHP give ('signoff help closing'): a diffusion protects a gate only on the layers where
# it has already joined it, and the has_diode waiver is dropped. A kit deck that no longer
# takes the edit stops the check.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
[ "$(grep -c "put('has_diode', 0)" "$work/strict.drc")" = 1 ] || fail "the diode waiver edit did not apply"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$work/strict.drc")" = 1 ] || fail "the per-layer diode edit did not apply"
[ "$(grep -c "^script_dir = '$decks'" "$work/strict.drc")" = 1 ] || fail "the script_dir edit did not apply"

# Deck run, single-threaded
touch "$work/started"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads=1 > "$work/deck.log" 2>&1 \
  || fail "klayout stopped (see $work/deck.log)"
[ -s "$work/antenna.lyrdb" ] && [ "$work/antenna.lyrdb" -nt "$work/started" ] \
  || fail "the deck wrote no report"
grep -q "Executing rule Ant.i" "$work/deck.log" || fail "the deck did not reach its last rule"

# Markers, their cells and pins
python3 tests/antenna/antenna_markers.py markers "$work/antenna.lyrdb" "$work/markers.tsv" \
  || fail "the report could not be read"
DATABASE=$database MARKERS=$work/markers.tsv CELLS=$work/cells.tsv \
  openroad -exit -no_init -threads 1 tests/antenna/marker_cells.tcl > "$work/cells.log" 2>&1 \
  || fail "the markers could not be placed on $database (see $work/cells.log)"
python3 tests/antenna/antenna_markers.py report "$work/markers.tsv" "$work/cells.tsv" $libraries \
  | tee "$work/antenna_strict.rpt"
