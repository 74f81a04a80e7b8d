#!/bin/bash
# Equivalence of a placed netlist with the RTL: gatesyn writes the reference,
# eqcheck proves the netlist against it with scan held off.
set -euo pipefail

# eqcheck refuses paths through links and inputs in its working folder.
work=$(readlink -f "$WORK")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done

# The RTL ties scan_out low, and the netlist drives it from the chains, so the
# port leaves the reference and becomes an inner wire of the netlist. The
# layout tool writes one port a line in the module header, and gatesyn several.
gatesyn ref --top "$DESIGN" "${libs[@]}" -G "LANES=$LANES" --remove-port scan_out \
  --threads "$THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES
awk '
  !header_done && $1 == "scan_out," { next }
  !header_done { sub(/\(scan_out, */, "("); gsub(/[ \t]scan_out,/, "") }
  !header_done && /;/ { header_done = 1 }
  /^ *output \[7:0\] scan_out;/ { sub(/output/, "wire") }
  { print }
' "$NETLIST" > "$work/in/net.v"
cp -r "$STAGES" "$work/in/stages"

# The findings are listed so that each can be read. The reference writer
# gives exclusive if/else-if chains an x default arm that is never selected
# (run 013), and the proof holds with the reference's unknowns free, so they
# stay free: an x that the RTL really leaves open then fails the proof.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true
golden_x=free

lib_list=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'sc_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, sc_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml
