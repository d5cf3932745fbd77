#!/bin/bash
# Stricter antenna check on a level's final GDS
# The kit's antenna deck counts a diode or driver that only a higher metal joins. The copy made
# here credits a diode on its own metal alone, as the sign-off tool's closing notes give it, and
# is written at run time from the kit's deck, outside the repository.
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
gds=${2:-build/$level/final.gds}
out=${STRICT_OUT:-build/strict/$level}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Check the inputs
for file in "$gds" "$decks/antenna.drc"; do
  test -s "$file" || { echo "strict_antenna: FAIL, $file missing"; exit 1; }
done
mkdir -p "$out"

# Write the stricter deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$out/strict.drc" "$decks/antenna.drc"; then
  echo "strict_antenna: FAIL, the kit's deck did not change under the edit"
  exit 1
fi

# Run it on the GDS
echo "strict_antenna: $level: running the stricter deck on $gds"
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$(readlink -f "$gds")" -rd topcell="$level" \
  -rd report="$(readlink -f "$out")/antenna.lyrdb" > "$out/klayout.log" 2>&1 || {
  tail -5 "$out/klayout.log"
  echo "strict_antenna: FAIL, klayout stopped"
  exit 1
}
python3 scripts/strict_antenna.py "$out/antenna.lyrdb" --gds "$gds" --over "$out/over.txt" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
