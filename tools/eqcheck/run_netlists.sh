#!/usr/bin/env bash
# Usage: tools/eqcheck/run_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST OUT_DIR
# Proves two gate netlists of the top equal, registers free. Exits with the checker's own code: 0 only for a proof.
set -euo pipefail

golden=$1
candidate=$2
out=$3
top=${EQ_TOP:-rbu}
threads=${EQ_THREADS:-8}
budget=${EQ_BUDGET_S:-3600}
eqcheck=${EQCHECK:-eqcheck}

# LIBRARIES
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT RVT SLVT; do
    for family in INVBUF SIMPLE AO OA SEQ; do
        found=("$nldm"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*)
        if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
            echo "run_netlists.sh: expected one Liberty file for $family $vt, found ${#found[@]}" >&2
            exit 5
        fi
        liberty+=("${found[0]}")
    done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64; do
    liberty+=("$nldm/$macro.lib")
done

# WORKING FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder and reads
# copies one level below.
root=$(pwd)
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
for file in "${liberty[@]}"; do
    name=$(basename "$file" .gz)
    if [[ $file == *.gz ]]; then
        gzip -dc "$file" > "$work/in/lib/$name"
    else
        cp "$file" "$work/in/lib/$name"
    fi
done

# scan_out is tied low in the RTL and driven by the chains after stitching, so it is compared on neither side.
python3 "$root/tools/eqcheck/drop_ports.py" --top "$top" "$golden" "$work/in/golden.v" scan_out
python3 "$root/tools/eqcheck/drop_ports.py" --top "$top" "$candidate" "$work/in/candidate.v" scan_out

# JOB
libraries=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
"$eqcheck" --config job.yaml || status=$?
echo "run_netlists.sh: eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 and up refused or failed)"
exit $status
