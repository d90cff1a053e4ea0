#!/bin/sh
# usage: model/murphi/run.sh [output directory]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
checker_threads=$threads
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

# build NAME MODEL [CONSTANT=VALUE ...]
build() {
  name=$1
  model=$2
  shift 2
  cp "$here/$model" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$out/$name.m"; then
      echo "model: $model has no constant $constant" >&2
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
  done
  rumur --quiet --threads "$checker_threads" --pack-state off \
    --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# verify NAME MODEL [CONSTANT=VALUE ...]
verify() {
  build "$@"
  status=0
  timeout "$limit" "$out/$1" >"$out/$1.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$1.log"; then
    echo "model: $1 FAILED (exit $status), see $out/$1.log" >&2
    exit 1
  fi
  echo "model: $1 passed, $(grep -A2 '^State Space Explored' "$out/$1.log" | tail -1 | sed 's/^[[:space:]]*//')"
}

# refute NAME MESSAGE MODEL [CONSTANT=VALUE ...]
refute() {
  name=$1
  message=$2
  shift 2
  checker_threads=1
  build "$name" "$@"
  checker_threads=$threads
  status=0
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 1 ] || ! grep -Eq "$message" "$out/$name.log"; then
    echo "model: $name did not find \"$message\" (exit $status)" >&2
    exit 1
  fi
  echo "model: $name failed as expected: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^.*: //')"
}

verify messages pcx_messages.m
verify sequencer pcx_sequencer.m
verify sequencer_ring pcx_sequencer.m DISTURBANCES=2 TESS_WAITS=false

# the ring configuration must still catch a stale head when the block after a
# pop is removed. the second pop lands on the next entry or on an empty queue.
refute sequencer_stale "pop of an empty queue|pop of a head other than the one granted" pcx_sequencer.m \
  DISTURBANCES=2 TESS_WAITS=false POP_BLOCK=0

echo "model: all passed"
