#!/usr/bin/env bash
# Four-state simulation of a check (poppy)

# Usage: sim_run.sh TOP FILE_LIST [+PLUSARG...]
# CHECK_RANDOM_START="MODULE SEED" starts every instance of MODULE from a
# random two-state value drawn from SEED. Its assertions are dropped then,
# because they hold only once their domain has been reset.
set -uo pipefail

top=$1
files=$2
shift 2
threads=${CHECK_THREADS:-3}

random_start=()
if [ -n "${CHECK_RANDOM_START:-}" ]; then
  read -r module seed <<< "$CHECK_RANDOM_START"
  random_start=(--two-state="random:$seed" --two-state-module "$module" --two-state-no-assert)
fi

exec poppy sim --seed "${CHECK_SEED:-1}" --threads "$threads" --build-threads "$threads" \
  --top "$top" -f "$files" "${random_start[@]}" "$@"
