#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Self-checks of the DIFRX reference model
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from difrx_model import (HALF_WINDOW_PS, PACKET_WORDS, PERIOD_PS, STATUS_CLAMPED,
                         STATUS_IDLE, STATUS_REFUSED, TSF_LIMIT, WORD_ONE,
                         Ingress, Predictor, RecoveryLoop, Registers, Resampler,
                         Timeline, acceptance, coefficient, difi_packet,
                         header_word, interpolator, pack_sample, saturate,
                         timestamp_offset, unpack_sample)

# -----------------------------------------------------------------------------
# Packets and ingress
# -----------------------------------------------------------------------------

def test_header_word(size=PACKET_WORDS):
    assert header_word(5, size=size) == 0x1865_0107


def test_ingress_checks(highest_tsf=TSF_LIMIT - 1):
    ingress = Ingress(stream_id=7)
    payload = [0] * 256

    outcome, handover = ingress.receive(difi_packet(0, 7, 1, highest_tsf, payload))
    assert outcome == "handover" and handover.tsf == highest_tsf
    assert ingress.receive(difi_packet(1, 7, 1, TSF_LIMIT, payload))[0] == "CNT_MALFORMED"
    assert ingress.receive(difi_packet(1, 8, 1, 0, payload))[0] == "CNT_STREAM"
    assert ingress.receive(difi_packet(0, 7, 1, 0, payload))[0] == "CNT_BUSY"

    # A packet dropped for its length still moves the previous written count.
    assert ingress.receive(difi_packet(1, 7, 1, 0, payload, length=101))[0] == "CNT_MALFORMED"
    assert ingress.receive(difi_packet(2, 7, 1, 0, payload, length=300))[0] == "CNT_MALFORMED"
    assert ingress.counters["CNT_SEQ_GAP"] == 0
    assert ingress.receive(difi_packet(2, 7, 1, 0, payload))[0] == "handover"
    assert ingress.receive(difi_packet(3, 7, 1, 0, payload))[0] == "handover"
    assert ingress.counters["CNT_MALFORMED"] == 3
    assert ingress.counters["CNT_SEQ_GAP"] == 1

# -----------------------------------------------------------------------------
# Acceptance window
# -----------------------------------------------------------------------------

def test_acceptance_window_edges(inside=HALF_WINDOW_PS - 1):
    # The sender time steps over a second boundary between the two packets.
    last_tsi, last_tsf = 41, TSF_LIMIT - PERIOD_PS // 2
    for error, verdict in ((inside, "accept"), (-inside, "accept"),
                           (inside + 1, "early"), (-inside - 1, "late")):
        tsf = last_tsf + 2 * PERIOD_PS + error
        offset = timestamp_offset(last_tsi + tsf // TSF_LIMIT, tsf % TSF_LIMIT, last_tsi, last_tsf)
        assert acceptance(offset - 2 * PERIOD_PS) == verdict, (error, verdict)

# -----------------------------------------------------------------------------
# Predictor
# -----------------------------------------------------------------------------

def literal_predictor(inputs, mu_shift, lag=1):
    """The equations of the concealment predictor, indexed by n as written."""
    x, e = {}, {}
    weights = {k: (0, 0) for k in range(1, 5)}
    outputs = []

    def past(table, n):
        return table.get(n, (0, 0))

    for n, received in enumerate(inputs):
        acc_i = acc_q = 0
        for k in range(1, 5):
            w_i, w_q = weights[k][0] >> 8, weights[k][1] >> 8
            x_i, x_q = past(x, n - k)
            acc_i += w_i * x_i - w_q * x_q
            acc_q += w_i * x_q + w_q * x_i
        p = (saturate((acc_i + 8192) >> 14, 16), saturate((acc_q + 8192) >> 14, 16))
        x[n] = p if received is None else received
        e[n] = (0, 0) if received is None else (saturate(x[n][0] - p[0], 16),
                                                  saturate(x[n][1] - p[1], 16))
        e_i, e_q = past(e, n - lag)
        for k in range(1, 5):
            x_i, x_q = past(x, n - lag - k)
            real = (e_i * x_i + e_q * x_q) >> (8 + mu_shift)
            imag = (e_q * x_i - e_i * x_q) >> (8 + mu_shift)
            weights[k] = (saturate(weights[k][0] + real, 24), saturate(weights[k][1] + imag, 24))
        outputs.append(x[n])
    return outputs


def tone(count, frequency=0.05, amplitude=0.5):
    return [(round(amplitude * 32767 * math.cos(2 * math.pi * frequency * n)),
             round(amplitude * 32767 * math.sin(2 * math.pi * frequency * n))) for n in range(count)]


def test_predictor_matches_equations(lag=1):
    rng = random.Random(11)
    inputs = tone(1500, 0.031)
    inputs = [None if 600 <= n < 900 or rng.random() < 0.05 else sample
              for n, sample in enumerate(inputs)]
    predictor = Predictor(mu_shift=2)
    model = [predictor.step(sample)[0] for sample in inputs]
    assert model == literal_predictor(inputs, 2, lag)


def test_predictor_converges_on_tone(noise=0.0):
    rng = random.Random(12)
    samples = tone(4000)
    samples = [(round((1 - noise) * i + noise * rng.uniform(-16384, 16384)),
                round((1 - noise) * q + noise * rng.uniform(-16384, 16384))) for i, q in samples]
    predictor = Predictor(mu_shift=4)
    error = power = 0
    for n, sample in enumerate(samples):
        prediction = predictor.predict()
        predictor.step(sample)
        if n >= 3500:
            error += (sample[0] - prediction[0]) ** 2 + (sample[1] - prediction[1]) ** 2
            power += sample[0] ** 2 + sample[1] ** 2
    assert error < power * 1e-3, 10 * math.log10(error / power)

# -----------------------------------------------------------------------------
# Resampler
# -----------------------------------------------------------------------------

def test_resampler_impulse(word=WORD_ONE):
    # Unity at tap 3 of every phase; exact for inputs below half scale.
    coefficients = [0x7FFF << 16 if pair == 1 else 0 for _ in range(64) for pair in range(4)]
    rng = random.Random(13)
    samples = [((rng.randint(-16384, 16384), rng.randint(-16384, 16384)), rng.random() < 0.3)
               for _ in range(300)]
    outputs = Resampler(coefficients, word, 0x1000).run(samples)
    assert len(outputs) == len(samples)
    for n, (fill, data) in enumerate(outputs):
        expected = samples[n - 3][0] if n >= 3 else (0, 0)
        assert unpack_sample(data) == expected, n
        assert fill == samples[n][1], n


def test_resampler_closed_form(start_phase=0):
    # The n-th output has shifted in floor((n+1) word / 2^30) samples in all.
    rng = random.Random(14)
    coefficients = [rng.getrandbits(32) & 0x1FFF_1FFF for _ in range(256)]
    word, gain = 0x4123_4567, 0x1A00
    samples = [((rng.randint(-30000, 30000), rng.randint(-30000, 30000)), False) for _ in range(400)]
    outputs = Resampler(coefficients, word, gain).run(samples)
    for n, (_, data) in enumerate(outputs):
        total = start_phase + (n + 1) * word
        shifted, phase = total >> 30, total % WORD_ONE
        expected = []
        for part in range(2):
            acc = sum(coefficient(coefficients, phase >> 24, t) * samples[shifted - 1 - t][0][part]
                      for t in range(8) if shifted - 1 - t >= 0)
            y = saturate((acc + (1 << 14)) >> 15, 16)
            expected.append(saturate((y * gain + (1 << 11)) >> 12, 16))
        assert unpack_sample(data) == tuple(expected), n


def test_interpolator_dc_gain(dc_gain=0.95):
    words = interpolator(dc_gain=dc_gain)
    for phase in range(64):
        total = sum(coefficient(words, phase, tap) for tap in range(8))
        assert abs(total - 0.95 * 32768) < 8, (phase, total)

# -----------------------------------------------------------------------------
# Recovery loop
# -----------------------------------------------------------------------------

def test_loop_arithmetic(kp=0x0100):
    loop = RecoveryLoop(kp, 0x0100, 0x4000_0000)
    assert loop.update(1_000_000) == 0x4000_0000 + 1_000_000 + 3906
    assert loop.update(10_000_000) == 0x4000_0000 + (1 << 20)
    assert loop.update(-(1 << 31)) == 0x4000_0000 - (1 << 20)
    assert loop.integral == 3906 + 39062 - (1 << 23)
    idle = RecoveryLoop(0, 0, 0x4000_0000)
    assert all(idle.update(error) == 0x4000_0000 for error in (-(1 << 31), -1, 0, 12345))

# -----------------------------------------------------------------------------
# Playout timeline
# -----------------------------------------------------------------------------

def test_timeline_conceals_missing_packet(missing=5):
    config = {"stream_id": 3, "delay": 40, "gain": 0x1000, "loop_kp": 0, "loop_ki": 0,
              "mu_shift": 4, "nco_nominal": WORD_ONE, "coefficients": [0] * 256}
    packets, starts = [], []
    for index in range(12):
        if index != missing:
            packets.append(difi_packet(index, 3, 9, index * PERIOD_PS, [pack_sample(index, 0)] * 256))
            starts.append(1000 + round(index * 256000 / 15))
    timeline = Timeline(config, packets, starts).run(starts[-1] + 30_000)
    played = [turn["payload"][0] if turn["payload"] else None for turn in timeline.turns[:10]]
    assert played == [pack_sample(index, 0) if index != 5 else None for index in range(10)]

# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------

def test_register_id(full_layer_revision=4, metal_revision=0):
    assert Registers().read("ID") == 0xD1F0_0000 | full_layer_revision << 8 | metal_revision


def test_delay_clamped_flag(clamped_bit=STATUS_CLAMPED):
    registers = Registers()
    idle = registers.read("STATUS")
    assert idle == STATUS_IDLE
    for written, stored, clamped in ((1, 1, False), (204, 204, False), (0, 1, True),
                                     (205, 204, True), (0x100, 204, True),
                                     (0x128, 204, True), (0xFFFF_FFFF, 204, True)):
        registers.write("DELAY", written)
        assert registers.read("DELAY") == stored, written
        assert registers.read("STATUS") == idle | (clamped_bit if clamped else 0), written
        registers.write("STATUS", 0xFFFF_FFEF)
        assert registers.read("STATUS") == idle | (clamped_bit if clamped else 0), written
        registers.write("STATUS", clamped_bit)
        assert registers.read("STATUS") == idle, written

    # sticky through in-range writes, rst_mac_n and other W1C bits
    registers.write("DELAY", 0)
    registers.set_status(STATUS_REFUSED)
    registers.write("DELAY", 77)
    registers.mac_reset()
    registers.write("STATUS", STATUS_REFUSED)
    assert registers.read("STATUS") == idle | clamped_bit
    assert registers.read("DELAY") == 77
    registers.core_reset()
    assert registers.read("STATUS") == idle and registers.read("DELAY") == 40

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
