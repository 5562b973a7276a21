#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
netlist=$2
work=$(realpath -m "$3")
libs=$(for lib in $4; do realpath "$lib"; done)
clocks=$5

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$lib")
done
box_flags=()
for box in ${BLACKBOXES:-}; do
    box_flags+=(--blackbox "$box")
done

# Reference without the scan outputs, which the RTL ties low and the chains drive
echo "equiv: reference of $top"
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy with the scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\(\s*scan_out\s*,\s*", "(", body, count=1)
body = re.sub(r",\s*scan_out\s*(?=[,)])", "", body, count=1)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", lambda m: f"wire{m.group(1) or ''} scan_out;", body)
open(target, "w").write(text[:start] + body + text[end:])
PY

# Job
clock_list=$(printf "'%s', " $clocks)
control_rule=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
$control_rule
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equiv: eqcheck of $netlist"
cd "$work"
eqcheck --config job.yaml
