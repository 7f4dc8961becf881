#!/bin/bash
# The project's own layout checks on small fixtures: the TopMetal2 deck of the chip's sign-off
# configuration and the own check kit_antennas, each on cases it must flag and cases it must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/tests/decks
rm -rf "$work"
mkdir -p "$work"
klayout -b -r tests/decks/fixtures.py -rd out="$PWD/$work" > "$work/fixtures.log" 2>&1 \
  || { echo "decks: fixtures not written, see $work/fixtures.log"; exit 1; }
status=0

# $1 case, $2 markers expected
topmetal2() {
  local report="$PWD/$work/$1.lyrdb"
  if ! klayout -b -r signoff/decks/topmetal2_wide_space.drc -rd input="$PWD/$work/$1.gds" -rd top_cell=fixture \
      -rd report="$report" > "$work/$1.log" 2>&1 || [ ! -f "$report" ]; then
    echo "FAIL $1: the deck did not run (see $work/$1.log)"; status=1; return
  fi
  local found
  found=$(grep -c "<category>'TM2.bR'</category>" "$report")
  if [ "$found" -eq "$2" ]; then echo "pass $1: $found TM2.bR markers"
  else echo "FAIL $1: $found TM2.bR markers, expected $2"; status=1; fi
}

# $1 case, $2 the verdict expected (PASS or FAIL)
antennas() {
  python3 scripts/kit_antennas.py --gds "fixture=$PWD/$work/$1.gds" --work "$work/$1" > "$work/$1.txt" 2>&1
  local last
  last=$(tail -1 "$work/$1.txt")
  if [[ "$last" == *" $2" ]] && ! grep -q "could not run" "$work/$1.txt"; then echo "pass $1: $last"
  else echo "FAIL $1: $last, expected $2"; status=1; fi
}

topmetal2 tm2_wide_pair 1
topmetal2 tm2_wide_narrow 1
topmetal2 tm2_five_pair 0
topmetal2 tm2_wide_apart 0
topmetal2 tm2_short_run 0
antennas antenna_bare FAIL
antennas antenna_diode_metal1 PASS
antennas antenna_diode_metal3 FAIL
exit $status
