#!/usr/bin/env bash
# Four-state simulation for the project's own checks
#
# Usage: tools/simulate.sh TOP SEED FILELIST [+PLUSARG | -DNAME ...]
# Gate netlists run without specify blocks, from X, on the kit's cell models.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/simulate.sh TOP SEED FILELIST [+PLUSARG | -DNAME ...]" >&2
    exit 2
fi
top=$1
seed=$2
list=$3
shift 3

exec "${POPPY:-poppy}" sim -f "$list" --top "$top" --seed "$seed" \
    --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps -nospecify "$@"
