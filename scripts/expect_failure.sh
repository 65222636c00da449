#!/usr/bin/env bash
set -uo pipefail
name=$1
case_file=$2
log=$3
shift 3

expected=$(sed -n 's/^expect //p' "$case_file")
label=$(basename "$case_file" .txt)
[ -n "$expected" ] || { echo "$name: $case_file has no expect line"; exit 1; }

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  tail -1 "$log"
  echo "$name: $label passed"
  exit 1
fi
last=$(tail -1 "$log")
echo "$last"
if ! grep -Eq "$expected" <<< "$last"; then
  echo "$name: $label failed, but not with '$expected'"
  exit 1
fi
echo "$name: $label failed as it must"
