#!/bin/sh
# ============================================================================
# rate_off.sh : one case, rate term off, against the reference model
# ============================================================================
# usage: rate_off.sh REFERENCE_MODEL MODEL CASE DIR [--break]
# --break leaves the rate term and REACQ_RATE at their reset values, which
# must make the case differ.
set -u
reference=$1 model=$2 case=$3 dir=$4 mode=${5:-}
name=$(basename "$case" .cfg)
rm -rf "$dir/reference" "$dir/model"
mkdir -p "$dir"

# A case that sets REACQ_RATE keeps its own value.
if [ "$mode" = --break ]; then
    set --
elif grep -q '^ *reacq_rate *=' "$case"; then
    set -- --set car_rate=0x000000B0
else
    set -- --set car_rate=0x000000B0 --set reacq_rate=0x00002AF3
fi
if ! "$reference" vectors --case "$case" --out "$dir/reference" > "$dir/reference.log" 2>&1; then
    echo "FAIL  $name: reference model failed, see $dir/reference.log"; exit 1
fi
if ! "$model" vectors --case "$case" --out "$dir/model" "$@" > "$dir/model.log" 2>&1; then
    echo "FAIL  $name: model failed, see $dir/model.log"; exit 1
fi

# every vector file, and the events less the writes that turn the rate off
differ=""
count=0
for file in rx.hex expected.hex windows.txt boundaries.txt records.txt case.txt \
            fft_in.hex fft_out.hex ifft_in.hex ifft_out.hex; do
    [ -f "$dir/reference/$file" ] || { differ="$differ $file(missing)"; continue; }
    cmp -s "$dir/reference/$file" "$dir/model/$file" || differ="$differ $file"
    count=$((count + 1))
done
grep -v -E '^0 write (000c 00002af3|0[1-4]18 000000b0)$' "$dir/model/events.txt" > "$dir/model/events.cmp"
cmp -s "$dir/reference/events.txt" "$dir/model/events.cmp" || differ="$differ events.txt"
samples=$(wc -l < "$dir/reference/expected.hex")
rm -rf "$dir/reference" "$dir/model"

if [ -n "$differ" ]; then
    echo "FAIL  $name: differs in$differ"; exit 1
fi
echo "ok    $name: $((count + 1)) files equal over $samples samples"
