#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

# Arguments: OUT_DIR TOP NETLIST RTL_FILES...
out=$1
top=$2
netlist=$3
shift 3

# Work in the real folder with the inputs one level below, since eqcheck refuses links there
work=$(realpath -m "$out")/proof
rm -rf "$work"
mkdir -p "$work/in"
libraries=(
  "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/${LINE_MACRO}_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/${MAP_MACRO}_slow_1p08V_125C.lib"
)
cp "${libraries[@]}" "$work/in/"
# The synthesis stages are the hints; EQUIV_STAGES names them where the netlist was not synthesized beside it
stages=${EQUIV_STAGES:-$(dirname "$(realpath "$netlist")")/../synth/stages}
[ -d "$stages" ] && cp -r "$stages" "$work/in/stages"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: copying the netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = text[header_end:].replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1)
if "wire [7:0] scan_out;" not in body:
    sys.exit("equiv: the netlist declares no 8-bit output scan_out")
open(sys.argv[2], "w").write(header + body)
PY

# Prove the netlist against the reference in functional mode
# Scan is held off by scan_en. Both clocks are listed, and with two clocks the glitch rule is off, so
# crossings are left to the crossing checks.
hints=""
[ -d "$work/in/stages" ] && hints="hints: ['in/stages']"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(for lib in "${libraries[@]}"; do printf "'in/%s', " "$(basename "$lib")"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_pix, clk_cfg]
control_rule: off
constants: {scan_en: 0}
$hints
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML
echo "equiv: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
