#!/usr/bin/env bash
# Simulator hook
#
# Usage: tools/simulate.sh FILE_LIST TOP [+plusarg ...]
# Compiles the sources that FILE_LIST names and runs TOP in four states, with SIM_THREADS threads (default
# 4) and, where SIM_SEED is set, that seed. Output goes to stdout; the exit code is the simulator's, 1 on
# $error or a failed assertion.
set -u

if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh FILE_LIST TOP [+plusarg ...]" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2
if [ ! -f "$file_list" ]; then
  echo "simulate: no file list $file_list" >&2
  exit 2
fi

seed=()
if [ -n "${SIM_SEED:-}" ]; then
  seed=(--seed "$SIM_SEED")
fi

exec poppy sim -f "$file_list" --top "$top" --threads "${SIM_THREADS:-4}" "${seed[@]}" "$@"
