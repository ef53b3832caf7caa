#!/usr/bin/env bash
# SLVT share of the whole block: the top and four partition copies
# Usage: vt_share_overall.sh PARTITION_LOG TOP_LOG
set -euo pipefail
limit=${LIMIT_PCT:-25}
read -r lg_cells lg_slvt < <(sed -n 's/^cells \([0-9]*\): SLVT \([0-9]*\),.*/\1 \2/p' "$1")
read -r top_cells top_slvt < <(sed -n 's/^cells \([0-9]*\): SLVT \([0-9]*\),.*/\1 \2/p' "$2")
if [[ -z ${lg_cells:-} || -z ${top_cells:-} ]]; then
  echo "FAIL vt share overall: a level's cell counts are missing"
  exit 1
fi
cells=$((top_cells + 4 * lg_cells))
slvt=$((top_slvt + 4 * lg_slvt))
share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN { printf "%.1f", 100 * s / c }')
echo "cells $cells: SLVT $slvt (the top and four partitions)"
if awk -v s="$share" -v l="$limit" 'BEGIN { exit !(s > l) }'; then
  echo "FAIL vt share overall: SLVT $share% of cells, limit $limit%"
  exit 1
fi
echo "PASS vt share overall: SLVT $share% of cells, limit $limit%"
