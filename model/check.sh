#!/bin/sh
set -u

out=$1
name=$2
model=$3
expect=$4
shift 4

if ! command -v "${RUMUR:-rumur}" > /dev/null; then
  echo "$name: rumur not found (Debian package rumur)"
  exit 1
fi

mkdir -p "$out"
source="$out/$name.m"
log="$out/$name.log"
cp "$model" "$source"
for expression in "$@"; do
  before=$(cksum < "$source")
  sed -i "$expression" "$source"
  if [ "$before" = "$(cksum < "$source")" ]; then
    echo "$name: '$expression' changed nothing in $model"
    exit 1
  fi
done

${RUMUR:-rumur} --quiet --deadlock-detection stuck --threads "${THREADS:-4}" --output "$out/$name.c" "$source" || exit 1
${CC:-cc} ${CFLAGS:--O2 -mcx16} -o "$out/$name" "$out/$name.c" -lpthread || exit 1

"$out/$name" > "$log" 2>&1
status=$?
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
error=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states"
    exit 0
  fi
  echo "$name: FAIL ($error), see $log"
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$error" | grep -qF -- "$expect"; then
  echo "$name: fails as required ($error), $states"
  exit 0
fi
echo "$name: FAIL, expected '$expect', got status $status ($error), see $log"
exit 1
