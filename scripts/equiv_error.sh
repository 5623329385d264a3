#!/usr/bin/env bash
# Error accumulator equivalence

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OLD_COMMIT=${OLD_COMMIT:-41ef469}
NEW=$ROOT/rtl/tsa_error.sv

# Take a case folder's tsa_error.sv instead, when one is given
if [ $# -ge 1 ]; then
    NEW=$(cd "$1" && pwd)/tsa_error.sv
fi
WORK=${WORK:-$ROOT/build/equiv_error}
SEQ=3

fail() {
    echo "equiv_error: FAIL $*"
    exit 1
}

[ -f "$NEW" ] || fail "no $NEW"
command -v yosys > /dev/null || fail "yosys not found"
command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$WORK"
cd "$WORK"
rm -f ./*.sv ./*.il ./*.ys ./*.log ./*.txt
echo "equiv_error: $NEW against $OLD_COMMIT in $WORK"

# Fetch the old module and the submodules that both sides share
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_error.sv" | sed 's/^module tsa_error /module tsa_error_old /' > old.sv
grep -q '^module tsa_error_old ' old.sv || fail "tsa_error not found at $OLD_COMMIT"
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_dot.sv" > tsa_dot.sv
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_square.sv" > tsa_square.sv
cp "$NEW" new.sv
cp "$ROOT/rtl/tsa_add_pair.sv" tsa_add_pair.sv

# Leave the clock gate open, so that its cells can be turned into flop enables
cat > clock_gate.sv << 'EOF'
(* blackbox *)
module tsa_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
endmodule
EOF

# Wrap each side with the same source of LOOP_GAIN, which holds it while a pulse is in E8
cat > side.sv << 'EOF'
module SIDE #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   arm,
    input  logic                   loop_enable,
    input  logic [15:0]            tau_init,
    input  logic [23:0]            energy_seed,
    input  logic [7:0]             gain_in,
    input  logic [11:0]            fit_scale,
    input  logic [4:0]             cev_shift,
    input  logic [4*LANES-1:0]     mask_high,
    input  logic [4*LANES-1:0]     mask_low,
    input  logic                   corr_valid,
    input  logic [11:0]            corr_a_i,
    input  logic [11:0]            corr_a_q,
    input  logic [11:0]            corr_b_i,
    input  logic [11:0]            corr_b_q,
    input  logic [18:0]            corr_window_energy,
    input  logic [16*LANES-1:0]    corr_lane_energy,
    input  logic                   corr_negative,
    input  logic [13:0]            corr_slot,
    input  logic [7:0]             corr_phase,
    input  logic                   corr_late,
    input  logic                   close_valid,
    input  logic [15:0]            close_number,
    input  logic [15:0]            close_skipped,
    input  logic [15:0]            close_past_end,
    input  logic                   close_interrupted,
    output logic [15:0]            tau,
    output logic [7:0]             tau_next_fraction,
    output logic                   record_valid,
    output logic [63:0]            record_data,
    output logic                   summary_valid,
    output logic [255:0]           summary_data
);

    logic [1:0] valid_delay;
    logic [7:0] gain_held;
    logic [7:0] gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            gain_held <= '0;
        end else begin
            valid_delay <= {valid_delay[0], corr_valid};
            gain_held <= gain;
        end
    end

    assign gain = valid_delay[1] ? gain_held : gain_in;

    DUT #(.LANES(LANES)) dut (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .arm(arm), .loop_enable(loop_enable), .tau_init(tau_init), .energy_seed(energy_seed),
        .loop_kp(gain[3:0]), .loop_ki(gain[7:4]), .fit_scale(fit_scale), .cev_shift(cev_shift),
        .mask_high(mask_high), .mask_low(mask_low),
        .corr_valid(corr_valid), .corr_a_i(corr_a_i), .corr_a_q(corr_a_q), .corr_b_i(corr_b_i),
        .corr_b_q(corr_b_q), .corr_window_energy(corr_window_energy),
        .corr_lane_energy(corr_lane_energy), .corr_negative(corr_negative), .corr_slot(corr_slot),
        .corr_phase(corr_phase), .corr_late(corr_late),
        .close_valid(close_valid), .close_number(close_number), .close_skipped(close_skipped),
        .close_past_end(close_past_end), .close_interrupted(close_interrupted),
        .tau(tau), .tau_next_fraction(tau_next_fraction), .record_valid(record_valid),
        .record_data(record_data), .summary_valid(summary_valid), .summary_data(summary_data)
    );

endmodule
EOF
sed 's/^module SIDE /module gold /; s/^    DUT /    tsa_error_old /' side.sv > gold.sv
sed 's/^module SIDE /module gate /; s/^    DUT /    tsa_error /' side.sv > gate.sv

# Elaborate both sides
echo "equiv_error: reading both sides"
cat > read.ys << 'EOF'
read_slang clock_gate.sv tsa_dot.sv tsa_square.sv tsa_add_pair.sv old.sv new.sv gold.sv gate.sv --top gold --top gate
proc
opt_clean
write_rtlil read.il
EOF
yosys -q -l read.log read.ys > /dev/null || fail "elaboration, see $WORK/read.log"

# Turn each clock gate into the enable of the flops it clocks. The gate's latch passes the enable
# of the low phase, so a rising-edge flop behind it is a flop with that enable on clk.
cat > ungate.py << 'EOF'
import re
import sys

lines = open(sys.argv[1]).read().split('\n')
output = []
gates = {}
converted = 0


def block_end(start):
    end = start
    while lines[end].strip() != 'end':
        end += 1
    return end


def ports_of(body):
    return dict(re.match(r'\s*connect \\(\w+) (.+)$', text).groups()
                for text in body if text.strip().startswith('connect '))


index = 0
while index < len(lines):
    line = lines[index]

    # Find the gates of each module and declare their enables
    if line.startswith('module '):
        gates = {}
        for start in range(index, len(lines)):
            if lines[start] == 'end':
                break
            match = re.match(r'\s*cell \\tsa_clock_gate (\S+)$', lines[start])
            if match:
                ports = ports_of(lines[start + 1:block_end(start)])
                gates[ports['gated_clk']] = (match.group(1), ports)
        output.append(line)
        output += [f'  wire {gate}.enable' for gate, _ in gates.values()]
        index += 1
        continue

    match = re.match(r'(\s*)cell (\S+) (\S+)$', line)
    if not match:
        output.append(line)
        index += 1
        continue
    indent, kind, name = match.groups()
    end = block_end(index)
    body = lines[index + 1:end]
    ports = ports_of(body)

    # Replace a gate by the OR of its enable and test enable
    if kind == '\\tsa_clock_gate':
        output += [f'{indent}cell $or {name}']
        output += [f'{indent}  parameter \\{key} {value}' for key, value in
                   (('A_SIGNED', 0), ('B_SIGNED', 0), ('A_WIDTH', 1), ('B_WIDTH', 1), ('Y_WIDTH', 1))]
        output += [f'{indent}  connect \\A {ports["enable"]}', f'{indent}  connect \\B {ports["test_enable"]}',
                   f'{indent}  connect \\Y {name}.enable', f'{indent}end']

    # Move a gated flop onto clk with the gate's enable
    elif kind in ('$dff', '$adff', '$aldff') and ports['CLK'] in gates:
        gate, gate_ports = gates[ports['CLK']]
        body = [text for text in body if not text.strip().startswith('connect \\CLK ')]
        output += [f'{indent}cell {kind}e {name}', f'{indent}  parameter \\EN_POLARITY 1'] + body
        output += [f'{indent}  connect \\CLK {gate_ports["clk"]}', f'{indent}  connect \\EN {gate}.enable',
                   lines[end]]
        converted += 1

    # Refuse any other clock
    elif kind.startswith('$') and 'CLK' in ports and ports['CLK'] != '\\clk':
        sys.exit(f'{kind} {name} is clocked by {ports["CLK"]}')
    else:
        output += lines[index:end + 1]
    index = end + 1

open(sys.argv[2], 'w').write('\n'.join(output))
print(f'equiv_error: {converted} gated flops moved onto clk with an enable')
if converted == 0:
    sys.exit('no gated flop found')
EOF
python3 ungate.py read.il ungated.il || fail "clock gates not converted"

# Leave out the E8 terms that are formed differently. Each is combinational and read only
# through the tau and F registers, which stay in the proof.
printf '%s\n' dut.frequency_sum dut.frequency_high dut.frequency_low dut.frequency_borrow \
    dut.frequency_next dut.tau_free dut.tau_free_limited dut.tau_high dut.tau_high_limited \
    dut.tau_low dut.tau_low_limited dut.tau_update > blacklist.txt

# Prove that no matched signal diverges after $SEQ equal cycles
echo "equiv_error: induction over $SEQ cycles"
cat > induct.ys << EOF
read_rtlil ungated.il
async2sync
dffunmap
opt_clean
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
opt_merge
opt_clean
equiv_simple
equiv_induct -seq $SEQ
equiv_status -assert
EOF
if ! yosys -q -l induct.log induct.ys > /dev/null; then
    grep -m 5 'Unproven' induct.log || true
    fail "induction, see $WORK/induct.log"
fi
grep 'Of those cells' induct.log | tail -1

# Check the same signals over the first $SEQ cycles after a reset, the base of the induction. The
# miter asserts that each pair of matched signals is equal.
echo "equiv_error: base from reset"
cat > base.ys << EOF
read_rtlil ungated.il
async2sync
dffunmap
opt_clean
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
opt_merge
opt_clean
equiv_miter -assert miter equiv
hierarchy -top miter
opt_clean
sat -verify -prove-asserts -set-at 1 rst_n 0 -seq $((SEQ + 1)) -timeout 900 miter
EOF
if ! yosys -q -l base.log base.ys > /dev/null; then
    grep -m 5 -i 'model found\|timeout' base.log || true
    fail "base, see $WORK/base.log"
fi
grep -q 'SAT proof finished - no model found: SUCCESS' base.log || fail "base proof not reported, see $WORK/base.log"

echo "equiv_error: PASS"
