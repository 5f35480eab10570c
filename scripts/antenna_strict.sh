#!/bin/bash
# Usage: antenna_strict.sh GDS TOPCELL DEF OUTDIR (ANTENNA_THREADS, ANTENNA_TIMEOUT in seconds)
set -euo pipefail

gds=$1
top=$2
def=$3
out=$4
threads=${ANTENNA_THREADS:-2}
limit_seconds=${ANTENNA_TIMEOUT:-7200}
here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "antenna_strict: no GDS at $gds"; exit 1; }
test -f "$def" || { echo "antenna_strict: no DEF at $def"; exit 1; }
test -f "$decks/antenna.drc" || { echo "antenna_strict: no antenna deck in $decks"; exit 1; }
mkdir -p "$out"
# The deck takes a relative report path from the GDS's folder.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna_strict.lyrdb" "$out/antenna_strict.txt"

# STRICT DECK
# The kit's deck takes a net for protected when any diffusion joins it, even
# one that only a higher metal reaches. This copy counts each layer's metal
# until a diode joins the net at that layer or below, and never applies the
# limits for protected nets.
#
# Ratios are reported from a quarter of each limit up, so that a clean layout
# still shows its worst nets. The summary judges them against the limit.
floor=${ANTENNA_REPORT_FLOOR:-0.25}
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s/>= #{ant_\([bd]\)_ratio})/>= #{ant_\1_ratio * $floor})/" \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
if [ "$(diff "$decks/antenna.drc" "$out/antenna_strict.drc" | grep -c '^>' || true)" -ne 6 ]; then
  echo "antenna_strict: the kit's deck no longer takes the six edits"
  exit 1
fi

# RUN
timeout "$limit_seconds" klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna_strict.lyrdb" -rd threads="$threads" > "$out/antenna_strict.log" 2>&1 \
  || { echo "antenna_strict: the deck failed or ran over $limit_seconds s (see $out/antenna_strict.log)"; exit 1; }

# SUMMARY
python3 "$here/antenna_summary.py" "$out/antenna_strict.lyrdb" --def "$def" --floor "$floor" --report "$out/antenna_strict.txt"
