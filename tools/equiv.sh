#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck proof of a netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

netlist=$(realpath -e "$1")
stages=$(realpath -e "$2")
mkdir -p "$3"
work=$(realpath -e "$3")
threads=${THREADS:-8}
wall_seconds=600

# ----------------------------------------------------------------------------
# Block settings
# ----------------------------------------------------------------------------

setting() {
    printf 'source flow/cluster_timer.tcl\nputs $::env(%s)\n' "$1" | tclsh
}

design=$(setting DESIGN_NAME)
sram_dir=$(setting SRAM_DIR)
macros=$(setting MACRO_MASTERS)
libraries=$(setting SLOW_LIB_FILES)
for macro in $macros; do
    libraries="$libraries $sram_dir/lib/${macro}_slow_1p08V_125C.lib"
done

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

# eqcheck refuses inputs in its own folder and paths through the build link,
# so everything it reads lies in in/ under the resolved work folder.
rm -rf "$work/in"
mkdir -p "$work/in"

library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done

# Scan chains are stitched after placement, so the RTL ties scan_out low.
# The port goes from both designs and the chains are held off below.
gatesyn ref --top "$design" "${library_options[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" --threads "$threads" \
    -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

python3 - "$netlist" "$work/in/netlist.v" "$design" scan_out <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r'^module %s \((.*?)\);' % re.escape(top), text, re.S | re.M)
if not header:
    sys.exit(f'{source}: no module {top}')
names = [name.strip() for name in header.group(1).split(',')]

for port in ports:
    if port not in names:
        sys.exit(f'{source}: {port} is not a port of {top}')
    names.remove(port)
    declaration = re.compile(r'^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;' % re.escape(port), re.M)
    text, count = declaration.subn(rf'\1wire\2 {port};', text)
    if count != 1:
        sys.exit(f'{source}: {count} output declarations of {port}')

start, end = header.span(1)
text = text[:start] + ',\n    '.join(names) + text[end:]
open(target, 'w').write(text)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

library_list=$(printf "'%s', " $libraries)

# Three asynchronous clocks need control_rule off, so glitches on clocks and
# resets and the crossings between the domains are not judged here. Scan
# enable and test mode are held at 0, which leaves the chains, the lockup
# latch and the test clock muxes out of the claim.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $design
verilog_design2_top: $design
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, hclk, wrck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $wall_seconds
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 1 is a difference and 2 is no answer within
# the budget, which fails the same way.
cd "$work"
started=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$((SECONDS - started))

grep -h 'diagnosis:\|Verdict:' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
echo "equivalence: $netlist, exit $status after $elapsed s, report $work/report.json"
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL"
    exit 1
fi
echo "equivalence: PASS"
