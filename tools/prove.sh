#!/bin/sh
# tools/prove.sh TOP NETLIST WORK_DIR "BLACK_BOXES" STAGES_DIR SCAN RTL_FILES..
set -e
top=$1 netlist=$2 work=$3 boxes=$4 stages=$5 scan=$6
shift 6

# the checker refuses inputs behind a symbolic link or in its working folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
libs=$(printf 'source flow/kit.tcl\nputs [kit_libs SS]\n' | tclsh)

# reference
options=""
for lib in $libs; do options="$options --lib $lib"; done
for box in $boxes; do options="$options --blackbox $box"; done
[ -n "$scan" ] && options="$options --remove-port scan_out"
gatesyn ref --top "$top" $options -o "$work/golden/reference.v" --findings "$work/golden/findings.txt" "$@" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# candidate
# scan_out carries the chains in the netlist and is tied low in the RTL, so it leaves both
if [ -n "$scan" ]; then
    tclsh tools/drop_ports.tcl "$netlist" "$work/candidate/netlist.v" "$top" scan_out
else
    cp "$netlist" "$work/candidate/netlist.v"
fi
[ -n "$stages" ] && cp -r "$stages" "$work/stages"

# job
# where the RTL leaves values open (x, undriven nets, full_case), any value of the netlist may stand there
golden_x=free
grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/golden/findings.txt" && golden_x=dont_care
{
    echo "input_paths:"
    echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"
    echo "  - ['candidate/netlist.v', 'golden/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'ring_clk']"
    echo "control_rule: off"
    [ -n "$scan" ] && echo "constants: {scan_en: 0}"
    [ -n "$stages" ] && echo "hints: ['stages']"
    echo "threads: ${EQUIV_THREADS:-8}"
    echo "budget_wall_s: 1500"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
tail -1 equivalence.log
