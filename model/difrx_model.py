# -----------------------------------------------------------------------------
# difrx_model.py  Bit-exact reference model of the DIFRX receiver
# -----------------------------------------------------------------------------

import math
from collections import Counter

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

SLOTS           = 16
PAYLOAD_WORDS   = 256
PACKET_WORDS    = 263
PACKET_TYPE     = 0x1
TSF_LIMIT       = 10 ** 12
PERIOD_PS       = 17_066_667
HALF_WINDOW_PS  = 8_533_333
SAMPLE_PS       = 66_667
LOST_LIMIT      = 17
FIFO_DEPTH      = 16
FIFO_START      = 4
HISTORY_TAPS    = 8
PHASES          = 64
PREDICTOR_ORDER = 4
WORD_ONE        = 1 << 30
LOOP_LIMIT      = 1 << 20
MASK32          = 0xFFFF_FFFF
MASK64          = (1 << 64) - 1
CLASS_ID        = (0x006A_621E, 0x0000_0000)

# Time in the timeline is counted in thirds of a nanosecond, so that clk_core,
# clk_mac and the output period are all whole numbers of units.
UNITS_PER_NS    = 3
UNITS_PER_US    = 3000
CORE_CYCLE      = 25
MAC_CYCLE       = 24
PUSH_CYCLES     = 6
ATTEMPT_CYCLES  = 8
HANDOVER_WAIT   = 10 * MAC_CYCLE
RETURN_WAIT     = 150

REGISTER = {
    "ID":            0x000,
    "CTRL":          0x001,
    "STATUS":        0x002,
    "STREAM_ID":     0x003,
    "DELAY":         0x004,
    "GAIN":          0x005,
    "LOOP_KP":       0x006,
    "LOOP_KI":       0x007,
    "MU_SHIFT":      0x008,
    "NCO_NOMINAL":   0x009,
    "NCO_WORD":      0x00A,
    "LOOP_ERROR":    0x00B,
    "CNT_ACCEPT":    0x010,
    "CNT_LOST":      0x011,
    "CNT_LATE":      0x012,
    "CNT_EARLY":     0x013,
    "CNT_BUSY":      0x014,
    "CNT_MALFORMED": 0x015,
    "CNT_STREAM":    0x016,
    "CNT_SEQ_GAP":   0x017,
    "CNT_RESTART":   0x018,
    "COEF":          0x100,
}

BLOCK_ID        = 0xD1F0_0400
DELAY_MIN       = 1
DELAY_MAX       = 204

STATUS_IDLE     = 1 << 0
STATUS_PLAYING  = 1 << 1
STATUS_REFUSED  = 1 << 2
STATUS_SLIP     = 1 << 3
STATUS_CLAMPED  = 1 << 4
STATUS_STICKY   = STATUS_REFUSED | STATUS_SLIP | STATUS_CLAMPED

SETTINGS = {
    "CTRL":          (0x0000_0001, 0),
    "STREAM_ID":     (MASK32,      0),
    "DELAY":         (0x0000_00FF, 40),
    "GAIN":          (0x0000_FFFF, 0x1000),
    "LOOP_KP":       (0x0000_FFFF, 0),
    "LOOP_KI":       (0x0000_FFFF, 0),
    "MU_SHIFT":      (0x0000_000F, 4),
    "NCO_NOMINAL":   (MASK32,      WORD_ONE),
}

COUNTERS = ("CNT_ACCEPT", "CNT_LOST", "CNT_LATE", "CNT_EARLY", "CNT_BUSY",
            "CNT_MALFORMED", "CNT_STREAM", "CNT_SEQ_GAP", "CNT_RESTART")

# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)

# -----------------------------------------------------------------------------
# DIFI packets
# -----------------------------------------------------------------------------

def header_word(count, packet_type=PACKET_TYPE, size=PACKET_WORDS, spare=0):
    return ((packet_type & 0xF) << 28 | 1 << 27 | (spare & 7) << 24 | 0b01 << 22
            | 0b10 << 20 | (count & 0xF) << 16 | (size & 0xFFFF))


def difi_packet(count, stream_id, tsi, tsf, payload, packet_type=PACKET_TYPE,
                size=PACKET_WORDS, length=PACKET_WORDS, spare=0, class_id=CLASS_ID):
    """Words of one packet as (tlast, tdata), payload as 32-bit sample words."""
    words = [header_word(count, packet_type, size, spare), stream_id, *class_id,
             tsi, tsf >> 32, tsf & MASK32, *payload]
    words = (words + [0] * length)[:length]
    return [(index == length - 1, word & MASK32) for index, word in enumerate(words)]

# -----------------------------------------------------------------------------
# Ingress checks
# -----------------------------------------------------------------------------

class Handover:
    def __init__(self, slot, count, tsi, tsf, payload):
        self.slot    = slot
        self.count   = count
        self.tsi     = tsi
        self.tsf     = tsf
        self.payload = payload


class Ingress:
    """Header checks, slot ownership and count tracking of one ingress.

    A packet that passes the first three checks is written, so its count is
    compared with the previous written count and replaces it, even when the
    packet is later dropped for its length.  The first written packet after
    reset has no previous count and is never counted as a gap.
    """

    def __init__(self, stream_id):
        self.stream_id  = stream_id
        self.owned      = [True] * SLOTS
        self.last_count = None
        self.counters   = Counter()

    def receive(self, words):
        """Checks one packet; returns (outcome, Handover or None)."""
        data = [word for _, word in words]
        ends = [index for index, (last, _) in enumerate(words) if last]
        header = data[0]

        # header fields and timestamp
        fields = (header >> 28 == PACKET_TYPE and header >> 27 & 1 == 1
                  and header >> 22 & 3 == 0b01 and header >> 20 & 3 == 0b10
                  and header & 0xFFFF == PACKET_WORDS)
        if not fields or len(data) < 7 or (ends and ends[0] < 6):
            return self._drop("CNT_MALFORMED")
        tsf = data[5] << 32 | data[6]
        if tsf >= TSF_LIMIT:
            return self._drop("CNT_MALFORMED")

        # stream and ownership
        if data[1] != self.stream_id:
            return self._drop("CNT_STREAM")
        count = header >> 16 & 0xF
        if not self.owned[count]:
            return self._drop("CNT_BUSY")

        # count gap, then length
        if self.last_count is not None and count != (self.last_count + 1) % SLOTS:
            self.counters["CNT_SEQ_GAP"] += 1
        self.last_count = count
        if not ends or ends[0] != PACKET_WORDS - 1:
            return self._drop("CNT_MALFORMED")

        self.owned[count] = False
        payload = data[7:PACKET_WORDS]
        return "handover", Handover(count, count, data[4], tsf, payload)

    def _drop(self, counter):
        self.counters[counter] += 1
        return counter, None

# -----------------------------------------------------------------------------
# Packet acceptance
# -----------------------------------------------------------------------------

def sequence_for(slot, current):
    return current + 1 + (slot - current - 1) % SLOTS


def timestamp_offset(tsi, tsf, last_tsi, last_tsf):
    seconds = max(-4, min(3, to_signed(tsi - last_tsi, 32)))
    return seconds * TSF_LIMIT + tsf - last_tsf


def acceptance(error):
    if error >= HALF_WINDOW_PS:
        return "early"
    if error <= -HALF_WINDOW_PS:
        return "late"
    return "accept"

# -----------------------------------------------------------------------------
# Concealment predictor
# -----------------------------------------------------------------------------

class Predictor:
    def __init__(self, mu_shift=4):
        self.shift   = 8 + (mu_shift & 0xF)
        self.weights = [(0, 0)] * PREDICTOR_ORDER
        self.history = [(0, 0)] * (PREDICTOR_ORDER + 1)
        self.error   = (0, 0)

    def predict(self):
        acc_i = 0
        acc_q = 0
        for weight, sample in zip(self.weights, self.history):
            w_i = weight[0] >> 8
            w_q = weight[1] >> 8
            acc_i += w_i * sample[0] - w_q * sample[1]
            acc_q += w_i * sample[1] + w_q * sample[0]
        return (saturate((acc_i + (1 << 13)) >> 14, 16),
                saturate((acc_q + (1 << 13)) >> 14, 16))

    def step(self, received=None):
        """Returns the sample passed on and its fill flag."""
        prediction = self.predict()
        if received is None:
            sample = prediction
            error = (0, 0)
        else:
            sample = received
            error = (saturate(sample[0] - prediction[0], 16),
                      saturate(sample[1] - prediction[1], 16))

        # delayed update with e(n-1) and x(n-1-k)
        e_i, e_q = self.error
        updated = []
        for weight, past in zip(self.weights, self.history[1:]):
            real = (e_i * past[0] + e_q * past[1]) >> self.shift
            imag = (e_q * past[0] - e_i * past[1]) >> self.shift
            updated.append((saturate(weight[0] + real, 24),
                            saturate(weight[1] + imag, 24)))
        self.weights = updated

        self.history = [sample] + self.history[:-1]
        self.error = error
        return sample, received is None

# -----------------------------------------------------------------------------
# Resampler
# -----------------------------------------------------------------------------

def interpolator(cutoff=0.45, dc_gain=0.95):
    """64-phase by 8-tap windowed-sinc interpolator as 256 coefficient words."""
    words = []
    for phase in range(PHASES):
        fraction = phase / PHASES
        taps = []
        for tap in range(HISTORY_TAPS):
            x = tap - 4 + fraction
            kernel = 1.0 if x == 0 else math.sin(2 * math.pi * cutoff * x) / (2 * math.pi * cutoff * x)
            window = 0.42 + 0.5 * math.cos(math.pi * x / 4) + 0.08 * math.cos(math.pi * x / 2)
            taps.append(kernel * window)
        scale = dc_gain * 32768 / sum(taps)
        taps = [round(tap * scale) for tap in taps]
        for pair in range(HISTORY_TAPS // 2):
            words.append((taps[2 * pair + 1] & 0xFFFF) << 16 | (taps[2 * pair] & 0xFFFF))
    return words


def coefficient(words, phase, tap):
    word = words[4 * phase + tap // 2]
    return to_signed(word >> 16 if tap & 1 else word, 16)


class Resampler:
    def __init__(self, coefficients, word, gain):
        self.taps    = [[coefficient(coefficients, phase, tap) for tap in range(HISTORY_TAPS)]
                        for phase in range(PHASES)]
        self.word    = word & MASK32
        self.gain    = gain & 0xFFFF
        self.phase   = 0
        self.history = [((0, 0), False)] * HISTORY_TAPS

    def need(self):
        return (self.phase + self.word) >> 30

    def step(self, samples):
        """Shifts in the samples of one step and returns (fill, smp_data)."""
        total = self.phase + self.word
        assert len(samples) == total >> 30
        self.phase = total & (WORD_ONE - 1)
        for sample in samples:
            self.history = [sample] + self.history[:-1]

        taps = self.taps[self.phase >> 24]
        acc_i = sum(c * h[0][0] for c, h in zip(taps, self.history))
        acc_q = sum(c * h[0][1] for c, h in zip(taps, self.history))
        out = []
        for acc in (acc_i, acc_q):
            y = saturate((acc + (1 << 14)) >> 15, 16)
            out.append(saturate((y * self.gain + (1 << 11)) >> 12, 16))
        return self.history[0][1], pack_sample(*out)

    def run(self, samples, limit=None):
        outputs = []
        position = 0
        while limit is None or len(outputs) < limit:
            need = self.need()
            if position + need > len(samples):
                break
            outputs.append(self.step(samples[position:position + need]))
            position += need
        return outputs

# -----------------------------------------------------------------------------
# Recovery loop
# -----------------------------------------------------------------------------

def loop_error(linear, pushed_linear, index, occupancy, phase, delay_us):
    read = pushed_linear + (index - occupancy) * SAMPLE_PS + (phase * SAMPLE_PS >> 30)
    buffered = to_signed(linear - read, 64)
    return saturate(buffered - delay_us * 10 ** 6, 32)


class RecoveryLoop:
    def __init__(self, kp, ki, nominal):
        self.kp       = kp & 0xFFFF
        self.ki       = ki & 0xFFFF
        self.nominal  = nominal & MASK32
        self.integral = 0
        self.word     = self.nominal

    def update(self, error):
        proportional = (error * self.kp) >> 8
        self.integral = saturate(self.integral + ((error * self.ki) >> 16), 32)
        steer = max(-LOOP_LIMIT, min(LOOP_LIMIT, proportional + self.integral))
        self.word = (self.nominal + steer) & MASK32
        return self.word

# -----------------------------------------------------------------------------
# Data path
# -----------------------------------------------------------------------------

def conceal(slots, mu_shift):
    """Passes slots (payload words, or None for a lost slot) through the predictor."""
    predictor = Predictor(mu_shift)
    samples = []
    for payload in slots:
        if payload is None:
            samples.extend(predictor.step() for _ in range(PAYLOAD_WORDS))
        else:
            samples.extend(predictor.step(unpack_sample(word)) for word in payload)
    return samples


def expected_outputs(config, slots):
    samples = conceal(slots, config["mu_shift"])
    resampler = Resampler(config["coefficients"], config["nco_nominal"], config["gain"])
    return resampler.run(samples)

# -----------------------------------------------------------------------------
# Transaction-level timeline
# -----------------------------------------------------------------------------

class Timeline:
    """Decides which slots are played or concealed for a send schedule.

    Timing is approximate (within a microsecond or so); the generator keeps
    every decision far from its edge, so the outcome does not depend on it.
    """

    def __init__(self, config, packets, starts_ns):
        self.config    = config
        self.packets   = packets
        self.starts    = [start * UNITS_PER_NS for start in starts_ns]
        self.ingress   = Ingress(config["stream_id"])
        self.loop      = RecoveryLoop(config["loop_kp"], config["loop_ki"], config["nco_nominal"])
        self.delay     = config["delay"] * UNITS_PER_US

        # records
        self.sends     = []
        self.turns     = []
        self.restarts  = []
        self.outputs   = []
        self.events    = []
        self.pairs     = []
        self.returned  = []

        # ingress side
        self.next_send = 0
        self.free      = 0
        self.arrivals  = []
        self.returns   = []

        # playout side
        self.playing   = False
        self.first     = True
        self.arrival   = 0
        self.current   = None
        self.sequence  = None
        self.last      = None
        self.held      = {}
        self.lost_run  = 0
        self.pushed    = 0
        self.index     = PAYLOAD_WORDS
        self.last_push = -PUSH_CYCLES

        # sample FIFO and NCO
        self.fifo      = 0
        self.started   = None
        self.phase     = 0

    def count(self, now, name):
        self.events.append((now, name))

    def counters_at(self, time_units):
        totals = Counter(name for when, name in self.events if when <= time_units)
        return [totals[name] for name in COUNTERS]

    def run(self, stop_ns):
        stop = stop_ns * UNITS_PER_NS
        cycle = 0
        while cycle * CORE_CYCLE <= stop:
            now = cycle * CORE_CYCLE
            self.send(now)
            self.take_returns(now)
            self.take_arrivals(now)
            self.play(cycle, now)
            self.resample(cycle, now)
            cycle += 1
        return self

    # ingress and link

    def send(self, now):
        while self.next_send < len(self.packets):
            begin = max(self.starts[self.next_send], self.free)
            if begin > now:
                return
            words = self.packets[self.next_send]
            gaps = self.ingress.counters["CNT_SEQ_GAP"]
            outcome, handover = self.ingress.receive(words)
            if self.ingress.counters["CNT_SEQ_GAP"] > gaps:
                self.count(begin, "CNT_SEQ_GAP")
            end = begin + len(words) * MAC_CYCLE
            record = {"packet": self.next_send, "begin": begin, "end": end,
                      "outcome": outcome, "arrival": None, "verdict": None}
            if outcome != "handover":
                self.count(end, outcome)
            else:
                end += HANDOVER_WAIT
                record["arrival"] = end
                self.arrivals.append((end, self.next_send, handover))
            self.sends.append(record)
            self.free = end
            self.next_send += 1

    def give_back(self, now, slot):
        self.returns.append((now + RETURN_WAIT, slot))
        self.returned.append((now + RETURN_WAIT, slot))

    def take_returns(self, now):
        due = [entry for entry in self.returns if entry[0] <= now]
        for entry in due:
            self.ingress.owned[entry[1]] = True
            self.returns.remove(entry)

    def take_arrivals(self, now):
        while self.arrivals and self.arrivals[0][0] <= now:
            _, packet, handover = self.arrivals.pop(0)
            self.offer(now, packet, handover)

    # playout

    def offer(self, now, packet, handover):
        record = self.sends[packet]
        slot = handover.slot
        if self.first:
            sequence = slot if self.sequence is None else sequence_for(slot, self.sequence)
            linear = 0
            self.sequence = sequence
            self.arrival = now
            self.first = False
        else:
            sequence = sequence_for(slot, self.sequence)
            last_sequence, last_tsi, last_tsf, last_linear = self.last
            offset = timestamp_offset(handover.tsi, handover.tsf, last_tsi, last_tsf)
            verdict = acceptance(offset - (sequence - last_sequence) * PERIOD_PS)
            if verdict != "accept":
                record["verdict"] = verdict
                record["sequence"] = sequence
                self.count(now, "CNT_EARLY" if verdict == "early" else "CNT_LATE")
                self.give_back(now, slot)
                return
            linear = (last_linear + offset) & MASK64

        record["verdict"] = "accept"
        record["sequence"] = sequence
        self.count(now, "CNT_ACCEPT")
        self.last = (sequence, handover.tsi, handover.tsf, linear)
        self.held[slot] = (sequence, linear, packet, handover)
        if self.playing:
            error = loop_error(linear, self.pushed, self.index, self.fifo, self.phase,
                               self.config["delay"])
            word = self.loop.update(error)
            self.pairs.append((now, error, word))

    def play(self, cycle, now):
        if not self.playing:
            if not self.first and now - self.arrival > self.delay:
                self.playing = True
            else:
                return
        if cycle - self.last_push < PUSH_CYCLES or self.fifo >= FIFO_DEPTH:
            return

        if self.current is None:
            self.decide(now)
            if self.current is None:
                return
        self.fifo += 1
        self.index += 1
        self.last_push = cycle
        if self.index == PAYLOAD_WORDS:
            self.finish(now)

    def decide(self, now):
        slot = self.sequence % SLOTS
        entry = self.held.get(slot)
        if entry is not None and entry[0] == self.sequence:
            _, linear, packet, handover = entry
            self.current = {"sequence": self.sequence, "slot": slot, "packet": packet,
                            "payload": handover.payload}
            self.pushed = linear
            self.lost_run = 0
        else:
            self.current = {"sequence": self.sequence, "slot": slot, "packet": None,
                            "payload": None}
            self.pushed = (self.pushed + PERIOD_PS) & MASK64
            self.count(now, "CNT_LOST")
            if self.lost_run + 1 == LOST_LIMIT:
                self.restart(now)
                return
        self.current["turn"] = now
        self.turns.append(self.current)
        self.index = 0

    def finish(self, now):
        if self.current["packet"] is not None:
            del self.held[self.current["slot"]]
            self.give_back(now, self.current["slot"])
        else:
            self.lost_run += 1
        self.current = None
        self.sequence += 1

    def restart(self, now):
        """The 17th lost slot in a row: counted, not filled, and the playout waits anew."""
        for slot in list(self.held):
            self.give_back(now, slot)
        self.held.clear()
        self.current = None
        self.lost_run = 0
        self.playing = False
        self.first = True
        self.restarts.append(now)
        self.count(now, "CNT_RESTART")

    # resampler consumption

    def resample(self, cycle, now):
        if self.started is None:
            if self.fifo < FIFO_START:
                return
            self.started = cycle
        if (cycle - self.started) % ATTEMPT_CYCLES:
            return
        total = self.phase + self.loop.word
        if self.fifo >= total >> 30:
            self.fifo -= total >> 30
            self.phase = total & (WORD_ONE - 1)
            self.outputs.append(now)

# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------

def clamp_delay(value):
    return max(DELAY_MIN, min(DELAY_MAX, value & MASK32))


class Registers:
    """Settings and sticky STATUS bits of the register port.

    IDLE and PLAYING belong to the playout and are given to read().
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.settings = {name: reset for name, (_, reset) in SETTINGS.items()}
        self.sticky   = 0

    def mac_reset(self):
        """rst_mac_n does not reach the register port."""

    def set_status(self, bit):
        self.sticky |= bit & STATUS_STICKY

    def write(self, name, data):
        data &= MASK32
        if name == "DELAY":
            if clamp_delay(data) != data:
                self.sticky |= STATUS_CLAMPED
            self.settings[name] = clamp_delay(data)
        elif name == "STATUS":
            self.sticky &= ~(data & STATUS_STICKY)
        elif name in SETTINGS:
            self.settings[name] = data & SETTINGS[name][0]

    def read(self, name, idle=True, playing=False):
        if name == "ID":
            return BLOCK_ID
        if name == "STATUS":
            return self.sticky | (STATUS_IDLE if idle else 0) | (STATUS_PLAYING if playing else 0)
        return self.settings[name]
