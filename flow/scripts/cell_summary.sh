#!/bin/sh
# Cell counts by kind from a per-cell count table (count, area, cell)
awk '
  $3 ~ /_ASAP7_75t_/ {
    cells += $1; area += $2
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /^(SDF|DFF)/) flops += $1
    if ($3 ~ /^ICG/) gates += $1
    if ($3 ~ /^(BUF|HB)/) buffers += $1
    if ($3 ~ /^TIE/) ties += $1
    next
  }
  NF == 3 && $3 !~ /cells/ { macros += $1; macro_area += $2 }
  END {
    printf "standard cells   %7d\n", cells
    printf "  flops          %7d\n", flops
    printf "  clock gates    %7d\n", gates
    printf "  buffers        %7d\n", buffers
    printf "  tie cells      %7d\n", ties
    printf "  SLVT           %7d (%.1f%%)\n", slvt, 100 * slvt / cells
    printf "cell area        %9.1f um2\n", area
    printf "macros           %7d (%.1f um2)\n", macros, macro_area
  }' "$1"
