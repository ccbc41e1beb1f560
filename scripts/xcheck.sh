#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/xcheck.sh --out DIR [--parameter NAME=VALUE] [--netlist FILE --cells DIR] [--patch FILE ...]"
out=
netlist=
cells=
patches=()
parameters=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --out)     out=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --cells)   cells=$2; shift 2 ;;
        --patch)   patches+=("$2"); shift 2 ;;
        --parameter) parameters+=("$2"); shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
simulate=${SIMULATE:-tools/simulate.sh}

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

[[ -n $out ]] || { echo "$usage" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"

# SOURCES
# Patches apply to a copy of rtl/ and tb/; the netlist run takes only the bench from it.
rtl_dir=rtl
tb_dir=tb
if [[ ${#patches[@]} -gt 0 ]]; then
    cp -r rtl tb "$out/"
    for patch in "${patches[@]}"; do
        [[ -f $patch ]] || fail "patch $patch not found"
        patch -s -p1 -d "$out" < "$patch" || fail "patch $patch does not apply"
    done
    rtl_dir=$out/rtl
    tb_dir=$out/tb
fi

list=$out/files.f
if [[ -z $netlist ]]; then
    design="RTL${parameters[*]:+ (${parameters[*]})}${patches[*]:+ with ${patches[*]}}"
    {
        echo "$rtl_dir/dcr_pkg.sv"
        ls "$rtl_dir"/*.sv | grep -v '/dcr_pkg\.sv$'
        ls "$tb_dir"/models/*.sv
    } > "$list"
    gates=()
else
    [[ -s $netlist ]] || fail "netlist $netlist not found"
    [[ -n $cells && -d $cells ]] || fail "netlist given without a folder of cell models"
    design="netlist $netlist${patches[*]:+ with ${patches[*]}}"
    # The kit's models replace the RTL runs' models of kit cells (clock gate, tie cells).
    {
        echo "$netlist"
        ls "$cells"/*.v
        ls "$tb_dir"/models/*.sv | grep -v '_ASAP7_75t_[A-Z]*\.sv$'
    } > "$list"
    gates=(--gates)
    parameters=()
fi
echo "$tb_dir/dcr_xcheck_tb.sv" >> "$list"

# RUN
# One simulation for each power-up order that the bench knows: clk late, and hclk late where the bench
# takes +power_up (release 1.0's bench has the first alone).
orders=(clk_late)
if grep -q 'power_up=' "$tb_dir/dcr_xcheck_tb.sv"; then
    orders+=(hclk_late)
fi
options=("${gates[@]}")
for parameter in "${parameters[@]}"; do
    options+=(--parameter "$parameter")
done
failed=0
for order in "${orders[@]}"; do
    log=$out/sim_$order.log
    "$simulate" "${options[@]}" dcr_xcheck_tb "$list" "+power_up=$order" > "$log" 2>&1
    status=$?

    # SUMMARY
    what="$design, ${order/_/ }"
    unknown=$(sed -n 's/^xcheck: \([a-z_]*\) unknown.*/\1/p' "$log" | paste -sd, -)
    register=$(grep -m1 -o 'xcheck: [A-Z_]* reads .*' "$log")
    if [[ $status -eq 0 ]] && grep -q '^XCHECK PASS' "$log"; then
        echo "xcheck: PASS $what, 10 control outputs known after the resets and the init sequence${register:+, ${register#xcheck: }}"
        continue
    fi
    failed=1
    if [[ -n $unknown ]]; then
        echo "xcheck: FAIL $what, unknown: $unknown (log $log)"
    elif [[ -n $register ]]; then
        echo "xcheck: FAIL $what, ${register#xcheck: } (log $log)"
    else
        echo "xcheck: FAIL $what, simulation ended with status $status and no verdict (log $log)"
    fi
done
exit $failed
