#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Reruns a flow stage when its inputs change
# ============================================================================
#
# stage.sh OUTPUT LOG INPUT... -- COMMAND...
#
# The stamp beside OUTPUT holds a hash of every input's content and of the
# command line, so a stage reruns on a changed input or setting and never on
# a date alone. OUTPUT.made names the commit and time that made it.

set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# ---------------------------------------------------------------- input hash
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage: missing input $input" >&2
    exit 1
  fi
done
stamp="$output.inputs"
current=$({
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "up to date  $output"
  exit 0
fi

# ---------------------------------------------------------------- run
rm -f "$stamp"
mkdir -p "$(dirname "$log")" "$(dirname "$output")"
echo "running     $output (log $log)"
start=$(date +%s)
if "$@" > "$log" 2>&1 && [ -f "$output" ]; then
  echo "$current" > "$stamp"
  # The commit that made the output, for the hand-off manifest
  printf '%s %s\n' "$(git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)" \
    "$(date -u +%Y-%m-%dT%H:%MZ)" > "$output.made"
  echo "done        $output in $(( $(date +%s) - start )) s"
else
  echo "FAILED      $output, last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
