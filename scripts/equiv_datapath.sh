#!/usr/bin/env bash
# Carry-save datapath equivalence

# Usage: scripts/equiv_datapath.sh [-c CYCLES] [-s SEED] [-f] [CASE]
# Compares rtl/tsa_dot.sv, tsa_corr.sv and tsa_interp.sv (or their copies in CASE) with the
# single-sum versions at OLD_COMMIT. -f also tries the full four-term dot products, which SAT
# does not decide in the time limit. Exits non-zero when any check fails or can't run.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OLD_COMMIT=${OLD_COMMIT:-41ef469}
WORK=${WORK:-$ROOT/build/equiv_datapath}
PDK_VERILOG=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SAT_SECONDS=${SAT_SECONDS:-900}
JOBS=${JOBS:-2}
CYCLES=2000000
SEED=1
FULL=0
CASE=

while getopts "c:s:f" option; do
    case $option in
        c) CYCLES=$OPTARG ;;
        s) SEED=$OPTARG ;;
        f) FULL=1 ;;
        *) echo "usage: $0 [-c CYCLES] [-s SEED] [-f] [CASE]"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -ge 1 ]; then
    CASE=$(cd "$1" && pwd)
fi

failures=0

fail() {
    echo "equiv_datapath: FAIL $*"
    failures=$((failures + 1))
}

# Pick each changed file from the case, if it has one
new_file() {
    if [ -n "$CASE" ] && [ -f "$CASE/$1" ]; then
        echo "$CASE/$1"
    else
        echo "$ROOT/rtl/$1"
    fi
}

for tool in yosys verilator git; do
    command -v $tool > /dev/null || { echo "equiv_datapath: FAIL $tool not found"; exit 1; }
done
[ -f "$PDK_VERILOG/sg13g2_stdcell.v" ] || { echo "equiv_datapath: FAIL no cell models in $PDK_VERILOG"; exit 1; }
NEW_DOT=$(new_file tsa_dot.sv)
NEW_CORR=$(new_file tsa_corr.sv)
NEW_INTERP=$(new_file tsa_interp.sv)
mkdir -p "$WORK"
cd "$WORK"
rm -rf ./*.sv ./*.log ./obj_*
echo "equiv_datapath: $NEW_DOT, $NEW_CORR and $NEW_INTERP against $OLD_COMMIT in $WORK"

# Fetch the old modules under new names
git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_dot.sv" | sed 's/^module tsa_dot /module old_tsa_dot /' > old_tsa_dot.sv
for name in corr interp; do
    git -C "$ROOT" show "$OLD_COMMIT:rtl/tsa_$name.sv" \
        | sed -e "s/^module tsa_$name /module old_tsa_$name /" -e 's/^\( *\)tsa_dot #/\1old_tsa_dot #/' \
        > old_tsa_$name.sv
done
grep -q '^module old_tsa_dot ' old_tsa_dot.sv || { echo "equiv_datapath: FAIL tsa_dot not found at $OLD_COMMIT"; exit 1; }
[ "$(grep -c 'old_tsa_dot #' old_tsa_corr.sv)" -eq 4 ] || { echo "equiv_datapath: FAIL old tsa_corr has no four dot products"; exit 1; }
[ "$(grep -c 'old_tsa_dot #' old_tsa_interp.sv)" -eq 2 ] || { echo "equiv_datapath: FAIL old tsa_interp has no two dot products"; exit 1; }

# Pair one old and one new dot product
cat > dot_pair.sv <<'SV'
module dot_pair #(
    parameter int TERMS = 1,
    parameter int A_WIDTH = 8,
    parameter int B_WIDTH = 8,
    parameter int WIDTH = 18,
    parameter int OFFSET = 0,
    parameter bit CARRY_SAVE = 1'b1
) (
    input  logic [TERMS*A_WIDTH-1:0] a,
    input  logic [TERMS*B_WIDTH-1:0] b,
    output logic                     equal
);

    logic [WIDTH-1:0] gold;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    old_tsa_dot #(
        .TERMS(TERMS),
        .A_WIDTH(A_WIDTH),
        .B_WIDTH(B_WIDTH),
        .WIDTH(WIDTH),
        .OFFSET(OFFSET)
    ) u_old (
        .a(a),
        .b(b),
        .sum(gold)
    );

    tsa_dot #(
        .TERMS(TERMS),
        .A_WIDTH(A_WIDTH),
        .B_WIDTH(B_WIDTH),
        .WIDTH(WIDTH),
        .OFFSET(OFFSET),
        .CARRY_SAVE(CARRY_SAVE)
    ) u_new (
        .a(a),
        .b(b),
        .sum(sum),
        .carry(carry)
    );

    assign equal = gold == WIDTH'(sum + carry);

endmodule
SV

# Prove the dot products with SAT: one term of each carry-save instance, and the single-sum
# instances of tsa_error whole. Each line holds a name, TERMS, A_WIDTH, B_WIDTH, WIDTH, OFFSET
# and CARRY_SAVE.
instances="corr_term 1 10 8 21 -1 1
interp_term 1 8 8 18 32 1
discriminator 2 12 12 25 0 0
reciprocal 1 16 10 23 0 0"
if [ "$FULL" = 1 ]; then
    instances="$instances
corr_full 4 10 8 21 -1 1
interp_full 4 8 8 18 32 1"
fi

proven=0
while read -r name terms a_width b_width width offset carry_save; do
    echo "equiv_datapath: SAT $name (TERMS $terms, $a_width x $b_width bits, WIDTH $width, OFFSET $offset, CARRY_SAVE $carry_save)"
    start=$SECONDS
    status=0
    parameters="-G TERMS=$terms -G A_WIDTH=$a_width -G B_WIDTH=$b_width -G WIDTH=$width -G OFFSET=$offset"
    parameters="$parameters -G CARRY_SAVE=$carry_save"
    timeout "$SAT_SECONDS" yosys -q -l sat_$name.log -p "
        read_slang old_tsa_dot.sv $NEW_DOT dot_pair.sv --top dot_pair $parameters;
        hierarchy -top dot_pair;
        proc;
        flatten;
        opt -fast;
        sat -verify -prove equal 1 -show-inputs
    " > /dev/null 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        fail "SAT $name undecided after $SAT_SECONDS s"
    elif [ "$status" -ne 0 ] || ! grep -q 'SAT proof finished - no model found: SUCCESS' sat_$name.log; then
        grep -A 30 'model found: FAIL' sat_$name.log | grep -E '\\(a|b)\b' | head -4 || true
        fail "SAT $name, see $WORK/sat_$name.log"
    else
        echo "equiv_datapath: SAT $name proven in $((SECONDS - start)) s"
        proven=$((proven + 1))
    fi
done <<< "$instances"

# Compare the old and new modules side by side on random inputs. This is simulation, not a proof.
cat > corr_bench.sv <<'SV'
// Old and new correlator side by side

module corr_bench;

    localparam int LANES = 4;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               scan_en = 1'b0;
    logic [8*LANES-1:0] lane_ref = '0;
    logic [8*LANES-1:0] lane_deriv = '0;
    logic               point_valid = 1'b0;
    logic [10*LANES-1:0] point_i = '0;
    logic [10*LANES-1:0] point_q = '0;
    logic               point_negative = 1'b0;
    logic [13:0]        point_slot = '0;
    logic [7:0]         point_phase = '0;
    logic               point_late = 1'b0;

    localparam int OUT_WIDTH = 1 + 4*12 + 19 + 16*LANES + 1 + 14 + 8 + 1;
    logic [OUT_WIDTH-1:0] old_out;
    logic [OUT_WIDTH-1:0] new_out;

    old_tsa_corr #(.LANES(LANES)) u_old (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .lane_ref(lane_ref), .lane_deriv(lane_deriv),
        .point_valid(point_valid), .point_i(point_i), .point_q(point_q),
        .point_negative(point_negative), .point_slot(point_slot), .point_phase(point_phase),
        .point_late(point_late),
        .corr_valid(old_out[0]), .corr_a_i(old_out[12:1]), .corr_a_q(old_out[24:13]),
        .corr_b_i(old_out[36:25]), .corr_b_q(old_out[48:37]), .corr_window_energy(old_out[67:49]),
        .corr_lane_energy(old_out[67+16*LANES:68]), .corr_negative(old_out[68+16*LANES]),
        .corr_slot(old_out[82+16*LANES:69+16*LANES]), .corr_phase(old_out[90+16*LANES:83+16*LANES]),
        .corr_late(old_out[91+16*LANES])
    );

    tsa_corr #(.LANES(LANES)) u_new (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .lane_ref(lane_ref), .lane_deriv(lane_deriv),
        .point_valid(point_valid), .point_i(point_i), .point_q(point_q),
        .point_negative(point_negative), .point_slot(point_slot), .point_phase(point_phase),
        .point_late(point_late),
        .corr_valid(new_out[0]), .corr_a_i(new_out[12:1]), .corr_a_q(new_out[24:13]),
        .corr_b_i(new_out[36:25]), .corr_b_q(new_out[48:37]), .corr_window_energy(new_out[67:49]),
        .corr_lane_energy(new_out[67+16*LANES:68]), .corr_negative(new_out[68+16*LANES]),
        .corr_slot(new_out[82+16*LANES:69+16*LANES]), .corr_phase(new_out[90+16*LANES:83+16*LANES]),
        .corr_late(new_out[91+16*LANES])
    );

    localparam int PORTS = 11;

    always #5 clk = ~clk;

    // Pick a point value, a quarter of them at the ends of the range
    function automatic logic [9:0] point_value();
        case ($urandom_range(7))
            0: return 10'h1ff;
            1: return 10'h200;
            default: return 10'($urandom);
        endcase
    endfunction

    function automatic logic [7:0] weight_value();
        case ($urandom_range(7))
            0: return 8'h7f;
            1: return 8'h80;
            2: return 8'h00;
            default: return 8'($urandom);
        endcase
    endfunction

    initial begin
        longint cycles;
        longint limit;
        longint compared;
        longint valid_outputs;
        int     seed;
        int     mismatches;

        if (!$value$plusargs("cycles=%d", limit)) limit = 2000000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        cycles = 0;
        compared = 0;
        valid_outputs = 0;
        mismatches = 0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        while (cycles < limit) begin
            @(negedge clk);

            // Compare every output
            if (old_out !== new_out) begin
                mismatches++;
                $display("corr: mismatch in cycle %0d: old %h new %h", cycles, old_out, new_out);
                if (mismatches >= 10) break;
            end
            compared += PORTS;
            valid_outputs += longint'(old_out[0]);
            cycles++;
            if (cycles % 250000 == 0 && cycles < limit) begin
                $display("corr: %0d cycles, %0d comparisons, %0d valid outputs, %0d mismatches",
                         cycles, compared, valid_outputs, mismatches);
            end

            // Draw the next inputs, with a reset about every 50,000 cycles
            if (!rst_n) begin
                rst_n = 1'b1;
            end else if ($urandom_range(49999) == 0) begin
                rst_n = 1'b0;
            end
            scan_en = ($urandom_range(15) == 0);
            point_valid = $urandom_range(1);
            for (int k = 0; k < LANES; k++) begin
                point_i[10*k +: 10] = point_value();
                point_q[10*k +: 10] = point_value();
                if ($urandom_range(7) == 0) lane_ref[8*k +: 8] = weight_value();
                if ($urandom_range(7) == 0) lane_deriv[8*k +: 8] = weight_value();
            end
            point_negative = $urandom_range(1);
            point_slot = 14'($urandom);
            point_phase = 8'($urandom);
            point_late = $urandom_range(1);
        end

        $display("corr: %0d cycles, %0d comparisons, %0d valid outputs, %0d mismatches",
                 cycles, compared, valid_outputs, mismatches);
        if (mismatches == 0 && cycles == limit && valid_outputs > 0) begin
            $display("corr: PASS");
        end else begin
            $display("corr: FAIL");
        end
        $finish;
    end

endmodule
SV

cat > interp_bench.sv <<'SV'
// Old and new interpolator side by side

module interp_bench;

    localparam int LANES = 4;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         sample_valid = 1'b0;
    logic [127:0] sample_data = '0;
    logic         sample_start = 1'b0;
    logic [2:0]   sample_start_index = '0;
    logic         sample_last = 1'b0;
    logic         arm = 1'b0;
    logic         disarm = 1'b0;
    logic [111:0] segment_first = '0;
    logic [111:0] segment_length = '0;
    logic [79:0]  segment_repeat = '0;
    logic         coef_write = 1'b0;
    logic [7:0]   coef_write_address = '0;
    logic [31:0]  coef_write_data = '0;
    logic         seq_write = 1'b0;
    logic [8:0]   seq_write_address = '0;
    logic [63:0]  seq_write_data = '0;
    logic         bist_close = 1'b0;
    logic         bist_hold = 1'b0;
    logic [31:0]  coef_dout = '0;
    logic [63:0]  seq_dout0 = '0;
    logic [63:0]  seq_dout1 = '0;
    logic [15:0]  tau = '0;
    logic [7:0]   tau_next_fraction = '0;

    // Every output in one vector per module
    localparam int OUT_WIDTH = 288 + 20*LANES;
    localparam int PORTS = 29;
    logic [OUT_WIDTH-1:0] old_out;
    logic [OUT_WIDTH-1:0] new_out;

    `define INTERP_PORTS(OUT) \
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en), \
        .sample_valid(sample_valid), .sample_data(sample_data), .sample_start(sample_start), \
        .sample_start_index(sample_start_index), .sample_last(sample_last), \
        .arm(arm), .disarm(disarm), .segment_first(segment_first), .segment_length(segment_length), \
        .segment_repeat(segment_repeat), .coef_write(coef_write), \
        .coef_write_address(coef_write_address), .coef_write_data(coef_write_data), \
        .seq_write(seq_write), .seq_write_address(seq_write_address), \
        .seq_write_data(seq_write_data), .bist_close(bist_close), .bist_hold(bist_hold), \
        .coef_men(OUT[0]), .coef_wen(OUT[1]), .coef_ren(OUT[2]), .coef_address(OUT[10:3]), \
        .coef_din(OUT[42:11]), .coef_dout(coef_dout), \
        .seq_men(OUT[44:43]), .seq_wen(OUT[46:45]), .seq_ren(OUT[48:47]), \
        .seq_address0(OUT[56:49]), .seq_address1(OUT[64:57]), .seq_din0(OUT[128:65]), \
        .seq_din1(OUT[192:129]), .seq_dout0(seq_dout0), .seq_dout1(seq_dout1), \
        .tau(tau), .tau_next_fraction(tau_next_fraction), \
        .point_valid(OUT[193]), .point_i(OUT[194+10*LANES-1:194]), \
        .point_q(OUT[194+20*LANES-1:194+10*LANES]), .point_negative(OUT[194+20*LANES]), \
        .point_slot(OUT[208+20*LANES:195+20*LANES]), .point_phase(OUT[216+20*LANES:209+20*LANES]), \
        .point_late(OUT[217+20*LANES]), .close_valid(OUT[218+20*LANES]), \
        .close_number(OUT[234+20*LANES:219+20*LANES]), .close_skipped(OUT[250+20*LANES:235+20*LANES]), \
        .close_past_end(OUT[266+20*LANES:251+20*LANES]), .close_interrupted(OUT[267+20*LANES]), \
        .armed(OUT[268+20*LANES]), .packet_active(OUT[269+20*LANES]), .arm_ready(OUT[270+20*LANES]), \
        .start_ignored(OUT[271+20*LANES]), .packet_number(OUT[287+20*LANES:272+20*LANES])

    old_tsa_interp #(.LANES(LANES)) u_old (`INTERP_PORTS(old_out));
    tsa_interp #(.LANES(LANES)) u_new (`INTERP_PORTS(new_out));

    always #5 clk = ~clk;

    // Pick a sample, a quarter of them at the ends of the range
    function automatic logic [7:0] sample_value();
        case ($urandom_range(7))
            0: return 8'h7f;
            1: return 8'h80;
            default: return 8'($urandom);
        endcase
    endfunction

    initial begin
        longint cycles;
        longint limit;
        longint compared;
        longint points;
        int     seed;
        int     mismatches;

        if (!$value$plusargs("cycles=%d", limit)) limit = 2000000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        cycles = 0;
        compared = 0;
        points = 0;
        mismatches = 0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        while (cycles < limit) begin
            @(negedge clk);

            // Compare every output
            if (old_out !== new_out) begin
                mismatches++;
                $display("interp: mismatch in cycle %0d: old %h new %h", cycles, old_out, new_out);
                if (mismatches >= 10) break;
            end
            compared += PORTS;
            points += longint'(old_out[193]);
            cycles++;
            if (cycles % 250000 == 0 && cycles < limit) begin
                $display("interp: %0d cycles, %0d comparisons, %0d points, %0d mismatches",
                         cycles, compared, points, mismatches);
            end

            // Draw the next inputs, with a reset about every 50,000 cycles
            if (!rst_n) begin
                rst_n = 1'b1;
            end else if ($urandom_range(49999) == 0) begin
                rst_n = 1'b0;
            end
            scan_en = ($urandom_range(31) == 0);
            sample_valid = ($urandom_range(7) != 0);
            for (int n = 0; n < 16; n++) begin
                sample_data[8*n +: 8] = sample_value();
            end
            sample_start = ($urandom_range(63) == 0);
            sample_start_index = 3'($urandom);
            sample_last = ($urandom_range(511) == 0);
            arm = ($urandom_range(31) == 0);
            disarm = ($urandom_range(4095) == 0);
            if ($urandom_range(4095) == 0) begin
                for (int n = 0; n < 8; n++) begin
                    segment_first[14*n +: 14] = 14'($urandom);
                    segment_length[14*n +: 14] = 14'($urandom_range(3) == 0 ? 0 : $urandom_range(300));
                    segment_repeat[10*n +: 10] = 10'($urandom_range(3));
                end
            end
            coef_write = ($urandom_range(63) == 0);
            coef_write_address = 8'($urandom);
            coef_write_data = $urandom;
            seq_write = ($urandom_range(63) == 0);
            seq_write_address = 9'($urandom);
            seq_write_data = {$urandom, $urandom};
            bist_close = ($urandom_range(8191) == 0);
            bist_hold = ($urandom_range(2047) == 0);
            for (int n = 0; n < 4; n++) begin
                coef_dout[8*n +: 8] = sample_value();
            end
            seq_dout0 = {$urandom, $urandom};
            seq_dout1 = {$urandom, $urandom};
            if ($urandom_range(15) == 0) tau = 16'($urandom);
            tau_next_fraction = 8'($urandom);
        end

        $display("interp: %0d cycles, %0d comparisons, %0d points, %0d mismatches",
                 cycles, compared, points, mismatches);
        if (mismatches == 0 && cycles == limit && points > 0) begin
            $display("interp: PASS");
        end else begin
            $display("interp: FAIL");
        end
        $finish;
    end

endmodule
SV

# Build and run each bench
SHARED="$ROOT/rtl/tsa_clock_gate.sv $ROOT/rtl/tsa_square.sv $ROOT/rtl/tsa_scheduler.sv $ROOT/rtl/tsa_coef_copy.sv"
MODELS="$PDK_VERILOG/sg13g2_udp.v $PDK_VERILOG/sg13g2_stdcell.v"
for name in corr interp; do
    if [ "$name" = corr ]; then
        new=$NEW_CORR
    else
        new=$NEW_INTERP
    fi
    echo "equiv_datapath: building the ${name} bench"
    if ! verilator --binary --timing --build-jobs "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -DFUNCTIONAL --top-module ${name}_bench --Mdir obj_$name -o ${name}_bench \
            ${name}_bench.sv old_tsa_dot.sv old_tsa_$name.sv "$NEW_DOT" "$new" $SHARED $MODELS \
            > build_$name.log 2>&1; then
        fail "$name bench does not build, see $WORK/build_$name.log"
        continue
    fi
    echo "equiv_datapath: running the ${name} bench for $CYCLES cycles, seed $SEED"
    ./obj_$name/${name}_bench +cycles=$CYCLES +seed=$SEED 2>&1 | tee sim_$name.log | grep -v '^- ' || true
    grep -q "^$name: PASS" sim_$name.log || fail "$name bench, see $WORK/sim_$name.log"
done

if [ "$failures" -ne 0 ]; then
    echo "equiv_datapath: FAIL, $failures checks failed"
    exit 1
fi
echo "equiv_datapath: PASS, $proven SAT proofs and two benches of $CYCLES cycles"
