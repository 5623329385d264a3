#!/usr/bin/env python3
# Reference model self-test

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import tsa_model as tm  # noqa: E402


class Checker:
    def __init__(self, quiet=False):
        self.failures = 0
        self.count = 0
        self.quiet = quiet

    def check(self, name, condition, detail=""):
        self.count += 1
        if not condition:
            self.failures += 1
        if not self.quiet:
            print("  %s  %s %s" % ("pass" if condition else "FAIL", name, detail))
        return condition


def test_cordic(checker, offset):
    print("CORDIC against atan2 and hypot")
    gain = 1.0
    for i in range(len(tm.CORDIC_ANGLES)):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    vectors = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000), (707, 707), (-300, 800), (2047, -1200),
               (-2048, -2048), (2047, 2047), (2047, 1), (37, -2), (-2000, 3)]
    for x, y in vectors:
        amplitude, carrier = tm.cordic(x, y)
        want_amplitude = gain * math.hypot(x, y) / 8
        want_carrier = math.atan2(y, x) * 512 / math.pi
        # Wrap the reference angle into the 10-bit signed range
        angle_error = (carrier - want_carrier + 512) % 1024 - 512
        checker.check("cordic(%d, %d) amplitude %d near %.2f" % (x, y, amplitude, want_amplitude),
                      abs(amplitude - want_amplitude) <= 1.5)
        checker.check("cordic(%d, %d) carrier %d near %.2f" % (x, y, carrier, want_carrier),
                      abs(angle_error) <= 2.5 if math.hypot(x, y) >= 256 else abs(angle_error) <= 8)

    # Check hand-worked vectors: (1000, 0) ends at x = 1646, z = 73 after eight steps
    checker.check("cordic(1000, 0) gives amplitude 205 and carrier 1", tm.cordic(1000, 0) == (205 + offset, 1))
    checker.check("cordic(-1000, 0) starts at z = 32768 and gives carrier -511", tm.cordic(-1000, 0)[1] == -511)
    checker.check("cordic(-2048, -2048) stays inside 16 bits: amplitude 596, carrier -386",
                  tm.cordic(-2048, -2048) == (596, -386))


def test_normalizer(checker):
    print("normalizer table")
    for fraction in range(64):
        energy = (64 + fraction) << 14
        msb, reciprocal = tm.normalizer(energy)
        checker.check("f = %2d: m = 20, R = %d" % (fraction, reciprocal),
                      msb == 20 and reciprocal == math.floor(8192 / (64 + fraction) + 0.5))
    checker.check("R at f = 0 is 128", tm.normalizer(1 << 20)[1] == 128)
    checker.check("R at f = 63 is 65", tm.normalizer(127 << 14)[1] == 65)
    checker.check("R at f = 32 is 85", tm.normalizer(96 << 14)[1] == 85)
    checker.check("E = 0 gives m = 0", tm.normalizer(0) == (0, 128))
    checker.check("E = 2^23 + 2^22 gives m = 23, R = 85", tm.normalizer(3 << 22) == (23, 85))
    checker.check("largest E gives m = 23, R = 65", tm.normalizer((1 << 24) - 1) == (23, 65))
    checker.check("e = 4096 at E = 4096 gives err 4096", tm.normalize(4096, 4096) == 4096)
    checker.check("e = -1000 at E = 2^20 gives err -4", tm.normalize(-1000, 1 << 20) == -4)
    checker.check("e = -4,000,000 at E = 2^23 gives err -1954", tm.normalize(-4000000, 1 << 23) == -1954)
    checker.check("small E scales up and saturates", tm.normalize(1 << 20, 16) == 32767)
    checker.check("largest e at E = 4096 saturates", tm.normalize(1 << 23, 4096) == 32767)


def test_loop_filter(checker):
    print("loop filter rounding")
    vectors = [(5, 1, 3), (-5, 1, -2), (-6, 2, -1), (-7, 2, -2), (7, 0, 7), (-7, 0, -7), (-1, 15, 0),
               (-16384, 15, 0), (-16385, 15, -1), (16383, 15, 0), (16384, 15, 1), (32767, 1, 16384),
               (-32768, 15, -1)]
    for error, shift, want in vectors:
        got = tm.round_shift(error, shift)
        checker.check("round(%d, %d) = %d" % (error, shift, want), got == want, "got %d" % got)

    # Step the loop from F = 0 with an error that rounds to 0 at both gains
    model = tm.TsaModel()
    model._loop_update(-40, 7, 15)
    checker.check("err -40, KP 7, KI 15 from F = 0, tau = 0 leaves F = 0 and tau = 0",
                  (model.frequency, model.tau) == (0, 0), "got F = %d, tau = %d" % (model.frequency, model.tau))

    # Step it with a tie at KI and a negative F', whose shift by 8 still floors
    model.frequency, model.tau = -100, 10
    model._loop_update(3000, 5, 4)
    checker.check("err 3000, KP 5, KI 4 from F = -100, tau = 10: F' = -100 - 188 = -288, "
                  "tau' = 10 - 94 + (-288 >>> 8) = -86",
                  (model.frequency, model.tau) == (-288, -86), "got F = %d, tau = %d" % (model.frequency, model.tau))


def test_windows(checker):
    print("window position at each start offset")
    for start_index in range(8):
        base, phase, complete = tm.window_position(0, 0, 4, start_index)
        want = 0 if start_index < 5 else 1
        checker.check("4 lanes, tau 0, start index %d: base -2, phase 128, word %d" % (start_index, want),
                      (base, phase, complete) == (-2, 128, want))
    for start_index in range(8):
        base, phase, complete = tm.window_position(0, -129, 4, start_index)
        want = 0 if start_index < 6 else 1
        checker.check("4 lanes, tau -129, start index %d: base -3, phase 255, word %d" % (start_index, want),
                      (base, phase, complete) == (-3, 255, want))
    checker.check("6 lanes, tau 0, start index 4: base -3, word 1", tm.window_position(0, 0, 6, 4) == (-3, 128, 1))
    checker.check("8 lanes, slot 3, tau 0: base 20, word 3 at start index 2",
                  tm.window_position(3, 0, 8, 2) == (20, 128, 3))
    checker.check("8 lanes, slot 3, tau 0: word 4 at start index 3",
                  tm.window_position(3, 0, 8, 3)[2] == 4)
    checker.check("5 lanes, tau 0: no half-sample offset", tm.window_position(1, 0, 5, 0) == (6, 0, 1))
    checker.check("tau -4096 puts slot 0 two words early", tm.window_position(0, -4096, 4, 2)[2] == -2)


def lanes_of(*values):
    return [tm.LaneConfig(*v) for v in values]


def test_interpolation(checker):
    print("interpolation and correlation")
    window = [(k, -2 * k) for k in range(-3, 4)]
    points = tm.interpolate(window, [0, 64, 0, 0])
    checker.check("phase 0 returns the sample", points == [(k, -2 * k) for k in range(-2, 2)], str(points))
    points = tm.interpolate([(100, 0)] * 7, [-4, 36, 36, -4])
    checker.check("half-way taps on a flat window", points == [(100, 0)] * 4, str(points))
    points = tm.interpolate([(32, -33), (31, -32), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)], [1, 0, 0, 0])
    checker.check("rounding adds 32 before the shift by 6", points[:2] == [(1, -1), (0, 0)], str(points[:2]))
    points = tm.interpolate([(-128, 127)] * 7, [-128, -128, -128, -128])
    checker.check("interpolated point saturates at 10 bits", points[0] == (511, -512), str(points[0]))

    # Correlate a negative pulse: C0 = 2000, C1 = 200
    lanes = lanes_of(*[(10, 1, 0, 15)] * 4)
    result = tm.analyze_window([(50, 0)] * 7, [0, 64, 0, 0], lanes, -1, 0, 0)
    checker.check("negative pulse: A = -2000 >>> 6 = -32", result.a_part == (-32, 0), str(result.a_part))
    checker.check("negative pulse: B = -200 >>> 6 = -4", result.b_part == (-4, 0), str(result.b_part))
    checker.check("P = 32^2 and e = B.A = 128", result.power == 1024 and result.error == 128)

    # Drive A and B into saturation
    lanes = lanes_of(*[(127, 127, 0, 15)] * 4)
    result = tm.analyze_window([(127, 127)] * 7, [127] * 4, lanes, 1, 0, 0)
    checker.check("A saturates at 2047", result.a_part == (2047, 2047), str(result.a_part))
    checker.check("P = 2 x 2047^2 and e = P", result.power == 8380418 and result.error == 8380418)
    result = tm.analyze_window([(127, 127)] * 7, [127] * 4, lanes, -1, 0, 0)
    checker.check("A saturates at -2048", result.a_part == (-2048, -2048), str(result.a_part))
    checker.check("P reaches 2^23, inside 24 bits", result.power == 1 << 23)
    checker.check("e reaches 2^23, inside 25 bits signed", result.error == 1 << 23)


def test_residual_and_mask(checker):
    print("lane energies, fit, cev and mask")
    window = [(0, 0), (-5, 7), (8, 0), (12, 4), (3, -4), (0, 0), (0, 0)]
    result = tm.analyze_window(window, [0, 64, 0, 0], lanes_of(*[(0, 0, 0, 15)] * 4), 1, 0, 0)
    checker.check("m_k drops two bits of each part: 4 + 1, 4, 9 + 1, 0 + 1",
                  result.lane_energy == [5, 4, 10, 1], str(result.lane_energy))
    checker.check("Ey is the sum, 20", result.window_energy == 20)

    # Fit a pulse of P = 500^2 at the largest FIT_SCALE
    lanes = lanes_of(*[(127, 0, 0, 15)] * 4)
    result = tm.analyze_window([(63, 0)] * 7, [0, 64, 0, 0], lanes, 1, 4095, 0)
    want_fit = ((result.power >> 8) * 4095) >> 8
    checker.check("fit = ((P >>> 8) FIT_SCALE) >>> 8 = %d" % want_fit, result.fit == want_fit)
    checker.check("residual clamps at 0 when fit > Ey", result.residual == 0 and result.cev == 0)
    result = tm.analyze_window([(63, 0)] * 7, [0, 64, 0, 0], lanes, 1, 1, 3)
    want_cev = min(255, (result.window_energy - result.fit) >> 3)
    checker.check("cev = usat_8((Ey - fit) >>> 3) = %d" % want_cev, result.cev == want_cev)
    result = tm.analyze_window([(63, 0)] * 7, [0, 64, 0, 0], lanes, 1, 0, 0)
    checker.check("cev saturates at 255", result.cev == 255)

    # Bound lanes of energies 4, 16, 16, 4 (Ey = 40)
    window = [(0, 0), (8, 0), (16, 0), (16, 0), (8, 0), (0, 0), (0, 0)]

    def mask(configs):
        return tm.analyze_window(window, [0, 64, 0, 0], lanes_of(*configs), 1, 0, 0).mask_fail

    open_lane = (1, 0, 0, 15)
    checker.check("open bounds pass", mask([open_lane, open_lane, open_lane, open_lane]) == 0)
    checker.check("mask_high 1 on a 40% lane passes (32 > 40 is false)",
                  mask([open_lane, (1, 0, 1, 15), open_lane, open_lane]) == 0)
    checker.check("mask_high 2 on a 40% lane fails (64 > 40)",
                  mask([open_lane, (1, 0, 2, 15), open_lane, open_lane]) == 1)
    checker.check("mask_low 3 on a 10% lane fails (32 < 40)",
                  mask([(1, 0, 0, 3), open_lane, open_lane, open_lane]) == 1)
    checker.check("mask_low 4 on a 10% lane passes (64 < 40 is false)",
                  mask([(1, 0, 0, 4), open_lane, open_lane, open_lane]) == 0)
    window = [(0, 0), (12, 4), (12, 4), (12, 4), (12, 4), (0, 0), (0, 0)]
    checker.check("equal shares at both bounds pass (40 > 40 and 40 < 40 are false)",
                  mask([(1, 0, 2, 2)] * 4) == 0)
    checker.check("lane register fields: mask_high [19:16], mask_low [27:24], other bits ignored",
                  tm.LaneConfig.from_register(0xF5A3FE7F) == tm.LaneConfig(127, -2, 3, 5))


def test_record_layout(checker, offset):
    print("pulse record bit layout")
    fields = dict(slot=0x2ABC, phase=0x5A, amplitude=0x3C3, carrier=-2, timing_error=-512, cev=0xA5,
                  mask_fail=1, late=0, negative=1)
    bits = ("{:014b}{:08b}{:010b}{:010b}{:010b}{:08b}{:01b}{:01b}{:01b}0".format(
        fields["slot"], fields["phase"], fields["amplitude"], fields["carrier"] & 0x3FF,
        fields["timing_error"] & 0x3FF, fields["cev"], fields["mask_fail"], fields["late"], fields["negative"]))
    data = tm.pack_record(**fields)
    checker.check("record 0x%016X against hand assembly" % data, data == int(bits, 2) + offset)
    unpacked = tm.unpack_record(data)
    checker.check("unpack returns the fields",
                  unpacked["slot"] == 0x2ABC and unpacked["carrier"] == -2 and unpacked["timing_error"] == -512
                  and unpacked["cev"] == 0xA5 and unpacked["negative"] == 1 and unpacked["late"] == 0)
    wrapped = tm.pack_record(16385, 0, 0, 0, 0, 0, 0, 0, 0)
    checker.check("slot 16,385 is sent as 1", tm.unpack_record(wrapped)["slot"] == 1)


def stream_setup(model, commands, first_edge=True):
    for i, (opcode, address, data) in enumerate(commands):
        tuser = 1 | (2 if first_edge and i == 0 else 0)
        model.step(0, 1, int(i == len(commands) - 1), tuser, tm.config_word(opcode, address, data))


def test_stream(checker):
    print("stream behaviour")
    model = tm.TsaModel()
    coef = [(tm.OP_WRITE_COEF, p, 64 << 8) for p in range(256)]
    seq = [(tm.OP_WRITE_SEQ, 0, 0b01)]
    registers = [(tm.OP_WRITE_REG, tm.REG_LANE + k, tm.LaneConfig(20, 1, 0, 15).register()) for k in range(4)]
    registers += [(tm.OP_WRITE_REG, tm.REG_SEGMENT, 0 | 4 << 16),
                  (tm.OP_WRITE_REG, tm.REG_ENERGY_SEED, 0x0F000000 | 1 << 16)]
    stream_setup(model, coef + seq + registers + [(tm.OP_STATUS, 0, 0), (tm.OP_ARM, 0, 0)])
    arm_edge = model.edge - 1
    for _ in range(20):
        model.step()
    sample = tm.samples_word([(40, 0)] * 8)
    model.step(0, 1, 0, 0, sample)
    start_edge = model.edge
    model.step(0, 1, 0, 2, sample)
    for n in range(4):
        model.step(0, 1, int(n == 3), 0, sample)
    for _ in range(40):
        model.step()
    pulses = [b for b in model.beats if b.kind == tm.KIND_PULSE]
    checker.check("one record for slot 0", len(pulses) == 1)
    checker.check("record launched 15 edges after the start word",
                  pulses[0].edge == start_edge + 15 and pulses[0].complete_edge == start_edge)
    checker.check("start word is at least 16 edges after ARM", start_edge - arm_edge >= 16)
    summary = [b.data for b in model.beats if b.kind == tm.KIND_SUMMARY]
    checker.check("summary of 4 beats after the record", len(summary) == 4)
    checker.check("ENERGY_SEED bits above 23 are ignored", model.taken[0]["energy"] == 1 << 16)
    checker.check("summary counts: packet 0, 1 analyzed, 0 skipped, 1 past_end",
                  summary[0] == (0 << 48 | 1 << 32 | 0 << 16 | 1), "0x%016X" % summary[0])
    status = [b.data for b in model.beats if b.kind == tm.KIND_STATUS]
    checker.check("status shows both memories valid and the write pointer 0",
                  status[0] >> 61 == 0b011 and (status[0] >> 46) & 0x3FF == 0)

    # Reset with words offered
    model.step(rst=1)
    model.step(rst=1)
    for _ in range(5):
        model.step(0, 1, 0, 0, sample)
    checker.check("tready low in reset and for three edges after", model.ready_log[-7:] == [0, 0, 0, 0, 0, 1, 1])
    stream_setup(model, [(tm.OP_STATUS, 0, 0), (tm.OP_ARM, 0, 0)], first_edge=False)
    stream_setup(model, [(tm.OP_ARM, 0, 0), (tm.OP_STATUS, 0, 0)])
    for _ in range(10):
        model.step()
    status = [b.data for b in model.beats if b.kind == tm.KIND_STATUS]
    checker.check("words after reset discarded until a first word", len(status) == 2)
    checker.check("discard and refused ARM set config_error", status[1] >> 63 == 1)
    checker.check("reset clears the valid flags and restarts the pointer",
                  (status[1] >> 61) & 3 == 0 and (status[1] >> 46) & 0x3FF == 2)

    # Send a start mark inside a packet
    model = tm.TsaModel()
    stream_setup(model, coef + seq + registers + [(tm.OP_ARM, 0, 0)])
    for _ in range(20):
        model.step()
    model.step(0, 1, 0, 2, sample)
    model.step(0, 1, 0, 2 | 3 << 2, sample)
    for n in range(3):
        model.step(0, 1, int(n == 2), 0, sample)
    for _ in range(30):
        model.step()
    stream_setup(model, [(tm.OP_STATUS, 0, 0)])
    for _ in range(10):
        model.step()
    status = [b.data for b in model.beats if b.kind == tm.KIND_STATUS]
    summary = [b.data for b in model.beats if b.kind == tm.KIND_SUMMARY]
    checker.check("start mark inside a packet sets config_error", status[0] >> 63 == 1)
    checker.check("the packet goes on over the second mark: 5 words, 1 past_end", summary[0] & 0xFFFF == 1)

    # Start a packet on the first sample word after reset
    history = {}
    for clear in (True, False):
        model = tm.TsaModel(clear_history=clear)
        model.step(0, 1, 0, 0, tm.samples_word([(90, -90)] * 8))
        model.step(rst=1)
        for _ in range(3):
            model.step()
        stream_setup(model, coef + seq + registers + [(tm.OP_WRITE_REG, tm.REG_TAU_INIT, 0xFF80), (tm.OP_ARM, 0, 0)])
        for _ in range(20):
            model.step()
        for n in range(3):
            model.step(0, 1, int(n == 2), 2 if n == 0 else 0, sample)
        history[clear] = model.taken[0]["result"].points
    checker.check("history reads zeros after reset: lane 0 of slot 0 is 0", history[True][0] == (0, 0),
                  str(history[True]))
    checker.check("stale history would change lane 0", history[False][0] != (0, 0), str(history[False]))


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against hand-worked values.")
    parser.add_argument("--inject-error", action="store_true",
                        help="offset two expected values so that the run must fail")
    args = parser.parse_args()
    offset = 1 if args.inject_error else 0
    checker = Checker()

    # Show that a wrong expected value is caught
    print("checker self-test")
    probe = Checker(quiet=True)
    probe.check("wrong amplitude", tm.cordic(1000, 0)[0] == 206)
    checker.check("a wrong expected amplitude (206) is reported as a failure", probe.failures == 1)

    test_cordic(checker, offset)
    test_normalizer(checker)
    test_loop_filter(checker)
    test_windows(checker)
    test_interpolation(checker)
    test_residual_and_mask(checker)
    test_record_layout(checker, offset)
    test_stream(checker)
    print("%d checks, %d failures" % (checker.count, checker.failures))
    if checker.failures:
        print("MODEL TEST FAIL")
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()
