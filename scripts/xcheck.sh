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
options=("${gates[@]}")
for parameter in "${parameters[@]}"; do
    options+=(--parameter "$parameter")
done
"$simulate" "${options[@]}" dcr_xcheck_tb "$list" > "$out/sim.log" 2>&1
status=$?

# SUMMARY
unknown=$(sed -n 's/^xcheck: \([a-z_]*\) unknown.*/\1/p' "$out/sim.log" | paste -sd, -)
early=
if grep -q '^xcheck: INDEX_CTRL reads 0 before clk has run' "$out/sim.log"; then
    early=", INDEX_CTRL 0 before clk has run"
fi
if [[ $status -eq 0 ]] && grep -q '^XCHECK PASS' "$out/sim.log"; then
    echo "xcheck: PASS $design, 10 control outputs known after the resets and the init sequence$early"
    exit 0
fi
if [[ -n $unknown ]]; then
    fail "$design, unknown: $unknown (log $out/sim.log)"
fi
register=$(grep -m1 -o 'xcheck: [A-Z_]* reads .*' "$out/sim.log")
if [[ -n $register ]]; then
    fail "$design, ${register#xcheck: } (log $out/sim.log)"
fi
fail "$design, simulation ended with status $status and no verdict (log $out/sim.log)"
