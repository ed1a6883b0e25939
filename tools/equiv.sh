#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh : equivalence of a level's last netlist with its RTL
# ----------------------------------------------------------------------------
# usage: [EQUIV_BLACKBOXES='M ...'] [EQUIV_HINTS=DIR] tools/equiv.sh TOP NETLIST OUTDIR RTL...
# EQUIV_CLOCKS, EQUIV_CONSTANTS and EQUIV_EXTRA give a level with several clocks its job lines.
# EQUIV_HINTS names the stages folder that synthesis wrote (gatesyn --stages); eqcheck takes its files as
# hints for the search and believes nothing in them.
set -euo pipefail

top=$1
netlist=$2
out=$3
shift 3
project=$(pwd -P)

# eqcheck refuses paths through links and inputs in its working folder
out=$(mkdir -p "$out" && cd "$out" && pwd -P)
mkdir -p "$out/in"

libs=()
for lib in $(tclsh <<'TCL'
source flow/common/kit.tcl
puts [join [kit_libs SS] "\n"]
TCL
); do
    case $lib in
        *.gz) gunzip -c "$lib" > "$out/in/$(basename "${lib%.gz}")"; libs+=("$out/in/$(basename "${lib%.gz}")") ;;
        *)    libs+=("$lib") ;;
    esac
done

# Reference without the scan outputs, which the RTL ties low until insertion
rtl=()
for file in "$@"; do rtl+=("$project/$file"); done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
box_args=()
for box in ${EQUIV_BLACKBOXES:-}; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out -o "$out/in/ref.v" --findings "$out/ref.findings" "${rtl[@]}" \
    > "$out/ref.log" 2>&1

# Netlist copy with scan_out as an inner net
python3 - "$netlist" "$out/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top}")
header_end = text.index(";", start)
header = text[start:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", body, count=1)
open(target, "w").write(text[:start] + header + body)
PY

# Hints: a copy of the synthesis stages, each with the reference's box modules, which eqcheck needs to read a
# stage that instances a box
hint_line=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    test -d "$EQUIV_HINTS" || { echo "EQUIVALENCE FAIL ($top): no stages folder $EQUIV_HINTS"; exit 1; }
    rm -rf "$out/in/stages"
    cp -r "$EQUIV_HINTS" "$out/in/stages"
    if [ -s "$out/in/ref.v.boxes" ]; then
        for stage in "$out"/in/stages/*.v; do cat "$out/in/ref.v.boxes" >> "$stage"; done
    fi
    hint_line="hints: ['in/stages']"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${EQUIV_CLOCKS:-'clk'}]
constants: {${EQUIV_CONSTANTS:-scan_en: 0}}
${EQUIV_EXTRA:-}
${hint_line}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL ($top, exit $status)"
    exit 1
fi
echo "EQUIVALENCE PASS ($top)"
