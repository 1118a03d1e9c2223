#!/usr/bin/env bash
# usage: prove.sh WORK TOP NETLIST SDC [FILE.lib ...] FILE.sv ...
# environment: SYNTH, EQUIV, SYNTH_THREADS, SYNTH_BLACKBOX (boxes with no Liberty),
# SYNTH_NETLIST (the flow's synthesized netlist, compared with the rerun that gives the stages)
set -euo pipefail

work=$1
top=$2
netlist=$3
sdc=$4
shift 4
sources=()
block_libs=()
for word in "$@"; do
  case $word in
    *.lib) block_libs+=("$word") ;;
    *) sources+=("$word") ;;
  esac
done

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
root=$(pwd -P)
kit=/opt/orfs/flow/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its working folder, so it runs in
# the real folder with every input one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/synth" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/synth"

# reference from the RTL, scan outputs left out
box_args=()
for module in ${SYNTH_BLACKBOX:-}; do
  box_args+=(--blackbox "$module")
done
for lib in "${block_libs[@]}"; do
  module=$(basename "$lib" .lib | sed -E 's/_(slow|ss|SS|typ|fast).*$//')
  box_args+=(--blackbox "$module")
done
"$SYNTH" ref --top "$top" \
  --lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $kit/fakeram_256x128.lib --lib $kit/fakeram7_64x256.lib \
  "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# inner stages of the same synthesis, as hints
"$SYNTH" tools/equiv/stages.tcl "$work/in/stages" "$top" "$work/synth" "$sdc" \
  "${block_libs[@]}" "${sources[@]}" > "$work/synth/synth.log" 2>&1 \
  || { tail -20 "$work/synth/synth.log"; exit 4; }
if [ -n "${SYNTH_NETLIST:-}" ] && ! cmp -s "$work/synth/synth.v" "$SYNTH_NETLIST"; then
  echo "note: $SYNTH_NETLIST differs from a new synthesis of the sources, so the hints may not fit it"
fi

# candidate with the stitched scan outputs turned into inner wires
python3 tools/equiv/strip_ports.py "$netlist" "$work/in/net.v" "$top" scan_out

# A hardened block with a Liberty view is boxed by that view, which the stages need too;
# the checker refuses the same module in both the view and the box list.
cp "tools/equiv/$top.yaml" "$work/job.yaml"
for lib in "${block_libs[@]}"; do
  sed -i -e "s#^hints:#  - '$(realpath "$lib")'\nhints:#" \
    -e "s#\['\(in/[a-z]*\.v\)', 'in/ref.v.boxes'\]#'\1'#" "$work/job.yaml"
done
cd "$work"
start=$(date +%s)
status=0
"$EQUIV" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out
echo "equivalence of $top: exit $status after $(( $(date +%s) - start )) s, netlist ${netlist#$root/}"
exit $status
