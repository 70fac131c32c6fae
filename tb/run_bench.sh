#!/bin/bash
# Testbench build and runs

set -u
out=${1:-build/bench}
mkdir -p "$out"

# Read sources, top, clock period and runs from design.json and the macro models from the sign-off configuration
python3 - > "$out/design.txt" <<'EOF' || { echo "bench: FAIL cannot read design.json"; exit 1; }
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/oce_endpoint.toml", "rb"))
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
print("files", " ".join(design["files"] + models + design["bench"]["files"]))
print("top", design["bench"]["top"])
print("period", design["clocks"][0]["period_ns"])
for entry in design["bench"]["plusargs"]:
    print("run", entry)
EOF
files=$(sed -n 's/^files //p' "$out/design.txt")
top=$(sed -n 's/^top //p' "$out/design.txt")
period=$(sed -n 's/^period //p' "$out/design.txt")
mapfile -t runs < <(sed -n 's/^run //p' "$out/design.txt")
if [ ${#runs[@]} -eq 0 ]; then
    echo "bench: FAIL design.json lists no runs"
    exit 1
fi

# Build, with the kit's model of the clock gate cell that the RTL instantiates
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "bench: building $top"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        -Mdir "$out/obj_dir" -o "V$top" $files -v "$cells" > "$out/build.log" 2>&1; then
    grep -A4 '%Error' "$out/build.log" | head -40
    echo "bench: FAIL the build stopped, see $out/build.log"
    exit 1
fi

# Run each entry with the clock period last
passed=0
failed=0
start_all=$(date +%s.%N)
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$out/${name//[^A-Za-z0-9=,_.-]/_}.log"
    start=$(date +%s.%N)
    timeout 120 "$out/obj_dir/V$top" $entry +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^$' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        passed=$((passed + 1))
        printf 'bench: %-40s PASS %6.2f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf 'bench: %-40s FAIL %6.2f s (exit %d)\n' "$name" "$seconds" "$status"
        grep 'ERROR\|%Error' "$log" | head -5
    fi
    grep '^FIGURE' "$log"
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'bench: all runs took %.1f s\n' "$total"
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
