#!/bin/sh
# Protocol model run

set -u

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh NAME MODEL BUILD_DIR [CONSTANT=VALUE ...] [-no-liveness] [-expect TEXT]"
  exit 2
fi
name=$1
model=$2
build=$3
shift 3

# Without -expect a run passes only when the checker finds no error. With
# -expect it passes only when the checker stops on an error that contains
# the text. A time-out fails either way.

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
cflags=${MODEL_CFLAGS:--O2 -mcx16}
liveness=yes
expect=

# collect constant changes
edits=
while [ $# -gt 0 ]; do
  case $1 in
    -no-liveness) liveness=no ;;
    -expect) shift; expect=$1 ;;
    *=*) edits="$edits $1" ;;
    *) echo "model $name: unknown argument $1"; exit 2 ;;
  esac
  shift
done

for tool in rumur murphi2murphi timeout cc; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model $name: FAIL, $tool is not installed (apt package rumur)"
    exit 1
  fi
done

mkdir -p "$build"
source_file=$build/$name.m
cp "$model" "$source_file" || exit 1

# set each constant, failing if its declaration is missing
for edit in $edits; do
  constant=${edit%%=*}
  value=${edit#*=}
  if ! grep -q "^  $constant : [a-z0-9]*;" "$source_file"; then
    echo "model $name: FAIL, constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^  $constant : [a-z0-9]*;/  $constant : $value;/" "$source_file"
  echo "model $name: $constant = $value"
done

if [ $liveness = no ]; then
  murphi2murphi --remove-liveness "$source_file" > "$source_file.tmp" || exit 1
  mv "$source_file.tmp" "$source_file"
  echo "model $name: liveness property removed"
fi

echo "model $name: generating the checker"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$source_file" || {
  echo "model $name: FAIL, rumur did not accept the model"
  exit 1
}

echo "model $name: compiling with cc $cflags"
cc $cflags -o "$build/$name" "$build/$name.c" -lpthread || {
  echo "model $name: FAIL, the checker did not compile"
  exit 1
}

echo "model $name: running (at most $limit s, $threads threads)"
log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

if [ $status -eq 124 ]; then
  echo "model $name: FAIL, time-out after $limit s (log $log)"
  exit 1
fi

# name the first error and the rules of its trace
error=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
  error=$(grep -m1 'liveness property .* violated\|not hit' "$log" | sed 's/^[[:space:]]*//')
fi
if [ -n "$error" ]; then
  echo "model $name: checker error: $error"
  grep '^Rule ' "$log" | sed "s/^Rule /model $name:   /; s/ fired\.\$//"
fi

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: PASS, $states in $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, exit status $status (log $log)"
  exit 1
fi

if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -qF -- "$expect"; then
  echo "model $name: PASS, failed as expected, $states in $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected an error containing: $expect (exit status $status, log $log)"
exit 1
