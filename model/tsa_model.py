# Sunyani-TSA reference model

from collections import deque
from dataclasses import dataclass, field

SLOT_ENTRIES = 16384
CAPTURE_WORDS = 1024
ARM_TO_START = 16
ARM_TO_PAUSE = 4
RECORD_DELAY = 14
LOOP_DELAY = 7
SUMMARY_DELAY = 17
DRAIN_EDGES = 12
READY_DELAY = 3
HISTORY_WORDS = 4

KIND_PULSE = 0
KIND_SUMMARY = 1
KIND_READBACK = 2
KIND_STATUS = 3

OP_NOP = 0x00
OP_WRITE_REG = 0x01
OP_WRITE_COEF = 0x02
OP_WRITE_SEQ = 0x03
OP_ARM = 0x04
OP_CAPTURE_ARM = 0x05
OP_READBACK = 0x06
OP_STATUS = 0x07
OP_DISARM = 0x08

REG_CONTROL = 0x00
REG_TAU_INIT = 0x01
REG_ENERGY_SEED = 0x02
REG_LOOP_GAIN = 0x03
REG_CAPTURE_POST = 0x04
REG_FIT_SCALE = 0x05
REG_CEV_SHIFT = 0x06
REG_LANE = 0x10
REG_SEGMENT = 0x20
REG_SEGMENT_REPEAT = 0x28

REGISTER_ADDRESSES = frozenset(
    list(range(0x00, 0x07)) + list(range(0x10, 0x18)) + list(range(0x20, 0x30)))

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)

ENERGY_BITS = 24
ERROR_BITS = 25


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def word_samples(word):
    samples = []
    for k in range(8):
        i_part = to_signed(word >> (16 * k), 8)
        q_part = to_signed(word >> (16 * k + 8), 8)
        samples.append((i_part, q_part))
    return tuple(samples)


def samples_word(samples):
    word = 0
    for k, (i_part, q_part) in enumerate(samples):
        word |= ((i_part & 0xFF) | ((q_part & 0xFF) << 8)) << (16 * k)
    return word


def config_word(opcode, address=0, data=0):
    return ((opcode & 0xFF) << 120) | ((address & 0xFFFF) << 96) | (data & ((1 << 64) - 1))


# Datapath arithmetic

def normalizer(energy):
    msb = energy.bit_length() - 1 if energy > 0 else 0
    fraction = ((energy << 6) >> msb) % 64
    reciprocal = (16384 + 64 + fraction) // (128 + 2 * fraction)
    return msb, reciprocal


def round_shift(value, shift):
    # Round value / 2^shift to nearest, ties up
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def normalize(error, energy):
    msb, reciprocal = normalizer(energy)
    if msb >= 12:
        scaled = sat(error >> (msb - 12), 16)
    else:
        scaled = sat(error << (12 - msb), 16)
    return sat((scaled * reciprocal) >> 7, 16)


def cordic(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 15) <= x < (1 << 15) and -(1 << 15) <= y < (1 << 15), "CORDIC overflow"
    z &= 0xFFFF
    amplitude = usat(x >> 3, 10)
    carrier = to_signed(z >> 6, 10)
    return amplitude, carrier


def coefficient_taps(entry):
    return [to_signed(entry >> (8 * j), 8) for j in range(4)]


@dataclass
class LaneConfig:
    reference: int = 0
    derivative: int = 0
    mask_high: int = 0
    mask_low: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(to_signed(value, 8), to_signed(value >> 8, 8), (value >> 16) & 0xF, (value >> 24) & 0xF)

    def register(self):
        return ((self.reference & 0xFF) | (self.derivative & 0xFF) << 8 | (self.mask_high & 0xF) << 16
                | (self.mask_low & 0xF) << 24)


@dataclass
class PulseResult:
    points: list
    correlation: tuple
    a_part: tuple
    b_part: tuple
    error: int
    power: int
    lane_energy: list
    window_energy: int
    fit: int
    amplitude: int
    carrier: int
    residual: int
    cev: int
    mask_fail: int


def interpolate(window, taps):
    lanes = len(window) - 3
    points = []
    for k in range(lanes):
        point = []
        for part in (0, 1):
            acc = sum(taps[j] * window[k + j][part] for j in range(4))
            assert -(1 << 17) <= acc < (1 << 17)
            point.append(sat((acc + 32) >> 6, 10))
        points.append(tuple(point))
    return points


def analyze_window(window, taps, lanes, polarity, fit_scale, cev_shift):
    points = interpolate(window, taps)

    # Correlate with reference and derivative
    c0 = [sum(lane.reference * y[part] for lane, y in zip(lanes, points)) for part in (0, 1)]
    c1 = [sum(lane.derivative * y[part] for lane, y in zip(lanes, points)) for part in (0, 1)]
    assert all(-(1 << 20) <= c < (1 << 20) for c in c0 + c1)
    a_part = tuple(sat((polarity * c) >> 6, 12) for c in c0)
    b_part = tuple(sat((polarity * c) >> 6, 12) for c in c1)

    # Form discriminator and energy
    error = b_part[0] * a_part[0] + b_part[1] * a_part[1]
    power = a_part[0] ** 2 + a_part[1] ** 2
    assert -(1 << (ERROR_BITS - 1)) <= error < (1 << (ERROR_BITS - 1)) and power < (1 << ENERGY_BITS)
    amplitude, carrier = cordic(a_part[0], a_part[1])

    # Compare against the fitted pulse
    lane_energy = [(y[0] >> 2) ** 2 + (y[1] >> 2) ** 2 for y in points]
    total = sum(lane_energy)
    fit = ((power >> 8) * fit_scale) >> 8
    residual = max(total - fit, 0)
    cev = usat(residual >> cev_shift, 8)

    # Bound each lane's share of the window energy
    mask_fail = 0
    for lane, energy in zip(lanes, lane_energy):
        if (energy << lane.mask_high) > total or (lane.mask_low != 0 and (energy << lane.mask_low) < total):
            mask_fail = 1
    return PulseResult(points, (tuple(c0), tuple(c1)), a_part, b_part, error, power, lane_energy, total,
                       fit, amplitude, carrier, residual, cev, mask_fail)


def pack_record(slot, phase, amplitude, carrier, timing_error, cev, mask_fail, late, negative):
    return ((slot % SLOT_ENTRIES) << 50 | (phase & 0xFF) << 42 | (amplitude & 0x3FF) << 32
            | (carrier & 0x3FF) << 22 | (timing_error & 0x3FF) << 12 | (cev & 0xFF) << 4
            | (mask_fail & 1) << 3 | (late & 1) << 2 | (negative & 1) << 1)


def unpack_record(data):
    return {
        "slot": (data >> 50) & 0x3FFF,
        "phase_index": (data >> 42) & 0xFF,
        "amplitude": (data >> 32) & 0x3FF,
        "carrier": to_signed(data >> 22, 10),
        "timing_error": to_signed(data >> 12, 10),
        "cev": (data >> 4) & 0xFF,
        "mask_fail": (data >> 3) & 1,
        "late": (data >> 2) & 1,
        "negative": (data >> 1) & 1,
    }


def window_position(slot, tau, lanes, start_index):
    half = 128 if lanes % 2 == 0 else 0
    shifted = tau + half
    base = 8 * slot + (shifted >> 8) - lanes // 2
    phase = shifted & 0xFF
    complete = (base + lanes + 1 + start_index) // 8
    return base, phase, complete


# Stream state

@dataclass
class Beat:
    edge: int
    kind: int
    last: int
    data: int
    complete_edge: int = None
    fixed_edge: bool = False
    model_edge: int = None
    packet: object = None


@dataclass
class Packet:
    number: int
    start_word: int
    start_index: int
    start_edge: int
    slots: object
    total_slots: int
    words: int = 1
    last_edge: int = None
    close_edge: int = None
    head: tuple = None
    exhausted: bool = False
    analyzed: int = 0
    skipped: int = 0
    past_end: int = 0
    interrupted: int = 0
    energies: list = field(default_factory=list)
    last_popped: int = -1
    summary_edge: int = None
    walk_margin: int = 0
    last_take: int = None
    last_record_edge: int = None
    amplitude_sum: int = 0
    mask_count: int = 0
    error_square_sum: int = 0
    error_peak: int = 0
    error_sum: int = 0
    cev_sum: int = 0


class TsaModel:
    def __init__(self, lanes=4, clear_history=True):
        assert 4 <= lanes <= 8
        self.lanes = lanes
        self.clear_history = clear_history
        self.coef_mem = [None] * 256
        self.seq_mem = [None] * 512
        self.capture = [None] * CAPTURE_WORDS
        self.beats = []
        self.ready_log = []
        self.status_log = []
        self.reset_edges = []
        self.readback_spans = []
        self.closed_packets = []
        self.lock_judged = []
        self.taken = []
        self.events = []
        self.dropped_records = 0
        self.dropped_beats = 0
        self.bist_fail = 0
        self.bist_done = 0
        self.bist_aborted = 0
        self.edge = 0
        self.samples = []
        self.word_edges = []
        self._reset_state()
        self.ready_edge = 0

    # Reset of the clk domain

    def _reset_state(self):
        self.registers = {address: 0 for address in REGISTER_ADDRESSES}
        self.coef_valid = 0
        self.seq_valid = 0
        self.config_error = 0
        self.discarding = True
        self.armed = False
        self.arm_edge = None
        self.packet = None
        self.packet_number = 0
        self.capture_state = "running"
        self.write_pointer = 0
        self.trigger_pointer = 0
        self.post_left = 0
        self.readback = None
        self.tau = 0
        self.frequency = 0
        self.tau_history = deque([0, 0], maxlen=2)
        self.updates = {}
        self.records = {}
        self.summary_queue = deque()
        self.pending_summaries = []
        self.status_queue = deque()
        self.bist_fail = 0
        self.bist_done = 0
        self.bist_aborted = 0
        # Keep the old words only to show what a design with stale history would send
        if self.clear_history or not self.samples:
            for _ in range(HISTORY_WORDS):
                self.samples.append(((0, 0),) * 8)
                self.word_edges.append(None)
        self.history_start = len(self.samples) - HISTORY_WORDS

    def memory_bist(self):
        if self.packet is not None:
            self.packet.interrupted = 1
            self._close_packet(self.edge)
        self.armed = False
        self.coef_valid = 0
        self.seq_valid = 0
        self.coef_mem = [0] * 256
        self.seq_mem = [0] * 512
        self.capture = [0] * CAPTURE_WORDS
        self.capture_state = "running"
        self.write_pointer = 0
        self.trigger_pointer = 0
        self.readback = None
        self.discarding = True
        self.bist_done = 1
        self.bist_aborted = 0
        self.bist_fail = 0

    # Register views

    def _lane_configs(self):
        return [LaneConfig.from_register(self.registers[REG_LANE + k]) for k in range(self.lanes)]

    def _segments(self):
        segments = []
        for i in range(8):
            value = self.registers[REG_SEGMENT + i]
            first = value & 0x3FFF
            length = (value >> 16) & 0x3FFF
            if length == 0:
                break
            repeat = self.registers[REG_SEGMENT_REPEAT + i] & 0x3FF
            segments.append((first, length, repeat))
        return segments

    def _sequence_entry(self, entry):
        word = self.seq_mem[entry >> 5]
        assert word is not None, "chip-sequence word %d read before it was written" % (entry >> 5)
        code = (word >> (2 * (entry & 31))) & 3
        return {1: 1, 3: -1}.get(code, 0)

    def _walk_slots(self, segments):
        slot = 0
        for first, length, repeat in segments:
            for _ in range(repeat + 1):
                for j in range(length):
                    polarity = self._sequence_entry((first + j) % SLOT_ENTRIES)
                    if polarity:
                        yield slot, polarity
                    slot += 1

    # Status beat

    def _status_fields(self):
        readback_running = 1 if self.readback is not None else 0
        in_packet = 1 if self.packet is not None else 0
        frozen = 1 if self.capture_state == "frozen" else 0
        trigger_armed = 1 if self.capture_state == "armed" else 0
        return (self.coef_valid << 62 | self.seq_valid << 61 | int(self.armed) << 60
                | in_packet << 59 | frozen << 58 | trigger_armed << 57 | readback_running << 56
                | self.write_pointer << 46 | self.trigger_pointer << 36 | self.bist_fail << 25
                | self.bist_done << 24 | self.bist_aborted << 23 | (self.packet_number & 0xFFFF))

    # One rising edge of clk

    def step(self, rst=0, tvalid=0, tlast=0, tuser=0, tdata=0):
        edge = self.edge
        self.edge += 1
        if rst:
            self.reset_edges.append(edge)
            self.dropped_records += len(self.records)
            self.dropped_beats += len(self.summary_queue) + len(self.status_queue) + len(self.pending_summaries)
            self.dropped_beats += 1 if self.readback is not None else 0
            self._reset_state()
            self.ready_edge = None
            self.ready_log.append(0)
            return
        if self.ready_edge is None:
            self.ready_edge = edge + READY_DELAY
        ready = 1 if edge >= self.ready_edge else 0
        self.ready_log.append(ready)

        # Apply loop updates due at this edge
        update = self.updates.pop(edge, None)
        if update is not None:
            update()

        if self.packet is not None:
            self._decide(edge)

        if ready and tvalid:
            if tuser & 1:
                self._config_word(edge, tdata, tuser, tlast)
            else:
                self._sample_word(edge, tdata, tuser, tlast)

        self._send(edge)
        self.tau_history.append(self.tau)

    # Pulse scheduler

    def _decide(self, edge):
        packet = self.packet
        if packet.head is None and not packet.exhausted:
            packet.head = next(packet.slots, None)
            if packet.head is None:
                packet.exhausted = True
        if packet.head is not None:
            slot, polarity = packet.head
            tau = self.tau_history[0]
            base, phase, complete = window_position(slot, tau, self.lanes, packet.start_index)
            newest = packet.words - 1
            if complete <= newest:
                packet.head = None
                packet.last_popped = slot
                if complete >= newest - 1:
                    self._take(edge, slot, polarity, base, phase, complete, complete == newest - 1)
                else:
                    packet.skipped += 1
        if packet.last_edge is not None and edge == packet.last_edge + 2:
            self._close_packet(edge)

    def _sample(self, packet, position):
        index = packet.start_word * 8 + packet.start_index + position
        assert index // 8 >= self.history_start, "window reaches past the sample history"
        return self.samples[index // 8][index % 8]

    def _take(self, edge, slot, polarity, base, phase, complete, late):
        packet = self.packet
        window = [self._sample(packet, n) for n in range(base - 1, base + self.lanes + 2)]
        entry = self.coef_mem[phase]
        assert entry is not None, "coef_mem entry %d read before it was written" % phase
        result = analyze_window(window, coefficient_taps(entry), self._lane_configs(), polarity,
                                self.registers[REG_FIT_SCALE] & 0xFFF,
                                self.registers[REG_CEV_SHIFT] & 0x1F)

        # Normalize with the energy of two pulses back
        energies = packet.energies
        pulse_number = len(energies)
        source = energies[max(pulse_number - 2, 0)]
        error = normalize(result.error, source)
        energies.append(energies[-1] + ((result.power - energies[-1]) >> 3))
        assert 0 <= energies[-1] < (1 << ENERGY_BITS)
        timing_error = sat(error >> 6, 10)

        # Schedule the loop update
        if self.registers[REG_CONTROL] & 1:
            gain = self.registers[REG_LOOP_GAIN]
            self.updates[edge + LOOP_DELAY] = lambda: self._loop_update(error, gain & 0xF, (gain >> 4) & 0xF)

        data = pack_record(slot, phase, result.amplitude, result.carrier, timing_error, result.cev,
                           result.mask_fail, int(late), int(polarity < 0))
        complete_edge = self.word_edges[packet.start_word + complete]
        beat = Beat(edge + RECORD_DELAY, KIND_PULSE, 0, data, complete_edge, True)
        self.records[edge + RECORD_DELAY] = beat
        self.taken.append({"edge": edge, "complete_edge": complete_edge, "slot": slot, "late": late,
                           "phase": phase, "base": base, "complete": complete, "tau": self.tau_history[0],
                           "error": error, "raw_error": result.error, "power": result.power, "result": result,
                           "energy": source, "packet": packet.number, "record": data})

        packet.analyzed += 1
        packet.last_take = edge
        packet.last_record_edge = edge + RECORD_DELAY
        packet.amplitude_sum = (packet.amplitude_sum + result.amplitude) & 0xFFFFFFFF
        packet.mask_count += result.mask_fail
        packet.error_square_sum = (packet.error_square_sum + timing_error * timing_error) & ((1 << 40) - 1)
        packet.error_peak = max(packet.error_peak, min(abs(timing_error), 511))
        packet.error_sum = (packet.error_sum + timing_error) & 0xFFFFFFFF
        packet.cev_sum = (packet.cev_sum + result.cev) & 0xFFFFFFFF

    def _loop_update(self, error, kp, ki):
        self.frequency = sat(self.frequency - round_shift(error, ki), 24)
        self.tau = sat(self.tau - round_shift(error, kp) + (self.frequency >> 8), 16)

    def _close_packet(self, edge):
        packet = self.packet
        words = packet.words
        packet.past_end = max(words - packet.total_slots, 0)
        packet.close_edge = edge
        self.events.append((edge, "close"))
        self.packet = None
        self.armed = False
        ready_edge = edge + SUMMARY_DELAY
        if packet.last_take is not None:
            ready_edge = max(ready_edge, packet.last_record_edge + 1)

        # The design walks the sequence on to the packet's last word before the summary, one or more
        # slots an edge, so the summary can leave later by up to this many edges
        packet.walk_margin = max(0, min(words, packet.total_slots) - packet.last_popped - 1 - DRAIN_EDGES)
        self.pending_summaries.append((ready_edge, packet))
        self.closed_packets.append(packet)

    def _summary_beats(self, packet):
        def count(value):
            return min(value, 0xFFFF)
        beat0 = ((packet.number & 0xFFFF) << 48 | count(packet.analyzed) << 32
                 | count(packet.skipped) << 16 | count(packet.past_end))
        beat1 = packet.amplitude_sum << 32 | count(packet.mask_count) << 16 | (self.tau & 0xFFFF)
        beat2 = packet.error_square_sum << 24 | packet.error_peak << 14 | packet.interrupted
        beat3 = packet.error_sum << 32 | packet.cev_sum
        return [beat0, beat1, beat2, beat3]

    # Input stream

    def _sample_word(self, edge, tdata, tuser, tlast):
        self.samples.append(word_samples(tdata))
        self.word_edges.append(edge)
        start = (tuser >> 1) & 1

        # Write the capture buffer
        if self.capture_state != "frozen":
            self.capture[self.write_pointer] = tdata
            written = self.write_pointer
            self.write_pointer = (self.write_pointer + 1) % CAPTURE_WORDS
            if self.capture_state == "armed" and start:
                self.trigger_pointer = written
                self.post_left = self.registers[REG_CAPTURE_POST] & 0x3FF
                self.capture_state = "post" if self.post_left else "frozen"
            elif self.capture_state == "post":
                self.post_left -= 1
                if self.post_left == 0:
                    self.capture_state = "frozen"

        # Start or extend the measured packet
        if self.packet is not None and self.packet.last_edge is None:
            self.packet.words += 1
            if tlast:
                self.packet.last_edge = edge
                self.events.append((edge, "tlast"))
            if start:
                self.config_error = 1
                self.events.append((edge, "start_in_packet"))
        elif start and self.packet is not None:
            self.config_error = 1
            self.events.append((edge, "start_in_packet"))
        elif start:
            if self.armed and self.packet is None and edge >= self.arm_edge + ARM_TO_START:
                self._start_packet(edge, (tuser >> 2) & 7)
                self.events.append((edge, "start"))
                if tlast:
                    self.packet.last_edge = edge
                    self.events.append((edge, "tlast"))
            else:
                self.config_error = 1
                self.events.append((edge, "start_ignored"))

    def _start_packet(self, edge, start_index):
        segments = self._segments()
        total = sum(length * (repeat + 1) for _, length, repeat in segments)
        self.packet = Packet(self.packet_number, len(self.samples) - 1, start_index, edge,
                             self._walk_slots(segments), total,
                             energies=[self.registers[REG_ENERGY_SEED] & ((1 << ENERGY_BITS) - 1)])
        self.packet_number = (self.packet_number + 1) & 0xFFFF
        self.armed = False

    # Configuration decoder

    def _config_word(self, edge, tdata, tuser, tlast):
        first = (tuser >> 1) & 1
        if self.discarding:
            if not first:
                self.config_error = 1
                return
            self.discarding = False
        opcode = (tdata >> 120) & 0xFF
        address = (tdata >> 96) & 0xFFFF
        data = tdata & ((1 << 64) - 1)
        if not self._command(edge, opcode, address, data):
            self.config_error = 1

    def _command(self, edge, opcode, address, data):
        summary_owed = bool(self.pending_summaries or self.summary_queue)
        locked = self.armed or self.packet is not None or summary_owed
        if opcode in (OP_WRITE_REG, OP_WRITE_COEF, OP_WRITE_SEQ, OP_ARM):
            self.lock_judged.append(edge)
        if opcode == OP_NOP:
            return True
        if opcode == OP_WRITE_REG:
            register = address & 0xFF
            if locked or register not in REGISTER_ADDRESSES:
                return False
            self.registers[register] = data & 0xFFFFFFFF
            return True
        if opcode == OP_WRITE_COEF:
            if locked:
                return False
            self.coef_mem[address & 0xFF] = data & 0xFFFFFFFF
            self.coef_valid = 1
            return True
        if opcode == OP_WRITE_SEQ:
            if locked:
                return False
            self.seq_mem[address & 0x1FF] = data
            self.seq_valid = 1
            return True
        if opcode == OP_ARM:
            if locked or not self.coef_valid or not self.seq_valid:
                self.events.append((edge, "arm_refused"))
                return False
            self.events.append((edge, "arm"))
            self.armed = True
            self.arm_edge = edge
            self.tau = to_signed(self.registers[REG_TAU_INIT], 16)
            self.frequency = 0
            return True
        if opcode == OP_CAPTURE_ARM:
            if self.readback is not None:
                return False
            self.events.append((edge, "capture_arm"))
            self.capture_state = "armed"
            return True
        if opcode == OP_READBACK:
            count = data & 0x7FF
            if self.capture_state != "frozen" or self.readback is not None or count == 0:
                return False
            self.readback = {"word": address & 0x3FF, "left": count, "half": 0, "ready": edge + 4,
                             "start": edge}
            return True
        if opcode == OP_STATUS:
            value = self.config_error << 63 | self._status_fields()
            self.status_queue.append((edge + 3, value))
            self.status_log.append((edge, value))
            self.config_error = 0
            return True
        if opcode == OP_DISARM:
            if self.packet is not None:
                return False
            self.events.append((edge, "disarm"))
            self.armed = False
            return True
        return False

    # Output stream

    def _send(self, edge):
        for ready_edge, packet in list(self.pending_summaries):
            if edge >= ready_edge:
                self.pending_summaries.remove((ready_edge, packet))
                for b, value in enumerate(self._summary_beats(packet)):
                    self.summary_queue.append(Beat(None, KIND_SUMMARY, int(b == 3), value, packet=packet))

        beat = self.records.pop(edge, None)
        if beat is None and self.summary_queue:
            beat = self.summary_queue.popleft()
        if beat is None and self.status_queue and self.status_queue[0][0] <= edge:
            beat = Beat(None, KIND_STATUS, 1, self.status_queue.popleft()[1])
        if beat is None and self.readback is not None and self._readback_allowed(edge):
            beat = self._readback_beat()
        if beat is not None:
            beat.model_edge = edge
            self.beats.append(beat)
            if beat.kind == KIND_SUMMARY and beat.last:
                beat.packet.summary_edge = edge

    def _readback_allowed(self, edge):
        if edge < self.readback["ready"]:
            return False
        if self.armed and edge >= self.arm_edge + ARM_TO_PAUSE:
            return False
        return self.packet is None and not self.pending_summaries and not self.summary_queue

    def _readback_beat(self):
        readback = self.readback
        word = self.capture[readback["word"]]
        assert word is not None, "read-back of capture word %d that was never written" % readback["word"]
        half = readback["half"]
        value = (word >> (64 * half)) & ((1 << 64) - 1)
        last = int(half == 1 and readback["left"] == 1)
        if half == 0:
            readback["half"] = 1
        else:
            readback["half"] = 0
            readback["word"] = (readback["word"] + 1) % CAPTURE_WORDS
            readback["left"] -= 1
        if readback["left"] == 0:
            self.readback_spans.append((readback["start"], self.edge - 1))
            self.readback = None
        return Beat(None, KIND_READBACK, last, value)

    # Event queries

    def events_of(self, kind):
        return [edge for edge, name in self.events if name == kind]

    # Expected beat list

    def expect_lines(self):
        lines = []
        for beat in self.beats:
            edge = beat.edge if beat.fixed_edge else 0xFFFFFFFF
            complete = beat.complete_edge if beat.complete_edge is not None else 0xFFFFFFFF
            value = edge << 112 | complete << 80 | beat.last << 74 | beat.kind << 72 | beat.data
            lines.append("%036X" % value)
        lines.append("F" * 36)
        return lines
