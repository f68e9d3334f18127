#!/bin/sh
# usage: tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR RTL...
set -e
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder on copies one level down
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
gatesyn ref --top rbw_filter --threads 8 $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/out/ref.log" 2>&1
python3 "$(dirname "$0")/scanless_netlist.py" "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

[ -s "$work/in/findings.txt" ] || { echo "equivalence: no findings from the reference" >&2; exit 1; }
# An x, z, undriven net or full or parallel case in the reference would let the netlist take any value
# there, so any such finding stops the job; the RTL is mended at its source instead.
if grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    echo "equivalence: the reference has the findings above; mend them in the RTL" >&2
    exit 1
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'rbw_filter'"
    echo "verilog_design2_top: 'rbw_filter'"
    printf "liberty_files: ["
    printf "'%s', " $libs | sed 's/, $//'
    echo "]"
    echo "golden_x: free"
    sed -n 's/^@//p' "$(dirname "$0")/eqcheck.yaml"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > out/eqcheck.log 2>&1 && status=0 || status=$?
tail -3 out/eqcheck.log
exit $status
