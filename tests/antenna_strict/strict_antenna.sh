#!/usr/bin/env bash
# Stricter antenna check of a GDS: the kit's antenna deck, changed so that a gate counts as protected at a metal
# level only where a diode joins its net up to that level (recipe of `signoff help closing`, ihp-sg13g2). The kit's
# deck counts a diode that only a higher metal joins, and sign-off does not run this copy. Markers are read by
# summary.py, which fails on any gate over the metal ratio limit and on any marker of another rule.
#
# Usage: strict_antenna.sh --gds FILE --top CELL --out DIR [--threads N] [--limit RATIO] [--timeout SECONDS]
set -euo pipefail

gds= top= out= threads=8 limit=220 timeout=3600
while [ $# -gt 0 ]; do
  case $1 in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) echo "strict_antenna: FAIL: unknown argument $1"; exit 2 ;;
  esac
done
fail() { echo "strict_antenna: FAIL: $*"; exit 1; }
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || fail "--gds, --top and --out are required"
[ -f "$gds" ] || fail "no GDS at $gds"
# The deck writes no report to a relative path, so both paths are made absolute
gds=$(realpath "$gds")
out=$(realpath -m "$out")
command -v klayout > /dev/null || fail "klayout is not on the PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/summary.txt"

# The stricter deck: a ratio counts unless a diode of over 0.16 um2 joins the net at that level, and the flag that
# would waive a gate whose diode only a higher level joins is cleared. Each of the three edits must apply once.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})"; do
  grep -qF -- "$pattern" "$out/strict.drc" || fail "the deck edit '$pattern' no longer applies to $decks/antenna.drc"
done
[ "$changed" -eq 4 ] || fail "expected 4 changed lines in the deck (3 edits and script_dir), found $changed"

echo "strict_antenna: $gds ($top), $threads threads"
start=$SECONDS
if ! timeout "$timeout" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  tail -5 "$out/antenna.log"
  fail "klayout stopped or timed out after $((SECONDS - start)) s (log $out/antenna.log)"
fi
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule (log $out/antenna.log)"
[ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report at $out/antenna.lyrdb"
echo "strict_antenna: deck ran in $((SECONDS - start)) s"
python3 "$here/summary.py" "$out/antenna.lyrdb" --limit "$limit" --out "$out/summary.txt"
