#!/usr/bin/env bash
set -euo pipefail

withdrawn=fakeregfile_128x64

if [[ $# -eq 0 ]]; then
  echo "usage: $0 FILE..." >&2
  exit 2
fi

status=0
for file in "$@"; do
  if [[ ! -r $file ]]; then
    echo "FAIL $file cannot be read"
    status=1
    continue
  fi
  if grep -a -q "$withdrawn" "$file"; then
    echo "FAIL $file names $withdrawn"
    status=1
  else
    echo "PASS $file holds no $withdrawn"
  fi
done
exit $status
