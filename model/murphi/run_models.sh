#!/usr/bin/env bash
# Murphi protocol model runs

set -u
usage="usage: $0 [-D NAME=VALUE]... [rcu_messages] [rcu_pipeline]"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
threads=4
limit=${MODEL_TIME_LIMIT:-300}

defines=()
models=()
while [ $# -gt 0 ]; do
  case "$1" in
    -D) defines+=("$2"); shift 2 ;;
    -D*) defines+=("${1#-D}"); shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) models+=("$1"); shift ;;
  esac
done
[ ${#models[@]} -eq 0 ] && models=(rcu_messages rcu_pipeline)

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 2
  fi
done
mkdir -p "$work" || exit 2

failed=0
for model in "${models[@]}"; do
  source_file="$here/$model.m"
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: no file $source_file"
    failed=1
    continue
  fi

  # Copy the model and apply the defines
  copy="$work/$model.m"
  cp "$source_file" "$copy"
  for define in ${defines[@]+"${defines[@]}"}; do
    name=${define%%=*}
    value=${define#*=}
    if ! grep -Eq "^  $name : [0-9]+;" "$copy"; then
      echo "FAIL $model: no constant $name to set"
      failed=1
      continue 2
    fi
    sed -i -E "s/^  $name : [0-9]+;/  $name : $value;/" "$copy"
    echo "$model: $name = $value"
  done

  # Generate and compile the verifier
  echo "$model: generating the verifier"
  if ! rumur --threads $threads --deadlock-detection stuck \
       --output "$work/$model.c" "$copy" > "$work/$model.rumur.log" 2>&1; then
    cat "$work/$model.rumur.log"
    echo "FAIL $model: rumur rejected the model"
    failed=1
    continue
  fi
  echo "$model: compiling"
  if ! gcc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread \
       > "$work/$model.gcc.log" 2>&1; then
    tail -20 "$work/$model.gcc.log"
    echo "FAIL $model: the verifier does not compile"
    failed=1
    continue
  fi

  # Run it under the time limit
  echo "$model: checking on $threads threads, limit ${limit} s"
  log="$work/$model.log"
  start=$(date +%s)
  timeout $limit "$work/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    progress=$(grep -Eo '[0-9]+ states explored' "$log" | tail -1)
    echo "FAIL $model: time-out after ${limit} s (${progress:-no progress line})"
    failed=1
  elif grep -q "No error found" "$log" && [ $status -eq 0 ] && [ -n "$explored" ]; then
    echo "PASS $model: $explored, ${seconds} s wall"
  else
    reason=$(grep -A2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -z "$reason" ] && reason="exit status $status, no result line"
    echo "FAIL $model: $reason (${explored:-no state count}, trace in ${log#$root/})"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "model check failed"
  exit 1
fi
echo "all models passed"
