#!/usr/bin/env bash
# Port comparison with the frozen RTL

# Usage: scripts/compare_ports.sh [CASE]
# Builds the RTL of OLD_COMMIT and the working RTL side by side under the testbench, plays every
# run that design.json lists, and compares every output port of the two at every edge of clk and
# tck. The testbench checks the working RTL as usual. A CASE folder's rtl.patch is applied to a
# copy of the working RTL first. Exits non-zero when any run differs, fails or can't run.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OLD_COMMIT=${OLD_COMMIT:-fadcda0}
WORK=${WORK:-$ROOT/build/compare_ports}
CELL_VERILOG=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
JOBS=${JOBS:-2}
PERIOD_NS=7.518
CASE=

if [ $# -ge 1 ]; then
    CASE=$(cd "$1" && pwd)
fi

fail() {
    echo "compare_ports: FAIL $*"
    exit 1
}

for tool in verilator git python3 patch; do
    command -v $tool > /dev/null || fail "$tool not found"
done
# Use the SRAM models that the sign-off's bench uses, in which the mbist run plants its faults
MODELS="$ROOT/tb/tsa_sram_models.sv $CELL_VERILOG/sg13g2_udp.v $CELL_VERILOG/sg13g2_stdcell.v"
for model in $MODELS; do
    [ -f "$model" ] || fail "no model $model"
done
mkdir -p "$WORK"
cd "$WORK"
rm -rf old new runs obj ./*.sv ./*.log
mkdir -p old new runs
echo "compare_ports: RTL at $OLD_COMMIT against the working RTL${CASE:+ with $CASE/rtl.patch} in $WORK"

# Fetch the old sources and copy the new ones
design_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'
}
git -C "$ROOT" show "$OLD_COMMIT:design.json" | design_files > old_files.txt
design_files < "$ROOT/design.json" > new_files.txt
[ -s old_files.txt ] && [ -s new_files.txt ] || fail "no RTL files listed"
while read -r file; do
    git -C "$ROOT" show "$OLD_COMMIT:$file" > "old/$(basename "$file")"
done < old_files.txt
while read -r file; do
    cp "$ROOT/$file" new/
done < new_files.txt

# Apply the case's change to the new copy
if [ -n "$CASE" ]; then
    [ -f "$CASE/rtl.patch" ] || fail "no $CASE/rtl.patch"
    patch -d new -p2 --no-backup-if-mismatch < "$CASE/rtl.patch" > patch.log 2>&1 \
        || fail "$CASE/rtl.patch does not apply, see $WORK/patch.log"
fi

# Give each side's modules a prefix, in declarations and instances
for side in old new; do
    names=$(sed -n -E 's/^module\s+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' $side/*.sv | sort -u)
    grep -qx tsa <<< "$names" || fail "no module tsa in the $side RTL"
    expression=
    for name in $names; do
        expression="$expression -e s/^(\\s*)(module\\s+)?$name\\b/\\1\\2${side}_$name/"
    done
    sed -i -E $expression $side/*.sv
done

# Give the old side SRAM models of its own that count into a fault table of their own
# Both sides take the same planted faults, since a model takes the entry whose macro name is part of
# its instance path. The bench's fault checks then count the new side's models alone.
sed -i -E 's/\bRM_IHPSG13_1P_/old_RM_IHPSG13_1P_/' old/*.sv
python3 - "$ROOT/tb/tsa_sram_models.sv" old/sram_models.sv << 'EOF2' || fail "the SRAM models could not be copied for the old side"
import re, sys
text = open(sys.argv[1]).read()
modules = re.findall(r"^module\s+(\w+)", text, re.M)
if sorted(modules) != ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "tsa_sram_behaviour"]:
    sys.exit(f"compare_ports: unexpected modules {modules} in the SRAM models")
for name in modules:
    text = re.sub(rf"\b{name}\b", f"old_{name}", text)
counters = ["models", "sites", "disturbed", "victim_reads", "wrong_reads"]
for counter in counters:
    if f"tsa_tb_faults::{counter}" not in text:
        sys.exit(f"compare_ports: no tsa_tb_faults::{counter} in the SRAM models")
    text = text.replace(f"tsa_tb_faults::{counter}", f"tsa_old_faults::{counter}")
package = """package tsa_old_faults;
  int models = 0;
  int sites [tsa_tb_faults::COUNT];
  int disturbed [tsa_tb_faults::COUNT];
  int victim_reads [tsa_tb_faults::COUNT];
  logic [7:0] wrong_reads [tsa_tb_faults::COUNT];
endpackage

"""
open(sys.argv[2], "w").write(package + text)
EOF2

# Check that the wrapper below lists every output of both tops
for side in old new; do
    outputs=$(sed -n '/^module '"$side"'_tsa\b/,/^);/p' $side/tsa.sv | grep -c '^ *output ' || true)
    [ "$outputs" -eq 8 ] || fail "the $side top has $outputs outputs, the wrapper compares 8"
done

# Wrap both tops under the name that the testbench instantiates
cat > tsa.sv << 'SV'
// Old and new tops side by side

module tsa #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] s_axis_tdata,
    input  logic [4:0]   s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic [1:0]   m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    input  logic         trst_n,
    output logic         tdo,
    output logic         tdo_en,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int PORTS = 8;
    localparam int WIDTH = 1 + 64 + 2 + 1 + 1 + 1 + 1 + 8;
    localparam int REPORTED = 10;

    logic [WIDTH-1:0] old_outputs;
    logic [WIDTH-1:0] new_outputs;

    `define TSA_PORTS(OUT) \
        .clk(clk), .rst_n(rst_n), .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), \
        .s_axis_tlast(s_axis_tlast), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(OUT[0]), \
        .m_axis_tdata(OUT[64:1]), .m_axis_tuser(OUT[66:65]), .m_axis_tlast(OUT[67]), \
        .m_axis_tvalid(OUT[68]), .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), \
        .tdo(OUT[69]), .tdo_en(OUT[70]), .scan_en(scan_en), .test_mode(test_mode), \
        .scan_in(scan_in), .scan_out(OUT[78:71])

    old_tsa #(.LANES(LANES)) u_old (`TSA_PORTS(old_outputs));
    new_tsa #(.LANES(LANES)) u_new (`TSA_PORTS(new_outputs));

    assign {scan_out, tdo_en, tdo, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, s_axis_tready}
        = new_outputs;

    longint cycles = 0;
    longint edges = 0;
    longint mismatches = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
    end

    // Compare on every edge of either clock, before the edge's own updates land
    always @(posedge clk or negedge clk or posedge tck or negedge tck) begin
        edges++;
        if (old_outputs !== new_outputs) begin
            mismatches++;
            if (mismatches <= REPORTED) begin
                $display("compare: mismatch at %0.3f ns, clk cycle %0d", $realtime, cycles);
                $display("compare:   s_axis_tready old %h new %h", old_outputs[0], new_outputs[0]);
                $display("compare:   m_axis_tdata old %h new %h", old_outputs[64:1], new_outputs[64:1]);
                $display("compare:   m_axis_tuser old %h new %h, m_axis_tlast old %h new %h, m_axis_tvalid old %h new %h",
                         old_outputs[66:65], new_outputs[66:65], old_outputs[67], new_outputs[67],
                         old_outputs[68], new_outputs[68]);
                $display("compare:   tdo old %h new %h, tdo_en old %h new %h, scan_out old %h new %h",
                         old_outputs[69], new_outputs[69], old_outputs[70], new_outputs[70],
                         old_outputs[78:71], new_outputs[78:71]);
            end
        end
    end

    final begin
        $display("compare: %0d clk cycles, %0d edges, %0d port comparisons, %0d mismatches",
                 cycles, edges, edges * PORTS, mismatches);
    end

endmodule
SV


# Build the testbench around the pair
echo "compare_ports: building"
if ! verilator --binary --timing --timescale 1ns/1ps --build-jobs "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique --top-module tsa_tb --Mdir obj -o compare \
        $MODELS old/*.sv new/*.sv tsa.sv "$ROOT/tb/tsa_tb.sv" > build.log 2>&1; then
    fail "the bench does not build, see $WORK/build.log"
fi

# Play every run from the project's root, as sign-off does
python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["bench"]["plusargs"]))' \
    < "$ROOT/design.json" > runs.txt
[ -s runs.txt ] || fail "no bench runs listed"
failures=0
total=0
while read -r arguments; do
    name=$(echo "$arguments" | sed -e 's/^+//' -e 's/ +/,/g')
    log=runs/$name.log
    total=$((total + 1))
    status=0
    # shellcheck disable=SC2086
    (cd "$ROOT" && timeout 600 "$WORK/obj/compare" $arguments +period_ns=$PERIOD_NS) > "$log" 2>&1 || status=$?
    # A failed check in the bench stops the run before the summary, so mismatches are read first
    summary=$(grep '^compare: [0-9]* clk cycles' "$log" || true)
    if grep -q '^compare: mismatch' "$log" || { [ -n "$summary" ] && ! grep -q ' 0 mismatches$' <<< "$summary"; }; then
        grep -m 5 '^compare:' "$log" | sed "s/^/compare_ports: $name: /"
        echo "compare_ports: $name: mismatches in the ports, see $WORK/$log"
        failures=$((failures + 1))
    elif [ -z "$summary" ] || [ "$(awk '{print $2}' <<< "$summary")" -eq 0 ]; then
        echo "compare_ports: $name: no comparison summary (exit $status), see $WORK/$log"
        failures=$((failures + 1))
    elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        grep -m 3 'BENCH FAIL' "$log" | sed "s/^/compare_ports: $name: /" || true
        echo "compare_ports: $name: the bench failed (exit $status), see $WORK/$log"
        failures=$((failures + 1))
    else
        echo "compare_ports: $name: ${summary#compare: }"
    fi
done < runs.txt

if [ "$failures" -ne 0 ]; then
    fail "$failures of $total runs"
fi
echo "compare_ports: PASS, $total runs with every output equal at every clock edge"
