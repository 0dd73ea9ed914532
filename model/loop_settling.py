#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# loop_settling.py  Recovery-loop settling of the bit-exact model
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from difrx_model import (ATTEMPT_CYCLES, FIFO_START, PERIOD_PS, SAMPLE_PS,
                         WORD_ONE, Timeline)
from gen_vectors import (DEFAULTS, PERIOD_NS, SETTLE_BURST, SETTLE_BY,
                         SETTLE_ERROR_PS, SETTLE_GAINS, SETTLE_PACKETS,
                         SETTLE_PPM, Case, expect, loop_pairs, nominal_start,
                         timestamp, tone_stream)

SENDERS     = {"settle_fast": +100, "settle_slow": -100}
TABLE_EVERY = 250
MAX_JOBS    = 4

# The RTL starts its read point two sample periods later than the model
# (run loop-1, section 7), so its first loop error is about 267 ns, not 133.
RTL_START_OFFSET_PS = 266_667

# =============================================================================
# Derived figures
# =============================================================================

def derived(kp, ki):
    """Coefficients of z^2 - (2 - a - b) z + (1 - a), and the loop's figures."""
    plant = PERIOD_PS / WORD_ONE
    a = plant * kp / 2 ** 8
    b = plant * ki / 2 ** 16
    root = complex((2 - a - b) ** 2 - 4 * (1 - a)) ** 0.5
    poles = [abs((2 - a - b + sign * root) / 2) for sign in (1, -1)]
    natural = math.sqrt(b)
    damping = (a + b) / (2 * natural) if natural else float("inf")
    return a, b, poles, natural, damping


def linear_transient(kp, ki, ppm, start_error_ps, packets=SETTLE_PACKETS):
    """Word less the sender's rate in ppm, pair by pair, of the linear loop
    from a first error of start_error_ps."""
    error = start_error_ps
    integral = 0.0
    transient = []
    for _ in range(packets):
        integral += ki / 2 ** 16 * error
        steer = kp / 2 ** 8 * error + integral
        transient.append(steer / WORD_ONE * 1e6 - ppm)
        error += PERIOD_PS * ppm * 1e-6 - PERIOD_PS / WORD_ONE * steer
    return transient


def within_from(values, limit):
    """First position from which every value lies within +-limit."""
    outside = [position for position, value in enumerate(values) if abs(value) > limit]
    return outside[-1] + 1 if outside else 0

# =============================================================================
# One sender
# =============================================================================

class LateStartTimeline(Timeline):
    """The model's timeline with its first output attempt held back."""

    def __init__(self, config, packets, starts_ns, lag_cycles):
        super().__init__(config, packets, starts_ns)
        self.lag = lag_cycles

    def resample(self, cycle, now):
        if self.started is None and self.fifo >= FIFO_START:
            self.started = cycle + self.lag
        if self.started is not None and cycle >= self.started:
            super().resample(cycle, now)


def sender_case(name, ppm, gains, delay, shift_ns, packets, burst):
    """The bench's settling case, its first packet sent shift_ns later."""
    lost = range(burst, burst + len(SETTLE_BURST))
    config = {"nco_nominal": WORD_ONE, "delay": delay, **gains}
    case = Case(name, config, expect(accept=packets - len(lost), lost=len(lost)), compare=False)
    payloads = tone_stream(1, seed=8) * packets
    scale = 1 / (1 + ppm * 1e-6)
    for index in range(packets):
        if index not in lost:
            start = nominal_start(index, scale)
            if shift_ns:
                start = round(start + shift_ns)
            case.add_genuine(index, start, payloads, timestamp)
    return case


def settle(name, ppm, gains, delay, shift_ns, packets, burst, lag_samples, settle_by):
    case = sender_case(name, ppm, gains, delay, shift_ns, packets, burst)
    stop = max(case.starts) + (delay + 120) * 1000
    timeline = LateStartTimeline(case.config, case.packets, case.starts,
                                 lag_samples * ATTEMPT_CYCLES).run(stop)
    pairs = loop_pairs(case, timeline)
    ppm_of = [offset / WORD_ONE * 1e6 for _, _, offset in pairs]

    # The timestamps step 17,066,667 ps and the starts 17,066,666.7 ps.
    target = (PERIOD_PS / (PERIOD_NS * 1000) * (1 + ppm * 1e-6) - 1) * 1e6

    # first packet from which every word stays within the tolerance
    outside = [position for position, value in enumerate(ppm_of) if abs(value - target) > SETTLE_PPM]
    start = outside[-1] + 1 if outside else 0
    settled_at = pairs[start][0] if start < len(pairs) else None

    after = [position for position, pair in enumerate(pairs) if pair[0] >= burst + len(SETTLE_BURST)]
    late = [abs(value - target) for (index, _, _), value in zip(pairs, ppm_of) if index >= settle_by]
    problems = []
    if settled_at is None or settled_at > settle_by:
        problems.append(f"the word is not within {SETTLE_PPM:g} ppm of {target:+.2f} ppm from packet {settle_by} on"
                        + (f" (settled at packet {settled_at})" if settled_at is not None else ""))
    mean_error = sum(pairs[position][1] for position in after) / len(after)
    if abs(mean_error) > SETTLE_ERROR_PS:
        problems.append(f"the mean loop error after the burst is {mean_error:+.0f} ps, "
                        f"beyond {SETTLE_ERROR_PS} ps")
    return {
        "name": name, "shift_ns": shift_ns, "target": target, "pairs": pairs, "ppm": ppm_of,
        "settled_at": settled_at, "mean_error": mean_error, "first_error": pairs[0][1],
        "after_burst": max(abs(ppm_of[position] - target) for position in after),
        "from_settle_by": max(late) if late else 0.0,
        "problems": problems,
    }


def print_table(result, burst):
    print(f"{'packet':>7} {'word ppm':>9} {'error ps':>9}")
    last_lost = burst + len(SETTLE_BURST) - 1
    edges = {burst - 1, last_lost + 1, last_lost + 2}
    for (index, error, _), value in zip(result["pairs"], result["ppm"]):
        if index % TABLE_EVERY == 0 or index in edges or (index, error) == result["pairs"][-1][:2]:
            print(f"{index:7d} {value:+9.2f} {error:+9d}")

# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the recovery loop of the model to settling.")
    number = lambda text: int(text, 0)
    parser.add_argument("--kp", type=number, default=SETTLE_GAINS["loop_kp"])
    parser.add_argument("--ki", type=number, default=SETTLE_GAINS["loop_ki"])
    parser.add_argument("--delay", type=number, default=DEFAULTS["delay"], help="DELAY in us")
    parser.add_argument("--phases", type=number, default=1,
                        help="start phases per sender, the first packet sent k/N of a sample period later")
    parser.add_argument("--packets", type=number, default=SETTLE_PACKETS)
    parser.add_argument("--burst", type=number, default=SETTLE_BURST[0],
                        help="first of the 16 lost packets")
    parser.add_argument("--settle-by", type=number, default=SETTLE_BY,
                        help="packet from which every word must lie within the tolerance")
    parser.add_argument("--start-lag", type=number, default=0,
                        help="sample periods by which the first output is held back (2 as in the RTL)")
    parser.add_argument("--jobs", type=number, default=1)
    parser.add_argument("senders", nargs="*", default=list(SENDERS))
    options = parser.parse_args()
    if options.phases < 1 or not 1 <= options.jobs <= MAX_JOBS:
        parser.error(f"--phases must be 1 or more and --jobs 1 to {MAX_JOBS}")
    gains = {"loop_kp": options.kp, "loop_ki": options.ki}

    a, b, poles, natural, damping = derived(options.kp, options.ki)
    print(f"LOOP_KP {options.kp}, LOOP_KI {options.ki}: a = {a:.6f}, b = {b:.4e}, "
          f"poles {poles[0]:.5f} and {poles[1]:.5f}, natural frequency {natural:.5f} rad per packet, "
          f"damping {damping:.3f}")
    ripple = options.kp / 2 ** 8 * SAMPLE_PS / 2 / WORD_ONE * 1e6
    print(f"proportional ripple ±{ripple:.2f} ppm, leaving {SETTLE_PPM - ripple:.2f} ppm to the transient")
    for ppm in (+100, -100):
        transient = linear_transient(options.kp, options.ki, ppm, RTL_START_OFFSET_PS,
                                     max(options.packets, options.settle_by + 1))
        print(f"linear loop at {ppm:+d} ppm from a first error of +{RTL_START_OFFSET_PS} ps: "
              f"transient within 2.2 ppm from pair {within_from(transient, 2.2)}, "
              f"{transient[options.settle_by]:+.2f} ppm at pair {options.settle_by}")
    print(f"DELAY {options.delay} us, first output held back {options.start_lag} sample periods, "
          f"packets {options.burst} to {options.burst + len(SETTLE_BURST) - 1} lost of {options.packets}")
    print(f"settled: word within {SETTLE_PPM:g} ppm of the sender from packet {options.settle_by} on, "
          f"mean loop error after the burst within {SETTLE_ERROR_PS} ps")

    runs = [(name, SENDERS[name], gains, options.delay, phase * SAMPLE_PS / 1000 / options.phases,
             options.packets, options.burst, options.start_lag, options.settle_by)
            for name in options.senders for phase in range(options.phases)]
    with ProcessPoolExecutor(options.jobs) as pool:
        results = list(pool.map(settle, *zip(*runs)))

    problems = []
    for name in options.senders:
        own = [result for result in results if result["name"] == name]
        print(f"\n{name}: sender {own[0]['target']:+.2f} ppm, {len(own[0]['pairs'])} loop pairs")
        if len(own) == 1:
            print_table(own[0], options.burst)
        else:
            print(f"{'shift ns':>8} {'settled':>8} {'first ps':>9} {'from ' + str(options.settle_by):>10} "
                  f"{'after burst':>11} {'mean ps':>8}")
        for result in own:
            if len(own) > 1:
                print(f"{result['shift_ns']:8.2f} {str(result['settled_at']):>8} {result['first_error']:+9d} "
                      f"{result['from_settle_by']:10.2f} {result['after_burst']:11.2f} {result['mean_error']:+8.0f}")
            problems += [f"{name} at {result['shift_ns']:.2f} ns: {problem}" for problem in result["problems"]]
        settled = [result["settled_at"] for result in own if result["settled_at"] is not None]
        print(f"settled from packet {min(settled, default=None)} to {max(settled, default=None)}"
              f"{'' if len(settled) == len(own) else ', some not at all'}, "
              f"after the burst within {max(result['after_burst'] for result in own):.2f} ppm, "
              f"mean loop error {min(result['mean_error'] for result in own):+.0f} to "
              f"{max(result['mean_error'] for result in own):+.0f} ps")

    print()
    for problem in problems:
        print(problem)
    print("LOOP SETTLED" if not problems else "LOOP NOT SETTLED")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
