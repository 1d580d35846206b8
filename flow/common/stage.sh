#!/usr/bin/env bash
# Flow stage runner

set -euo pipefail

name=$1
stamp=$2
outputs=$3
inputs=$4
shift 4

# Hash the command and the contents of the inputs. The previous stage's stamp
# is one of them, so a build folder restored beside a fresh checkout redoes
# only the stages whose inputs changed, whatever the files' times.
hash=$({
  printf '%s\n' "$*"
  for file in $inputs; do
    printf '== %s\n' "$file"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs and outputs are as before
fresh=0
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  fresh=1
  for file in $outputs; do
    [ -e "$file" ] || fresh=0
  done
fi
if [ $fresh = 1 ]; then
  echo "$name: up to date"
  exit 0
fi

# Run it and keep its log
dir=$(dirname "$stamp")
mkdir -p "$dir/logs"
log="$dir/logs/$name.log"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
elapsed=$(( $(date +%s) - start ))
for file in $outputs; do
  if [ ! -e "$file" ]; then
    tail -n 30 "$log"
    echo "$name: FAILED, $file was not written"
    exit 1
  fi
done
echo "$hash" > "$stamp"
printf '%s %s\n' "$name" "$elapsed" >> "$dir/stage_times.txt"
echo "$name: done in $elapsed s"
