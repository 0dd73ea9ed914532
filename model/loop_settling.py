#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# loop_settling.py  Recovery-loop settling of the bit-exact model
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from difrx_model import PERIOD_PS, WORD_ONE
from gen_vectors import (PERIOD_NS, SETTLE_BURST, SETTLE_BY, SETTLE_ERROR_PS,
                         SETTLE_GAINS, SETTLE_PPM, loop_pairs, settling, simulate)

SENDERS     = {"settle_fast": +100, "settle_slow": -100}
TABLE_EVERY = 250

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

# =============================================================================
# One sender
# =============================================================================

def settle(name, ppm, gains):
    case = settling(name, ppm, gains)
    pairs = loop_pairs(case, simulate(case))
    ppm_of = [offset / WORD_ONE * 1e6 for _, _, offset in pairs]

    # The timestamps step 17,066,667 ps and the starts 17,066,666.7 ps.
    target = (PERIOD_PS / (PERIOD_NS * 1000) * (1 + ppm * 1e-6) - 1) * 1e6

    # first packet from which every word stays within the tolerance
    outside = [position for position, value in enumerate(ppm_of) if abs(value - target) > SETTLE_PPM]
    start = outside[-1] + 1 if outside else 0
    settled_at = pairs[start][0] if start < len(pairs) else None

    after = [position for position, pair in enumerate(pairs) if pair[0] > SETTLE_BURST[-1]]
    mean_error = sum(pairs[position][1] for position in after) / len(after)
    spread = [abs(ppm_of[position] - target) for position in after]

    print(f"\n{name}: sender {target:+.2f} ppm, {len(pairs)} loop pairs, "
          f"packets {SETTLE_BURST[0]} to {SETTLE_BURST[-1]} lost")
    print(f"{'packet':>7} {'word ppm':>9} {'error ps':>9}")
    burst_edges = {SETTLE_BURST[0] - 1, SETTLE_BURST[-1] + 1, SETTLE_BURST[-1] + 2}
    for (index, error, _), value in zip(pairs, ppm_of):
        if index % TABLE_EVERY == 0 or index in burst_edges or (index, error) == pairs[-1][:2]:
            print(f"{index:7d} {value:+9.2f} {error:+9d}")

    problems = []
    if settled_at is None or settled_at > SETTLE_BY:
        problems.append(f"the word is not within {SETTLE_PPM:g} ppm of {target:+.2f} ppm from packet {SETTLE_BY} on"
                        + (f" (settled at packet {settled_at})" if settled_at is not None else ""))
    if abs(mean_error) > SETTLE_ERROR_PS:
        problems.append(f"the mean loop error after the burst is {mean_error:+.0f} ps, "
                        f"beyond {SETTLE_ERROR_PS} ps")
    print(f"settled from packet {settled_at}, after the burst within {max(spread):.2f} ppm, "
          f"mean loop error {mean_error:+.0f} ps")
    return problems

# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the recovery loop of the model to settling.")
    parser.add_argument("--kp", type=lambda text: int(text, 0), default=SETTLE_GAINS["loop_kp"])
    parser.add_argument("--ki", type=lambda text: int(text, 0), default=SETTLE_GAINS["loop_ki"])
    parser.add_argument("senders", nargs="*", default=list(SENDERS))
    options = parser.parse_args()

    a, b, poles, natural, damping = derived(options.kp, options.ki)
    print(f"LOOP_KP {options.kp}, LOOP_KI {options.ki}: a = {a:.6f}, b = {b:.4e}, "
          f"poles {poles[0]:.5f} and {poles[1]:.5f}, natural frequency {natural:.5f} rad per packet, "
          f"damping {damping:.3f}")
    print(f"settled: word within {SETTLE_PPM:g} ppm of the sender from packet {SETTLE_BY} on, "
          f"mean loop error after the burst within {SETTLE_ERROR_PS} ps")

    problems = []
    for name in options.senders:
        problems += [f"{name}: {problem}" for problem in settle(name, SENDERS[name], {
            "loop_kp": options.kp, "loop_ki": options.ki})]

    print()
    for problem in problems:
        print(problem)
    print("LOOP SETTLED" if not problems else "LOOP NOT SETTLED")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
