#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh
# Four-state reset run of a gate netlist
# ----------------------------------------------------------------------------

set -euo pipefail

block=${1:-}
case "$block" in
    csirx_port|csirx_top) ;;
    *) echo "usage: four_state.sh csirx_port|csirx_top" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${NETLIST:-build/$block/final.v}
port_netlist=${PORT_NETLIST:-build/csirx_port/final.v}
out=${OUT:-build/$block/checks}
timeout_s=${TIMEOUT:-1200}
report=$out/four_state.rpt
work=$out/four_state
platform=${FLOW_HOME:-}/platforms/asap7

mkdir -p "$out"
rm -rf "$work" "$report"
mkdir -p "$work"
log=$work/run.log
start=$SECONDS

fail() {
    echo "four_state: FAIL: $*" | tee -a "$report" >&2
    echo "four_state: FAIL $block in $((SECONDS - start)) s" | tee -a "$report" >&2
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -d "$platform" ] || fail "kit platform $platform not found (FLOW_HOME)"
[ -f "$netlist" ] || fail "missing netlist $netlist"
grep -q "^module $block\b" "$netlist" || fail "$netlist does not define $block"
sources=("$(realpath "$netlist")")
if [ "$block" = csirx_top ]; then
    [ -f "$port_netlist" ] || fail "missing netlist $port_netlist"
    grep -q "^module csirx_port\b" "$port_netlist" || fail "$port_netlist does not define csirx_port"
    sources+=("$(realpath "$port_netlist")")
fi

# ============================================================================
# Cell models
# ============================================================================

libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
    for vt in LVT RVT SLVT; do
        file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | sort | head -n 1)
        [ -n "$file" ] || fail "no Liberty file for $group $vt at TT"
        libraries+=("$file")
    done
done

for file in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $file"
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" >> "$log" 2>&1 || fail "yosys could not write the cell models (see $log)"

# The clock gates have no function in Liberty: a latch and an AND
gates=$(for file in "${libraries[@]}"; do zcat -f "$file"; done | sed -n 's/^\s*cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p' | sort -u)
[ -n "$gates" ] || fail "no clock gate cell in the kit's Liberty files"
for gate in $gates; do
    cat <<MODEL
module $gate (CLK, ENA, SE, GCLK);
    input CLK;
    input ENA;
    input SE;
    output GCLK;
    reg enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL
done > "$work/clock_gates.v"

# The kit's SRAM model ORs every write into the old word, so the copy
# stores it, as the bench does. Its specify block holds only zero delays
# and is left out because Icarus cannot parse it.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v" || fail "fakeram write fix did not apply"
! grep -q 'specify' "$work/fakeram_256x128.v" || fail "fakeram specify block not removed"

# ============================================================================
# Port list
# ============================================================================

# Every one-bit output port is a control output. Buses (data, keep, vc,
# dt, source, rdata, scan_out) need not be known while their valid is 0.
awk -v block="$block" -v include="$work/four_state_ports.vh" '
    $1 == "module" { inside = ($2 == block || index($2, block "(") == 1); next }
    inside && $1 == "endmodule" { inside = 0 }
    inside && ($1 == "input" || $1 == "output") {
        line = $0
        sub(/;.*/, "", line)
        count = split(line, words, /[ \t]+/)
        name = words[count]
        range = (line ~ /\[/) ? substr(line, index(line, "["), index(line, "]") - index(line, "[") + 1) : ""
        order[++ports] = name
        kind[name] = $1
        width[name] = range
    }
    END {
        if (!ports) { print "no ports found" > "/dev/stderr"; exit 1 }
        for (i = 1; i <= ports; i++) {
            name = order[i]
            printf "    %s %s %s;\n", (kind[name] == "input" ? "reg " : "wire"), width[name], name > include
        }
        printf "\n    %s dut (\n", block > include
        for (i = 1; i <= ports; i++)
            printf "        .%s(%s)%s\n", order[i], order[i], (i < ports ? "," : "") > include
        printf "    );\n\n    task drive_inputs_low;\n        begin\n" > include
        for (i = 1; i <= ports; i++)
            if (kind[order[i]] == "input" && order[i] != "clk" && order[i] != "ring_clk")
                printf "            %s = 0;\n", order[i] > include
        printf "        end\n    endtask\n\n" > include
        controls = 0
        printf "    task check_controls;\n        begin\n" > include
        for (i = 1; i <= ports; i++) {
            name = order[i]
            if (kind[name] != "output" || width[name] != "") continue
            controls++
            printf "            if (%s !== 1%sb0 && %s !== 1%sb1) begin\n", name, "\047", name, "\047" > include
            printf "                $display(\"unknown %s %%b %%0d\", %s, $time);\n", name, name > include
            printf "                errors = errors + 1;\n            end\n" > include
        }
        printf "        end\n    endtask\n\n    task show_controls;\n        begin\n" > include
        for (i = 1; i <= ports; i++)
            if (kind[order[i]] == "output" && width[order[i]] == "")
                printf "            $display(\"final %s %%b\", %s);\n", order[i], order[i] > include
        printf "        end\n    endtask\n\n    localparam CONTROL_COUNT = %d;\n", controls > include
        for (i = 1; i <= ports; i++)
            if (kind[order[i]] == "output" && width[order[i]] == "")
                print order[i]
    }
' "$netlist" > "$work/controls.txt" || fail "no port list of $block in $netlist"
[ -s "$work/controls.txt" ] || fail "$block has no one-bit output"

# ============================================================================
# Compile and run
# ============================================================================

define=LEVEL_PORT
[ "$block" = csirx_top ] && define=LEVEL_TOP

compile_start=$SECONDS
iverilog -g2012 -D"$define" -I "$work" -s four_state_tb -o "$work/four_state.vvp" \
    tb/four_state_tb.v "${sources[@]}" "$work/cells.v" "$work/clock_gates.v" "$work/fakeram_256x128.v" \
    >> "$log" 2>&1 || fail "iverilog failed: $(grep -m 3 -i error "$log" | tr '\n' ' ')(see $log)"
run_start=$SECONDS
status=0
timeout "$timeout_s" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
run_end=$SECONDS
[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s (see $work/sim.log)"
[ "$status" -eq 0 ] || fail "vvp exited with $status (see $work/sim.log)"

# ============================================================================
# Report
# ============================================================================

verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)$' "$work/sim.log" | tail -n 1 || true)
{
    echo "four_state: $block, netlist $netlist$([ "$block" = csirx_top ] && echo " with $port_netlist")"
    echo "four_state: compile $((run_start - compile_start)) s, simulation $((run_end - run_start)) s"
    echo "four_state: control outputs (every one-bit output port):"
    tr '\n' ' ' < "$work/controls.txt" | fold -s -w 100 | sed 's/^/    /'
    echo
    grep '^four_state:' "$work/sim.log" || true
    echo
    awk '
        $1 == "unknown" { count[$2]++; if (!($2 in first)) first[$2] = $4 }
        $1 == "final"   { final[$2] = $3; order[++ports] = $2 }
        END {
            printf "%-24s %6s %10s %14s\n", "control output", "final", "X samples", "first X (ps)"
            for (i = 1; i <= ports; i++) {
                name = order[i]
                printf "%-24s %6s %10d %14s\n", name, final[name], count[name], (name in first) ? first[name] : "-"
            }
        }
    ' "$work/sim.log"
    grep -i 'warning' "$work/sim.log" | sort | uniq -c | head -n 20 || true
} > "$report"

case "$verdict" in
    "FOUR_STATE PASS") result=PASS ;;
    "FOUR_STATE FAIL") result=FAIL ;;
    *) result=FAIL; echo "four_state: no verdict from the testbench (see $work/sim.log)" >> "$report" ;;
esac
echo "four_state: $result $block in $((SECONDS - start)) s" >> "$report"
cat "$report"
[ "$result" = PASS ]
