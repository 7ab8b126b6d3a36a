#!/bin/sh
# ============================================================================
# ooc.sh : one unit synthesized and placed out of context
# ============================================================================
# usage: flow/ooc.sh UNIT FREQ_MHZ SEED... (BUILD, GRADE and SLOTS from the environment)

set -e
unit=$1
freq=$2
shift 2
build=${BUILD:-build}
grade=${GRADE:-8}
slots=${SLOTS:-26}
out=$build/ooc/${unit}_g${grade}_s$slots
mkdir -p $out

sources=$(grep -v '^\s*#' rtl/files.f | grep '\.sv$' | tr '\n' ' ')

# Only a unit with a slot count takes it, so the engine is timed at the
# product's ladder count.
unit_file=$(grep -l "^module $unit\b" $sources || true)
[ -n "$unit_file" ] || { echo "ooc: no module $unit in rtl/files.f"; exit 1; }
parameters=""
if grep -q "parameter int SLOTS" $unit_file; then
    parameters="-G SLOTS=$slots"
fi

# ============================================================================
# Synthesis
# ============================================================================
{ cat $sources flow/ooc.sh; echo "$parameters"; } | sha256sum > $out/inputs.sha.new
if ! cmp -s $out/inputs.sha.new $out/inputs.sha || [ ! -f $out/$unit.json ]; then
    yosys -l $out/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
        read_slang $sources --top $unit $parameters; hierarchy -top $unit; \
        synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; \
        tee -o $out/utilization.txt stat" > /dev/null
    mv $out/inputs.sha.new $out/inputs.sha
fi
rm -f $out/inputs.sha.new
grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$' $out/utilization.txt

# ============================================================================
# Placement and routing, one process a seed
# ============================================================================
# A seed that fails timing still reports its figures, so only a run that
# stops before routing ends fails the script.
pids=""
for seed in "$@"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed $grade --out-of-context \
        --json $out/$unit.json --freq $freq --placer static --seed $seed \
        --report $out/report_s$seed.json --log $out/pnr_s$seed.log > /dev/null 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid || true
done

status=0
for seed in "$@"; do
    echo "seed $seed:"
    grep -E 'TRELLIS_COMB:|TRELLIS_RAMW:' $out/pnr_s$seed.log | head -2
    if grep -q 'Routing complete' $out/pnr_s$seed.log; then
        grep 'Max frequency' $out/pnr_s$seed.log | tail -4
    else
        echo "not routed:"
        grep 'ERROR' $out/pnr_s$seed.log | head -3
        status=1
    fi
done
exit $status
