#!/usr/bin/env bash
set -u
handoff=$1
folder=$2
config=$3
mkdir -p "$folder"
rm -f "$folder"/*.rpt "$folder"/view_*.txt
failed=0
# slack agreement of each view with the netlist at its corner, in ns: how far a view's slack may
# exceed the netlist's, and how far it may fall short (doc/integration.rst)
export AGREE_NS=${AGREE_NS:-0.010}
export AGREE_PESSIMISM_NS=${AGREE_PESSIMISM_NS:-0.050}
parts=${HANDOFF_PARTS:-views slow fast agree_slow agree_fast netlist_func_slow netlist_shift_fast netlist_fill_func_slow netlist_fill_shift_fast gds}

# a part passes only when it ran to its own verdict
verdict() {
  local part=$1 status=$2
  if [[ ! -s $folder/$part.rpt ]]; then
    echo "FAIL  $part: the check did not run, see $folder/$part.log"
    tail -n 5 "$folder/$part.log"
    failed=1
  elif [[ $status -ne 0 ]] || ! tail -n 1 "$folder/$part.rpt" | grep -q '^PASS'; then
    failed=1
  elif grep -q -E '^\[WARNING|^Warning' "$folder/$part.log"; then
    echo "FAIL  $part: the tool warned while reading the views, see $folder/$part.log"
    grep -E '^\[WARNING|^Warning' "$folder/$part.log" | head -n 5
    failed=1
  fi
}

if ! python3 scripts/port_budgets.py "$config" > "$folder/budgets.txt"; then
  echo "FAIL  no port budgets from $config"
  exit 1
fi

# abstract and netlist, each corner's timing view in a top, that view against the netlist at its
# corner, then the netlist with each mode's constraints and each corner's parasitics, without and
# with the metal fill (as ground)
for run in views:views slow:slow fast:fast agree_slow:agree::slow agree_fast:agree::fast netlist_func_slow:netlist:func:slow netlist_shift_fast:netlist:shift:fast netlist_fill_func_slow:netlist:func:slow:final_grounded netlist_fill_shift_fast:netlist:shift:fast:final_grounded; do
  IFS=: read -r name part mode corner spef <<< "$run"
  [[ " $parts " == *" $name "* ]] || continue
  HANDOFF=$handoff CHECK_FOLDER=$folder BUDGETS=$folder/budgets.txt PART=$part REPORT_NAME=$name \
    MODE=$mode CORNER=$corner SPEF=$spef \
    openroad -no_init -no_splash -threads 1 -exit scripts/check_handoff.tcl > "$folder/$name.log" 2>&1
  status=$?
  cat "$folder/$name.rpt" 2> /dev/null
  verdict "$name" "$status"
done

# layout against the abstract
if [[ " $parts " == *" gds "* ]]; then
  klayout -zz -r scripts/check_handoff_gds.py -rd gds="$handoff/final.gds" -rd lef="$handoff/final.lef" \
    > "$folder/gds.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|LEF)' "$folder/gds.log" > "$folder/gds.rpt"
  cat "$folder/gds.rpt"
  verdict gds "$status"
fi

if [[ $failed -ne 0 ]]; then
  echo "FAIL  hand-off check of $handoff"
  exit 1
fi
echo "PASS  hand-off check of $handoff"
