#!/usr/bin/env bash
set -u -o pipefail

folder=$1
steps=$2
seconds=$3
here=$(cd "$(dirname "$0")" && pwd)
cd "$folder" || exit 2

# MODEL
MODEL_FILE=model.smt2 yosys -ql model.log -c "$here/miter_model.tcl" || {
  echo "UNDECIDED: the model was not built, see $folder/model.log"
  exit 2
}

# BASE CASE
# The assumptions are checked for a solution before the assertions, so a
# contradiction in them stops the proof instead of passing it.
timeout "$seconds" yosys-smtbmc -s yices --presat -t "$steps" --dump-vcd base.vcd model.smt2 > base.txt 2>/dev/null
base=$?
if grep -q 'Assert failed' base.txt; then
  step=$(grep -o 'Checking assertions in step [0-9]*' base.txt | tail -1 | sed 's/.* //')
  echo "REFUTED: $(grep -m1 'Assert failed' base.txt | sed 's/^.*Assert failed in [^:]*: //; s|[^ ]*/||'), step $step of a trace from the reset"
  exit 1
fi
if [[ $base -ne 0 ]] || ! grep -q 'Status: PASSED' base.txt; then
  echo "UNDECIDED: base case ended with $base: $(tail -1 base.txt)"
  exit 2
fi

# INDUCTION
timeout "$seconds" yosys-smtbmc -s yices -i -t "$steps" model.smt2 > induction.txt 2>/dev/null
induction=$?
if [[ $induction -ne 0 ]] || ! grep -q 'Temporal induction successful' induction.txt; then
  echo "UNDECIDED: induction ended with $induction: $(grep -m1 'Assert failed' induction.txt || tail -1 induction.txt)"
  exit 2
fi

echo "PROVED: base case and induction to $steps steps"
