#!/usr/bin/env bash
# ============================================================================
# run_bench.sh: build csirx_tb with Verilator and run its tests
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
jitter=${JITTER:-0}
if [ "$jitter" = 1 ]; then
    work=$root/build/tb_jitter
    seeds=(${JITTER_SEEDS:-1})
else
    work=$root/build/tb
    seeds=(none)
fi
mkdir -p "$work/models"
cd "$root"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(workload latency formats header crc skew trio_stop filter stall
           registers core_reset ring_reset)
fi

# Run-time models of the kit macro and clock gate
# The kit's fakeram ORs every write into the old word, so the copy stores it.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/models/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/fakeram_256x128.v"; then
    echo "run_bench: fakeram write fix did not apply" >&2
    exit 1
fi

cat > "$work/models/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latch;
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Sources
# The jitter build takes the synchronizer's bench model in place of the RTL.
if [ "$jitter" = 1 ]; then
    sources=(tb/csirx_sync_jitter.v)
    for file in rtl/*.v; do
        [ "$file" = rtl/csirx_sync.v ] || sources+=("$file")
    done
else
    sources=(rtl/*.v)
fi

# Build
if [ "${SKIP_BUILD:-0}" = 1 ] && [ -x "$work/obj/csirx_tb" ]; then
    :
else
verilator --binary --timing --assert -j 3 --threads 1 -O3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --top-module csirx_tb -Mdir "$work/obj" -o csirx_tb \
    tb/csirx_tb.sv "${sources[@]}" "$work/models/fakeram_256x128.v" \
    "$work/models/ICGx1_ASAP7_75t_L.v" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log" >&2
    exit 1
}
fi

# Runs
status=0
for seed in "${seeds[@]}"; do
    plusargs=()
    suffix=
    if [ "$jitter" = 1 ]; then
        plusargs=("+jitter_seed=$seed")
        suffix=_seed$seed
        echo "jitter seed $seed"
    fi
    for test in "${tests[@]}"; do
        log=$work/$test$suffix.log
        start=$(date +%s.%N)
        "$work/obj/csirx_tb" "+test=$test" "+period_ns=0.909" "${plusargs[@]}" > "$log" 2>&1 || true
        end=$(date +%s.%N)
        last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            verdict=PASS
        else
            verdict=FAIL
            status=1
        fi
        printf '%-12s %s %6.1f s  %s\n' "$test" "$verdict" "$(echo "$end - $start" | bc)" \
            "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    done
done
exit $status
