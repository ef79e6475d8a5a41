#!/usr/bin/env bash
set -euo pipefail

withdrawn=fakeregfile_128x64

if [[ $# -eq 0 ]]; then
  echo "usage: $0 FILE..." >&2
  exit 2
fi

status=0
for file in "$@"; do
  if [[ ! -f $file || ! -r $file || ! -s $file ]]; then
    echo "FAIL $file is missing, unreadable or empty"
    status=1
    continue
  fi

  # A layout is listed by cell, because a byte search misses a compressed GDS.
  found=0
  if [[ $file == *.gds || $file == *.gds.gz || $file == *.oas ]]; then
    if ! cells=$("${PYTHON_EXE:-python3}" "$(dirname "$0")/gds_cells.py" "$file"); then
      status=1
      continue
    fi
    grep -q "$withdrawn" <<< "$cells" || found=$?
  else
    grep -a -q "$withdrawn" "$file" || found=$?
  fi

  case $found in
    0) echo "FAIL $file names $withdrawn"; status=1 ;;
    1) echo "PASS $file holds no $withdrawn" ;;
    *) echo "FAIL $file cannot be searched"; status=1 ;;
  esac
done
exit $status
