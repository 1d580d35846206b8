#!/usr/bin/env bash
# Four-state simulation of a check (poppy)

# Usage: sim_run.sh TOP FILE_LIST [+PLUSARG...]
set -uo pipefail

top=$1
files=$2
shift 2
threads=${CHECK_THREADS:-3}

exec poppy sim --seed "${CHECK_SEED:-1}" --threads "$threads" --build-threads "$threads" \
  --top "$top" -f "$files" "$@"
