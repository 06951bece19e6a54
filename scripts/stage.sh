#!/usr/bin/env bash
# Stage runner with content stamps

set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: scripts/stage.sh FOLDER INPUT... -- COMMAND..." >&2
  exit 2
fi

folder=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage: no command for $folder" >&2
  exit 2
fi
shift
name=$(basename "$folder")

# Hash input contents, the command and the tool versions
list=$(mktemp)
trap 'rm -f "$list"' EXIT
for input in $(printf '%s\n' "${inputs[@]}" | sort -u); do
  if [[ ! -f $input ]]; then
    echo "stage $name: input $input is missing" >&2
    exit 1
  fi
  sha256sum "$input" >>"$list"
done
printf '%s\n' "${*//$PWD/.}" >>"$list"
printf ' %s\n' "${MAKEFLAGS:-}" | sed -n '/ -- /{s/^.* -- //;s/BUILD=[^ ]*//;p}' >>"$list"
{ openroad -version; yosys -V; } 2>/dev/null >>"$list" || true
digest=$(sha256sum "$list" | cut -d' ' -f1)

# Skip the stage when nothing changed
if [[ -f $folder/stamp && $(cat "$folder/stamp") == "$digest" ]]; then
  echo "stage $name: up to date"
  exit 0
fi

# Run it afresh
echo "stage $name: running"
rm -rf "$folder"
mkdir -p "$folder"
cp "$list" "$folder/inputs.txt"
start=$(date +%s)
"$@"
echo "$digest" >"$folder/stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
