#!/bin/bash
# Layout netlist against the RTL with eqcheck: tools/equivalence.sh TOP SOURCES NETLIST STAGES OUT
set -euo pipefail
top=$1
sources=$2
netlist=$3
stages=$4
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$5")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
    done
done
for memory in ${MEMORIES:-fakeram7_64x256 fakeram7_64x28 fakeram_256x64}; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/$memory.lib")
done

# Reference, with the scan outputs taken off: the RTL ties them low, the layout drives the chains.
# Each source's folder is searched for the files it includes.
includes=$(for file in $(cat "$sources"); do dirname "$file"; done | sort -u | sed 's/^/-I /')
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out $includes \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $(cat "$sources") > "$work/reference.log" 2>&1

# The netlist, with scan_out made an inner wire
sed -e '/^    scan_out,$/d' -e 's/^ output \[1:0\] scan_out;/ wire [1:0] scan_out;/' "$netlist" > "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
