#!/usr/bin/env bash
# Pulse scheduler equivalence

# Usage: scripts/equiv_scheduler.sh [CASE]
# Proves rtl/tsa_scheduler.sv (or the copy in CASE) equal at its ports to the scheduler before commit
# 6198936, from reset, for each LANES in $LANES_LIST. Exits non-zero when any proof fails or can't run.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OLD_COMMIT=${OLD_COMMIT:-6198936^}
NEW=$ROOT/rtl/tsa_scheduler.sv

# Take a case folder's tsa_scheduler.sv instead, when one is given
if [ $# -ge 1 ]; then
    NEW=$(cd "$1" && pwd)/tsa_scheduler.sv
fi
WORK=${WORK:-$ROOT/build/equiv_scheduler}
LANES_LIST=${LANES_LIST:-4 5 6 7 8}
DEPTH=3

fail() {
    echo "equiv_scheduler: FAIL $*"
    exit 1
}

[ -f "$NEW" ] || fail "no $NEW"
for tool in yosys sby yices-smt2 python3 git; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$WORK"
cd "$WORK"
rm -rf ./*.sv ./*.ys ./*.il ./*.log ./*.txt ./*.sby ./proof_*
echo "equiv_scheduler: $NEW against $OLD_COMMIT in $WORK"

# Fetch both sides
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_scheduler.sv" | sed 's/^module tsa_scheduler /module tsa_scheduler_old /' > old.sv
grep -q '^module tsa_scheduler_old ' old.sv || fail "tsa_scheduler not found at $OLD_COMMIT"
cp "$NEW" new.sv
grep -q '^module tsa_scheduler ' new.sv || fail "no module tsa_scheduler in $NEW"

# Add the signals that map the new state onto the old. The new scheduler counts words and skips one
# edge late with a pending bit, keeps the decision distance saturated at -2 and 3, registers the entry
# that a refill brings and the start condition, and writes queue entries that it never reads. Each
# signal below carries the same name and meaning on both sides. queue_consistent is 1 on the old side,
# so that the proof also shows the new queue pointers consistent.
cat > map_common.sv << 'EOF'

    (* keep *) logic [14:0] queue_live [DEPTH];
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            queue_live[i] = ({1'b0, 3'(3'(i) - queue_read)} < queue_count) ? queue[i] : 15'd0;
        end
    end
    (* keep *) logic [13:0] word_total;
    (* keep *) logic [15:0] skip_total;
    (* keep *) logic signed [2:0] distance_window;
    (* keep *) logic [14:0] front_entry;
    (* keep *) logic start_condition;
    (* keep *) logic queue_consistent;
EOF
cat > map_old.sv << 'EOF'
    assign word_total = word_count;
    assign skip_total = skip_count;
    assign distance_window = ($signed(distance) < -14'sd2) ? -3'sd2
                           : (($signed(distance) > 14'sd3) ? 3'sd3 : 3'(distance));
    assign front_entry = (queue_count != 4'd0) ? queue[queue_read] : {pick_slot, pick_negative};
    assign start_condition = armed & (arm_age >= 5'(START_GAP));
    assign queue_consistent = 1'b1;
EOF
cat > map_new.sv << 'EOF'
    assign word_total = word_count + 14'(word_pending);
    assign skip_total = skip_count + 16'(skip_pending);
    assign distance_window = distance;
    assign front_entry = {front_slot, front_negative};
    assign start_condition = start_ready;
    assign queue_consistent = (queue_write == queue_read + 3'(queue_count)) && (queue_count <= 4'd8);
EOF
for side in old new; do
    head -n "$(($(grep -n '^endmodule' $side.sv | tail -1 | cut -d: -f1) - 1))" $side.sv > ${side}_mapped.sv
    cat map_common.sv map_$side.sv >> ${side}_mapped.sv
    echo endmodule >> ${side}_mapped.sv
done

# Signals whose meaning changed, compared only through the mapped ones above
printf '%s\n' dut.distance dut.word_count dut.skip_count dut.queue > unmatched.txt

# Wrap each side with the same ports, and hold rst_n low in the first cycle of the gold side
python3 - << 'EOF'
import re
src = open('new.sv').read()
header = re.search(r'^module tsa_scheduler #\(\n.*?\n\) \(\n(.*?)\n\);', src, re.S | re.M)
if not header:
    raise SystemExit('equiv_scheduler: port list of tsa_scheduler not found')
ports = header.group(1)
names = re.findall(r'(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)', ports)
reset = ("\n    logic initial_cycle = 1'b1;\n    always_ff @(posedge clk) initial_cycle <= 1'b0;\n"
         "    always_comb if (initial_cycle) assume (!rst_n);\n")
for side, module in (('gold', 'tsa_scheduler_old'), ('gate', 'tsa_scheduler')):
    body = "module %s #(\n    parameter int LANES = 4\n) (\n%s\n);\n\n    %s #(.LANES(LANES)) dut (\n%s\n    );\n%s\nendmodule\n" % (
        side, ports, module, ",\n".join("        .%s(%s)" % (n, n) for n in names), reset if side == 'gold' else '')
    open(side + '.sv', 'w').write(body)
print('equiv_scheduler: %d ports on each side' % len(names))
EOF

# List the signals that both sides name alike
echo "equiv_scheduler: reading both sides"
yosys -q -l read.log -p "read_slang old_mapped.sv new_mapped.sv gold.sv gate.sv --top gold --top gate; proc; opt_clean; \
    tee -q -o wires.txt select -list gold/w:dut.* gate/w:dut.*" > /dev/null || fail "elaboration, see $WORK/read.log"

# Expose every such signal as an output, so that the miter asserts it equal in every cycle. The
# induction then assumes them equal in the cycles before the one it proves.
python3 - << 'EOF'
import re
unmatched = set(open('unmatched.txt').read().split())
names = {'gold': set(), 'gate': set()}
for line in open('wires.txt'):
    match = re.match(r'(gold|gate)/(dut\.\S+)$', line.strip())
    if match:
        names[match.group(1)].add(match.group(2))
common = sorted((names['gold'] & names['gate']) - unmatched)
if len(common) < 100:
    raise SystemExit('equiv_scheduler: only %d signals named alike' % len(common))
for name in ('dut.word_total', 'dut.queue_live', 'dut.front_entry', 'dut.queue_consistent'):
    if name not in common:
        raise SystemExit('equiv_scheduler: %s missing on one side' % name)
lines = []
for side in ('gold', 'gate'):
    lines.append('cd ' + side)
    lines += ['rename %s match_%s' % (name, name[4:].replace('.', '_')) for name in common]
    lines.append('cd ..')
    lines.append('expose ' + ' '.join('%s/w:match_%s' % (side, name[4:].replace('.', '_')) for name in common))
open('expose.ys', 'w').write('\n'.join(lines) + '\n')
print('equiv_scheduler: %d signals matched besides the ports' % len(common))
EOF
[ -f expose.ys ] || fail "no signal list"

# Prove the miter by induction over $DEPTH cycles for each lane count, from reset
for lanes in $LANES_LIST; do
    echo "equiv_scheduler: LANES $lanes, induction over $DEPTH cycles"
    cat > miter_$lanes.ys << EOF
read_slang -G LANES=$lanes old_mapped.sv new_mapped.sv gold.sv gate.sv --top gold --top gate
proc
opt_clean
script expose.ys
async2sync
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
setundef -anyseq
write_rtlil miter_$lanes.il
EOF
    yosys -q -l miter_$lanes.log miter_$lanes.ys > /dev/null || fail "LANES $lanes: miter, see $WORK/miter_$lanes.log"
    cat > proof_$lanes.sby << EOF
[options]
mode prove
depth $DEPTH

[engines]
smtbmc yices

[script]
read_rtlil miter_$lanes.il
prep -top miter

[files]
miter_$lanes.il
EOF
    if ! timeout 1800 sby -f proof_$lanes.sby > proof_$lanes.log 2>&1; then
        grep -m 3 'returned FAIL\|failed assertion\|ERROR' proof_$lanes.log || true
        fail "LANES $lanes: proof, see $WORK/proof_$lanes.log"
    fi
    grep -q 'successful proof by k-induction' proof_$lanes.log || fail "LANES $lanes: proof not reported, see $WORK/proof_$lanes.log"
    grep 'returned pass for' proof_$lanes.log | sed 's/.*summary: /  /'
done

echo "equiv_scheduler: PASS"
