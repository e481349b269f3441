#!/usr/bin/env bash
# Crete-SLL equivalence of a netlist with the RTL
set -euo pipefail

run_dir=$(realpath -m "$1")
netlist=$2
shift 2
top=crete_sll
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${EQUIVALENCE_THREADS:-4}
wall_s=${EQUIVALENCE_WALL_S:-900}
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in ${SRAM_MASTERS:-RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done

# Start afresh in the real folder: eqcheck refuses links, and inputs in its working folder
rm -rf "$run_dir"
mkdir -p "$run_dir/in"

# Take the scan outputs off a copy of the netlist; scan_en is held low below
python3 scripts/remove_ports.py "$netlist" "$run_dir/in/net.v" --top $top --port scan_out

# Write the reference from the RTL, without the scan outputs
echo "reference from $# RTL files"
gatesyn ref --top $top "${library_options[@]}" --remove-port scan_out \
    --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 || {
    tail -20 "$run_dir/ref.log"
    echo "the reference could not be written: see $run_dir/ref.log"
    exit 1
}

# Compare register by register, the functional mode only
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
echo "eqcheck in $run_dir (budget ${wall_s} s)"
status=0
(cd "$run_dir" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -E "Verdict|differ|not equivalent" "$run_dir/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | head -20
if [ $status -ne 0 ]; then
    echo "equivalence failed (eqcheck exit $status): see $run_dir/eqcheck.out"
    exit 1
fi
echo "equivalence passed: $netlist equals the RTL with scan_en low"
