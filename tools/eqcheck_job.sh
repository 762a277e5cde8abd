#!/bin/sh
# usage: eqcheck_job.sh NETLIST FOLDER
set -e
netlist=$1
folder=$2

# the candidate without its scan_out port, whose nets stay as wires
perl -0pe '
  s{(module\s+\S+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}se;
  s/^(\s*)output\s+(\[\d+:0\]\s+)?scan_out;/$1wire $2scan_out;/m;
' "$netlist" > "$folder/in/candidate.v"

{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  first=1
  for lib in $SLOW_LIBS $MACRO_LIBS; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$(realpath "$lib")"
    first=0
  done
  echo "]"
  echo "mode: replace"
  # an x or an undriven net of the RTL may take any value in the netlist
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/golden.findings"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 4"
  echo "unset_registers: chosen_after_reset"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 300"
  echo "threads: $THREADS"
} > "$folder/job.yaml"
