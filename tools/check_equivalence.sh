#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$(realpath "$2")
rtl=$4

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it works in the real folder with its inputs one below.
rm -rf "$3"
mkdir -p "$3/in"
work=$(realpath "$3")

libraries=()
quoted=()
for library in $CHECK_LIBS; do
  libraries+=(--lib "$library")
  quoted+=("'$(realpath "$library")'")
done
boxes=()
for box in ${CHECK_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

# the reference, without the scan outputs, which the RTL ties low
gatesyn ref --top "$level" "${libraries[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the netlist without them too
python3 scripts/check_ports.py "$netlist" scan_out > "$work/in/net.v"

# Synthesis stages guide the search. Each gets the black boxes' ports, or
# the checker cannot read the stages of a level that holds them.
cp -r "$CHECK_SYNTH_STAGES" "$work/in/stages"
if [ -s "$work/in/ref.v.boxes" ]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

clocks=$(echo $CHECK_CLOCKS | sed 's/ /, /g')
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files: [$(IFS=,; echo "${quoted[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  if [ -n "${CHECK_RESETS:-}" ]; then
    resets=()
    for reset in $CHECK_RESETS; do
      resets+=("$reset: 0")
    done
    echo "reset: {$(IFS=,; echo "${resets[*]}" | sed 's/,/, /g')}"
    echo "reset_cycles: 40"
  fi
  # several clocks leave glitches and crossings to the timer and the sign-off
  if [ "$(echo $CHECK_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: ${CHECK_THREADS:-4}"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || tail -5 run.log
exit $status
