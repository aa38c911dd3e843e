#!/bin/sh
# Murphi protocol models
set -u

# Set the folders and the time limit
root=$(cd "$(dirname "$0")/.." && pwd)
build="${MODEL_BUILD:-$root/build/model}"
threads="${MODEL_THREADS:-4}"
limit=300
status=0
mkdir -p "$build"

# Check every model
for model in "$root"/model/murphi/*.m; do
  name=$(basename "$model" .m)

  # Generate the verifier
  echo "model $name: generating verifier"
  if ! rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name (rumur, see $build/$name.rumur.log)"
    status=1
    continue
  fi

  # Compile the verifier
  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name (cc, see $build/$name.cc.log)"
    status=1
    continue
  fi

  # Run with a time limit and keep the progress lines on the console
  echo "model $name: checking with $threads threads"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  elapsed=$(( $(date +%s) - start ))
  grep -E "states explored|error|failed|Deadlock" "$build/$name.log" | tail -n 5
  summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')

  # Judge the run
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name (over $limit s)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "FAIL $name ($summary, see $build/$name.log)"
    status=1
  else
    echo "PASS $name ($summary, $elapsed s)"
  fi
done

exit $status
