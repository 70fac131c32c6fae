#!/bin/sh
# Crypto package test run
set -eu

cd "$(dirname "$0")/../.."
build="${BUILD:-build}/unit/crypto_pkg"
mkdir -p "$build"

echo "building the crypto package test in $build"
verilator --binary --timing -j 4 -Wno-fatal -Itests/cases --top-module oce_crypto_pkg_tb \
  --Mdir "$build" tb/oce_crypto_pkg.sv tests/unit/oce_crypto_pkg_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "CRYPTO PKG FAIL: build"; exit 1; }

echo "running against the reference model's vectors"
"$build/Voce_crypto_pkg_tb" +repeat=2000 | tee "$build/run.log"
grep -q "^CRYPTO PKG PASS" "$build/run.log" || { echo "CRYPTO PKG FAIL"; exit 1; }

# Show that one wrong byte in an expected packet is caught
echo "running with one expected packet byte changed, which must fail"
if "$build/Voce_crypto_pkg_tb" +corrupt=5 > "$build/corrupt.log" 2>&1; then
  status=0
else
  status=1
fi
if [ "$status" -eq 0 ] || ! grep -q "FAIL packet case 5" "$build/corrupt.log"; then
  cat "$build/corrupt.log"
  echo "CRYPTO PKG FAIL: a changed byte was not caught"
  exit 1
fi
grep "FAIL" "$build/corrupt.log" | head -3
echo "CRYPTO PKG PASS"
