#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_model.sh : build and run one Murphi model case
# ----------------------------------------------------------------------
#
# check_model.sh NAME SOURCE OUTDIR EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the error message the case must end with.

set -euo pipefail

name=$1
source=$2
outdir=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-8}
timeout_s=${MODEL_TIMEOUT:-300}
cc=${MODEL_CC:-cc}

mkdir -p "$outdir"
model="$outdir/$name.m"
cp "$source" "$model"

# constant overrides
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $key +:" "$model"; then
    echo "$name: no constant $key in $source" >&2
    exit 1
  fi
  sed -E -i "s/^(  $key +: *)[^;]*;/\1$value;/" "$model"
done

# generate and compile
rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$outdir/$name.c" "$model" > "$outdir/$name.gen.log" 2>&1
"$cc" -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

# run
start=$(date +%s)
set +e
timeout "$timeout_s" "$outdir/$name" > "$outdir/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $timeout_s s"
  exit 1
fi

uncovered=$(grep -E 'cover ".*" not hit' "$outdir/$name.log" || true)

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$outdir/$name.log"; then
    echo "FAIL $name: $(grep -A2 'error trace for' "$outdir/$name.log" | tail -1 | sed 's/^\s*//')"
    exit 1
  fi
  if [ -n "$uncovered" ]; then
    echo "FAIL $name: $uncovered"
    exit 1
  fi
  echo "PASS $name: $states in $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -Fq "$expect" "$outdir/$name.log"; then
    echo "FAIL $name: expected \"$expect\""
    exit 1
  fi
  echo "PASS $name: counterexample \"$expect\" found, $states in $seconds s"
fi
