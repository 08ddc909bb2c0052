#!/bin/sh
# Generate, compile and run one Murphi model; with a third argument the run must stop on that error.
set -u

source=$1
name=$2
expect=${3:-}
dir=build/model
limit=300
log=$dir/$name.log

mkdir -p "$dir"

rumur --threads 1 ${MODEL_FLAGS:-} --output "$dir/$name.c" "$source" > "$dir/$name.rumur.log" 2>&1 || {
  cat "$dir/$name.rumur.log"
  echo "MODEL $name: FAIL, rumur could not generate the verifier"
  exit 1
}

cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread > "$dir/$name.cc.log" 2>&1 || {
  tail -n 20 "$dir/$name.cc.log"
  echo "MODEL $name: FAIL, the verifier did not compile"
  exit 1
}

timeout $limit "$dir/$name" > "$log" 2>&1
status=$?

totals=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
found=$(sed -n '/error trace for the error:/{n;n;p;q;}' "$log" | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -m 1 'violated' "$log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "MODEL $name: FAIL, no result within $limit s (see $log)"
  exit 1
fi

# The check passes only on the verifier's own statement, never on an exit code alone.
if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log" && [ -n "$totals" ]; then
    echo "MODEL $name: PASS, $totals"
    exit 0
  fi
  echo "MODEL $name: FAIL, ${found:-exit status $status} (trace in $log)"
  exit 1
fi

if [ $status -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
  echo "MODEL $name: FAILS AS EXPECTED, $found; $totals"
  exit 0
fi
echo "MODEL $name: FAIL, expected \"$expect\" but got ${found:-exit status $status}"
exit 1
