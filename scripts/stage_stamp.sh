#!/usr/bin/env bash
set -euo pipefail

usage="usage: stage_stamp.sh [--check] STAMP FILE... [-- NAME=VALUE...]"

check=false
if [[ ${1:-} == --check ]]; then
  check=true
  shift
fi
if [[ $# -lt 1 || $1 == -- ]]; then
  echo "$usage" >&2
  exit 2
fi
stamp=$1
shift

files=()
while [[ $# -gt 0 && $1 != -- ]]; do
  files+=("$1")
  shift
done
if [[ ${#files[@]} -eq 0 ]]; then
  echo "$usage" >&2
  exit 2
fi
if [[ $# -gt 0 ]]; then
  shift
fi
settings=("$@")

# MISSING INPUTS
# A check reports the stage as changed, so that make runs the stamp's own
# recipe, which then stops on the missing file.
for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    if $check; then
      echo changed
      exit 0
    fi
    echo "error: $file, an input of $stamp, does not exist" >&2
    exit 1
  fi
done

# DIGEST
# Names are taken relative to the checkout, so that the same inputs in a
# checkout elsewhere give the same digest.
digest=$( {
  while read -r hash name; do
    echo "$hash ${name#"$PWD"/}"
  done < <(sha256sum -- "${files[@]}")
  printf '%s\n' "${settings[@]}"
} | sha256sum | cut -d' ' -f1)

# COMPARE, THEN WRITE
if [[ -f $stamp && $(< "$stamp") == "$digest" ]]; then
  if $check; then
    echo same
  fi
  exit 0
fi

if $check; then
  echo changed
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp.new"
mv "$stamp.new" "$stamp"
echo "inputs changed: $stamp"
