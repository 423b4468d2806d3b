#!/bin/bash
# ROM table checks
#
# usage: check_tables.sh BUILD_FOLDER

set -u
build=$1
tables=model/tables
generator=$tables/gen_tables.py
noise=1e-12
seeds="1 2 3 4"
rm -rf "$build"
mkdir -p "$build"

same_tables() {
    diff -r -x '*.py' -x '*.sh' -x '__pycache__' "$tables" "$1" > /dev/null
}

# compare a fresh run with the committed files
echo "decode-tables: running the generator" >&2
if python3 "$generator" --out "$build/plain" > "$build/plain.log" 2>&1 && same_tables "$build/plain"; then
    echo "decode-tables pass the hex files match their generator"
else
    echo "decode-tables fail the hex files differ from their generator or it failed, see $build/plain.log"
fi

# plant one changed tap
mkdir -p "$build/planted"
cp "$tables"/*.hex "$build/planted/"
sed -i '5s/.*/00000/' "$build/planted/ks_chroma_fir.hex"
if same_tables "$build/planted"; then
    echo "decode-tables-negative fail a changed tap went unnoticed"
else
    echo "decode-tables-negative pass a changed tap is caught"
fi

# rerun with noise on every float result
echo "decode-tables: running the generator with relative noise $noise" >&2
differing=""
for seed in $seeds; do
    if ! python3 "$generator" --noise $noise --seed "$seed" --out "$build/noise_$seed" > "$build/noise_$seed.log" 2>&1 \
        || ! same_tables "$build/noise_$seed"; then
        differing="$differing $seed"
    fi
done
if [ -z "$differing" ]; then
    echo "decode-tables-noise pass the generator writes the committed tables under relative noise $noise, seeds $seeds"
else
    echo "decode-tables-noise fail other tables or a stop under relative noise $noise with seeds$differing, see $build"
fi

# Plant the generator without its tie rule. The plain sort then puts whichever
# centre tap of the half-sample phase the noise makes larger first.
echo "decode-tables: running the generator without its tie rule" >&2
mkdir -p "$build/untied"
sed 's/order = ranked(-np.abs(scaled), what)/order = np.argsort(-np.abs(scaled))/' "$generator" \
    > "$build/untied/gen_tables.py"
differing=""
if cmp -s "$generator" "$build/untied/gen_tables.py"; then
    echo "decode-tables-noise-negative fail the tie rule was not found in $generator"
else
    for seed in $seeds; do
        python3 "$build/untied/gen_tables.py" --noise $noise --seed "$seed" --out "$build/untied/noise_$seed" \
            > "$build/untied/noise_$seed.log" 2>&1
        same_tables "$build/untied/noise_$seed" || differing="$differing $seed"
    done
    if [ -n "$differing" ]; then
        lines=$(awk 'NR == FNR { line[FNR] = $0; next } line[FNR] != $0 { print FNR }' "$tables/ks_luma_phase.hex" \
            "$build/untied/noise_${differing##* }/ks_luma_phase.hex" | paste -sd, -)
        echo "decode-tables-noise-negative pass without the tie rule the generator writes another ks_luma_phase.hex" \
            "with seeds$differing (lines $lines with seed ${differing##* })"
    else
        echo "decode-tables-noise-negative fail without the tie rule the tables stayed the same with seeds $seeds"
    fi
fi

# A hundred times more noise puts the centre taps of phase 32 between the tie
# and the decision margin, where the generator must stop.
echo "decode-tables: running the generator with relative noise 1e-10" >&2
if python3 "$generator" --noise 1e-10 --seed 1 --out "$build/unclear" > "$build/unclear.log" 2>&1; then
    echo "decode-tables-margin-negative fail the generator wrote tables under relative noise 1e-10"
elif grep -q "too close" "$build/unclear.log"; then
    echo "decode-tables-margin-negative pass under relative noise 1e-10 the generator stops: $(grep -m1 -o 'luma.*' "$build/unclear.log")"
else
    echo "decode-tables-margin-negative fail the generator failed for another reason, see $build/unclear.log"
fi
