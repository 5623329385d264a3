#!/usr/bin/env bash
# Read-back select and configuration decode equivalence

# Usage: scripts/equiv_decode.sh [CASE]
# Proves rtl/tsa_capture.sv and rtl/tsa_config.sv equal to their versions at OLD_COMMIT by
# induction, and checks the first cycles after a reset. A CASE folder's rtl.patch is applied to a
# copy of the RTL first. Exits non-zero when any proof fails or can't run.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OLD_COMMIT=${OLD_COMMIT:-fadcda0}
WORK=${WORK:-$ROOT/build/equiv_decode}
SEQ=3
CASE=

if [ $# -ge 1 ]; then
    CASE=$(cd "$1" && pwd)
fi

failures=0

fail() {
    echo "equiv_decode: FAIL $*"
    failures=$((failures + 1))
}

stop() {
    echo "equiv_decode: FAIL $*"
    exit 1
}

for tool in yosys python3 git patch; do
    command -v $tool > /dev/null || stop "$tool not found"
done
mkdir -p "$WORK"
cd "$WORK"
rm -rf new capture config config_* ./*.sv ./*.py
mkdir -p new capture config
echo "equiv_decode: tsa_capture and tsa_config against $OLD_COMMIT${CASE:+ with $CASE/rtl.patch} in $WORK"

# Copy the new modules and apply the case's change
cp "$ROOT/rtl/tsa_capture.sv" "$ROOT/rtl/tsa_config.sv" "$ROOT/rtl/tsa_gated_register.sv" new/
if [ -n "$CASE" ]; then
    [ -f "$CASE/rtl.patch" ] || stop "no $CASE/rtl.patch"
    patch -d new -p2 --no-backup-if-mismatch < "$CASE/rtl.patch" > patch.log 2>&1 \
        || stop "$CASE/rtl.patch does not apply, see $WORK/patch.log"
fi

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
print(f'equiv_decode: {converted} gated flops moved onto clk with an enable')
if converted == 0:
    sys.exit('no gated flop found')
EOF

# Elaborate a pair, then prove that no matched signal diverges after $SEQ equal cycles, and check
# the same signals over the first $SEQ cycles after a reset, the base of the induction
prove() {
    local name=$1
    local sources=$2
    local parameters=$3
    echo "equiv_decode: $name, reading both sides"
    if ! yosys -q -l $name/read.log -p "
            read_slang $sources --top gold --top gate $parameters;
            proc;
            opt_clean;
            write_rtlil $name/read.il
            " > /dev/null 2>&1; then
        fail "$name elaboration, see $WORK/$name/read.log"
        return
    fi
    if ! python3 ungate.py $name/read.il $name/ungated.il; then
        fail "$name clock gates not converted"
        return
    fi

    local prepare="read_rtlil $name/ungated.il; async2sync; dffunmap; opt_clean;
        equiv_make gold gate equiv; hierarchy -top equiv; opt_merge; opt_clean"
    echo "equiv_decode: $name, induction over $SEQ cycles"
    if ! yosys -q -l $name/induct.log -p "$prepare; equiv_simple; equiv_induct -seq $SEQ; equiv_status -assert" \
            > /dev/null 2>&1; then
        grep -m 5 'Unproven' $name/induct.log || true
        fail "$name induction, see $WORK/$name/induct.log"
        return
    fi
    grep 'Of those cells' $name/induct.log | tail -1 | sed "s/^ */equiv_decode: $name, /"

    echo "equiv_decode: $name, base from reset"
    if ! yosys -q -l $name/base.log -p "$prepare; equiv_miter -assert miter equiv; hierarchy -top miter;
            opt_clean; sat -verify -prove-asserts -set-at 1 rst_n 0 -seq $((SEQ + 1)) -timeout 900 miter" \
            > /dev/null 2>&1 || ! grep -q 'SAT proof finished - no model found: SUCCESS' $name/base.log; then
        grep -m 3 -i 'model found\|timeout' $name/base.log || true
        fail "$name base, see $WORK/$name/base.log"
        return
    fi
    echo "equiv_decode: $name proven"
}

# Give the old capture unit its bank pick as a wire of the new register's name, so that the
# induction can match the one-hot register with the old bank number. The new register holds bank 0's
# select inverted, so that it resets to 0.
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_capture.sv" > capture/old.sv
grep -q '^    assign load_bank = ' capture/old.sv || stop "no load_bank in tsa_capture at $OLD_COMMIT"
python3 - capture/old.sv capture/gold.sv << 'EOF'
import sys
text = open(sys.argv[1]).read().replace('module tsa_capture ', 'module gold ', 1)
head, tail = text.rsplit('endmodule', 1)
witness = "    (* keep *) logic [7:0] load_pick_q;\n    assign load_pick_q = (8'd1 << load_bank) ^ 8'd1;\n\n"
open(sys.argv[2], 'w').write(head + witness + 'endmodule' + tail)
EOF
sed 's/^module tsa_capture /module gate /' new/tsa_capture.sv > capture/gate.sv
prove capture "clock_gate.sv new/tsa_gated_register.sv capture/gold.sv capture/gate.sv" ""

# Put both configuration decoders behind the same word register, which tsa_input holds
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_config.sv" | sed 's/^module tsa_config /module tsa_config_old /' \
    > config/old.sv
python3 - new/tsa_config.sv config << 'EOF'
import sys
text = open(sys.argv[1]).read()
header = text[text.index(') (') + 3:text.index(');')]
ports = '\n'.join(line for line in header.split('\n') if 'config_data' not in line
                  and 'config_next_data' not in line).rstrip().rstrip(',')
side = f"""module SIDE #(
    parameter int LANES = 4
) (
    input  logic [127:0] next_data,{ports}
);

    logic [127:0] word;
    logic [127:0] config_data;
    logic [127:0] config_next_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= next_data;
        end
    end

    assign config_data = word;
    assign config_next_data = next_data;

    DUT #(.LANES(LANES)) dut (.*);

endmodule
"""
open(f'{sys.argv[2]}/gold.sv', 'w').write(side.replace('SIDE', 'gold').replace('DUT', 'tsa_config_old'))
open(f'{sys.argv[2]}/gate.sv', 'w').write(side.replace('SIDE', 'gate').replace('DUT', 'tsa_config'))
EOF
for lanes in 4 8; do
    mkdir -p config_$lanes
    cp config/*.sv config_$lanes/
    prove config_$lanes "clock_gate.sv new/tsa_gated_register.sv config_$lanes/old.sv new/tsa_config.sv \
        config_$lanes/gold.sv config_$lanes/gate.sv" "-G LANES=$lanes"
done

if [ "$failures" -ne 0 ]; then
    echo "equiv_decode: FAIL, $failures checks failed"
    exit 1
fi
echo "equiv_decode: PASS, tsa_capture and tsa_config at LANES 4 and 8 proven equal to $OLD_COMMIT"
