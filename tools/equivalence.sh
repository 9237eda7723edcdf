#!/bin/bash
# Equivalence of a placed level to its RTL: tools/equivalence.sh TOP LAYOUT WORK_DIR RTL..
# LAYOUT is a stage database (.odb) or a netlist (.v) written from one.
set -euo pipefail
top=$1
layout=$2
work=$(realpath -m "$3")
shift 3
rtl=("$@")

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=($nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
         $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
         $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
         $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
         $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz)
done

# eqcheck refuses paths through links and inputs beside its job, so the job runs in
# the resolved folder and reads its inputs from in/.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Netlist
if [[ $layout == *.odb ]]; then
  ODB=$layout NETLIST=$work/in/layout.v laypnr -exit flow/checks/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
else
  cp "$layout" "$work/in/layout.v"
fi

# The RTL ties scan_out low and the chains exist only in the layout, so scan_out comes
# off both sides. Tap cells have no function and no library entry.
sed -e '/^module /,/);/{/^ *scan_out,$/d;s/^\( *\)scan_out);$/\1);/}' \
    -e 's/^ output \(\[[0-9:]*\] \)\?scan_out;/ wire \1scan_out;/' \
    -e '/^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$/d' \
    "$work/in/layout.v" > "$work/in/net.v"
grep -q "^ wire .*scan_out;" "$work/in/net.v" || { echo "scan_out not found in the netlist"; exit 1; }

# Reference
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Job
# An x of the RTL (an index out of range, a default) may take any value in the netlist.
golden_x=free
grep -q "^x " "$work/in/ref.findings" && golden_x=dont_care
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_WALL_S:-1800}
JOB

# Only a pass exits 0; no answer (2) fails as well.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
