#!/bin/sh
# tests/assertion_fault.sh PATCH OUT_DIR [CONFIG]: one planted fault must fail the bench by its assertion
set -u

patch_file=$1
out_dir=$2
config=${3:-signoff/emt_top.toml}
jobs=${SIGNOFF_JOBS:-4}

name=$(basename "$patch_file" .patch)
label=$(sed -n 's/^Expected assertion: *//p' "$patch_file" | head -1)
case_dir=$(realpath -m "$out_dir/$name")
tree=$case_dir/tree
run=$case_dir/run

if [ -z "$label" ]; then
  echo "$name: no 'Expected assertion:' line in $patch_file"
  exit 1
fi

# fresh copy with the fault
rm -rf "$case_dir"
mkdir -p "$tree"
rsync -a --exclude /build ./ "$tree/"
if ! patch -s -p1 -d "$tree" < "$patch_file" > "$case_dir/patch.log" 2>&1; then
  echo "$name: expected $label, patch does not apply ($case_dir/patch.log)"
  exit 1
fi

# the bench on the faulty RTL
(cd "$tree" && signoff run "$config" --only bench -j "$jobs" --out "$run") > "$case_dir/signoff.log" 2>&1
verdict=$(grep -E '^(PASS|FAIL) +bench' "$case_dir/signoff.log" | awk '{print $1}')
fired=$(grep -h -m 1 "Assertion failed in [^:]*\.$label:" "$run"/bench/run.*.log 2>/dev/null | head -1)
runs=$(grep -l "Assertion failed in [^:]*\.$label:" "$run"/bench/run.*.log 2>/dev/null | wc -l)

if [ "$verdict" = FAIL ] && [ -n "$fired" ]; then
  echo "$name: expected $label, fired in $runs runs, bench FAIL: $fired"
  exit 0
fi
echo "$name: expected $label, NOT fired, bench ${verdict:-did not run} ($case_dir/signoff.log)"
exit 1
