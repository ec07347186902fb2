#!/usr/bin/env bash
# tools/equiv.sh TOP NETLIST STAGES_DIR WORK_DIR FILES_LIST "MACROS" [BLACKBOX]
set -euo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
files=$(realpath "$5")
macros=$6
blackbox=${7:-}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_* | sort | head -1)")
    done
done
for macro in $macros; do
    libs+=("$kit/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
box_flags=()
[ -n "$blackbox" ] && box_flags=(--blackbox "$blackbox")

# reference without the scan outputs, which the netlist drives from the chains
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v $(sed "s|^|$OLDPWD/|" "$files") > ref.log 2>&1

# netlist copy without the scan outputs
python3 - "$netlist" in/net.v "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+" + re.escape(sys.argv[3]) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head[1].split(",") if p.strip() and p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" in/stages

dont_care=""
grep -qE '^(x|undriven|full_case|parallel_case)\b' in/findings.txt && dont_care="golden_x: dont_care"
clocks=$(grep -oE '\b(clk_core|clk_mem)\b' in/ref.v | sort -u | sed "s/.*/'&'/" | paste -sd, -)
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
${dont_care:-golden_x: free}
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 3600
threads: ${EQUIV_THREADS:-2}
report_json: report.json
log_file: equiv.log
YAML

eqcheck --config job.yaml
