#!/bin/sh
# Protocol model checks
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/model
limit=300
cc=${CC:-cc}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "MODEL FAIL: rumur is not installed (Debian package rumur)"
  exit 1
fi

fail() {
  echo "MODEL FAIL: $1"
  exit 1
}

# Check one model with one switch set and any other constants given as NAME=VALUE. The design
# (switch "none") must pass, and every other switch must give the named error.
check() {
  model=$1
  switch=$2
  expected=$3
  shift 3
  name=$model-$switch
  source=$build/$name.m

  # Write the variant
  if [ "$switch" = none ]; then
    cp "$root/model/murphi/$model.m" "$source"
  else
    sed "s/^\(  $switch: \)false;/\1true;/" "$root/model/murphi/$model.m" > "$source"
    grep -q "^  $switch: true;" "$source" || fail "$model.m has no switch $switch"
  fi
  for setting in "$@"; do
    constant=${setting%%=*}
    sed -i "s/^\(  $constant: \)[^;]*;/\1${setting#*=};/" "$source"
    grep -q "^  $constant: ${setting#*=};" "$source" || fail "$model.m has no constant $constant"
  done

  # Generate and compile the verifier. A failing variant runs on one thread, which gives the
  # shortest trace.
  threads=1
  [ "$expected" != pass ] || threads=4
  echo "model: $name: generating and compiling the verifier"
  rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" \
    > "$build/$name.rumur.log" 2>&1 || { cat "$build/$name.rumur.log"; fail "rumur rejected $name"; }
  "$cc" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1 || { cat "$build/$name.cc.log"; fail "$name did not compile"; }

  # Explore
  echo "model: $name: exploring, at most $limit s"
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | tail -1 | awk '{print $1}')
  [ "$status" -ne 124 ] || fail "$name ran past $limit s"

  if [ "$expected" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
      grep -A 3 "error trace for\|violated" "$build/$name.log" | head -20
      fail "$name found an error (log in $build/$name.log)"
    fi
    echo "model: $name: no error in ${states:-?} states, $seconds s"
  else
    if [ "$status" -eq 0 ] || ! grep -qF "$expected" "$build/$name.log"; then
      fail "$name did not report: $expected"
    fi
    echo "model: $name: caught as expected in $seconds s: $expected"
    grep -E '^Rule ' "$build/$name.log" | sed 's/^Rule /    /; s/ fired\.$//'
  fi
}

check link none pass
check link UPDATE_AT_COMMIT "host received a reply that it does not expect"
check link EARLY_RELOAD "every request can still be answered" REQUESTS=2 ATTACKS=0 HOST_DUMMIES=0 GAPS=0

check commit none pass
check commit UPDATE_AT_COMMIT "a request is held in one place"
check commit SEARCH_WITHOUT_CUTOFF "the slot did not send the oldest eligible reply"
check commit NO_SENDING_MARK "a reply is sent twice or for an entry that is not complete"

echo "MODEL PASS"
