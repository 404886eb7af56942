#!/usr/bin/env bash
set -euo pipefail

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
rtl_files=("$@")
out_dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$out_dir"
mkdir -p "$out_dir/in"

# REFERENCE
libraries=()
for library in $EQUIV_LIBS; do
  libraries+=(--lib "$(realpath "$library")")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
if ! "$SYNTH_TOOL" ref --top "$EQUIV_TOP" "${libraries[@]}" "${removed[@]}" --ignore-assertions \
    --threads "$EQUIV_THREADS" --findings "$out_dir/in/findings.txt" -o "$out_dir/in/ref.v" \
    "${rtl_files[@]}" > "$out_dir/reference.log" 2>&1; then
  tail -20 "$out_dir/reference.log"
  exit 4
fi

# NETLIST
python3 scripts/remove_ports.py "$EQUIV_NETLIST" "$out_dir/in/net.v" \
  $(printf -- '--port %s ' $EQUIV_REMOVE_PORTS)

# JOB
list() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "[${words[*]}]"
}

constants=()
for pair in $EQUIV_HOLD; do
  constants+=("${pair%%=*}: ${pair#*=}")
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(list $(for library in $EQUIV_LIBS; do realpath "$library"; done))"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(list $EQUIV_CLOCKS)"
  echo "control_rule: off"
  echo "constants: {$(IFS=,; echo "${constants[*]}")}"
  if [ -d "$EQUIV_HINTS" ]; then
    echo "hints: ['$(realpath "$EQUIV_HINTS")']"
  fi
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$out_dir/job.yaml"

# PROOF
# Only exit 0 is a proof. Exit 2 (no answer within the budget) fails like a
# difference does.
cd "$out_dir"
start=$(date +%s)
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' run.log | tail -1 || true)
echo "${verdict:-no verdict, see $out_dir/run.log}" | cut -c1-400
echo "equivalence: exit $status after $seconds s" | tee time.txt
if [ "$status" -eq 0 ] && [[ "$verdict" != "Verdict: EQUIVALENT"* ]]; then
  exit 1
fi
exit "$status"
