#!/usr/bin/env python3
# Baraboo model measurements

import argparse
import math
import sys

import baraboo_model as model
import gen_cases
import taps as tables

SPEC_TAPS_16 = [1, 4, -12, 12, 27, -63, -40, 284, 512, 284, -40, -63, 27, 12, -12, 4]
SPEC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
SPEC_P_LIMIT = 745
SPEC_U_LIMIT = 1055


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"  {'PASS' if condition else 'FAIL'} {text}", flush=True)
        if not condition:
            self.failures += 1


def ranges(args):
    checker = Checker()
    print("ranges: tables against the specification", flush=True)
    checker.expect(tables.tap_table(16) == SPEC_TAPS_16, f"taps for TAPS = 16: {tables.tap_table(16)}")
    checker.expect(tables.angle_table() == SPEC_ANGLES, f"CORDIC angles: {tables.angle_table()}")
    phasor = tables.phasor_table()
    checker.expect(phasor[0] == 0 and phasor[128] == 2047 and len(phasor) == 129, "phasor table ends at 0 and 2047")
    checker.expect(all(model.PHASORS[phase][1] == -model.PHASORS[(phase + 256) % 512][1] for phase in range(512)),
                   "sin9 is odd about half a turn")

    # Bound the replica by the larger parity class of each tap table
    print("ranges: replica |p|", flush=True)
    p_max = 0
    for taps in tables.TAPS_RANGE:
        h = tables.tap_table(taps)
        bound = max(sum(abs(x) for x in h[0::2]), sum(abs(x) for x in h[1::2]))
        p_max = max(p_max, bound)
        # Any chip sign pattern under the taps is some code, so the bound is reached
        print(f"    TAPS = {taps}: max |p| = {bound}")
    checker.expect(p_max <= SPEC_P_LIMIT, f"max |p| over TAPS 12 to 24 is {p_max}, limit {SPEC_P_LIMIT}")

    # Search every symbol pattern at every sample for the configured code
    code_max = 0
    for taps in tables.TAPS_RANGE:
        for pattern in range(4):
            symbols = [(pattern >> (q & 1)) & 1 for q in range(model.SYMBOLS)]
            part_i, _ = model.replica(symbols, 0x0B3D, taps)
            code_max = max(code_max, max(abs(x) for x in part_i))
    print(f"    CODE 0x0B3D: max |p| = {code_max} over TAPS 12 to 24 and every pair of adjacent symbols")

    # Extremes of a rotation lie at the corners of the input square, since rnd11 is monotonic
    print("ranges: rotator |u|", flush=True)
    for limit in (p_max, SPEC_P_LIMIT):
        u_max = 0
        for cosine, sine in model.PHASORS:
            for x_i in (-limit, limit):
                for x_q in (-limit, limit):
                    u_i, u_q = model.rot(x_i, x_q, cosine, sine)
                    u_max = max(u_max, abs(u_i), abs(u_q))
        print(f"    |p| <= {limit}: max |u| = {u_max}")
        if limit == SPEC_P_LIMIT:
            checker.expect(u_max <= SPEC_U_LIMIT, f"max |u| for |p| <= {limit} is {u_max}, limit {SPEC_U_LIMIT}")
            checker.expect(-2048 <= -u_max and u_max <= 2047, "u fits 12 bits")
            spec_u = u_max

    # Bound the correlation by full-scale samples aligned with the replica
    print("ranges: correlator C", flush=True)
    c_max = model.SEGMENT_SAMPLES * 2 * 32768 * spec_u
    checker.expect(c_max < 1 << 39, f"|C| <= {c_max} (2^{math.log2(c_max):.2f}), 40-bit limit 2^39")

    print("ranges: gain term g' - q", flush=True)
    term_max = 32767 - (-32768)
    checker.expect(term_max < 1 << 16, f"|g' - q| <= {term_max}, 17-bit limit 2^16")
    product = spec_u * (term_max + 1) * 2
    print(f"    |u (g' - q)| <= {product} (2^{math.log2(product):.2f}) before rnd12")

    # Random bursts through the model, with the ranges observed
    print(f"ranges: {args.trials} random bursts", flush=True)
    builder = gen_cases.CaseBuilder("ranges", 7001)
    seen_p = seen_u = 0
    for trial in range(args.trials):
        taps = tables.TAPS_RANGE[trial % len(tables.TAPS_RANGE)]
        code = builder.integer(0, 0xFFFF)
        symbols = [builder.integer(0, 3) for _ in range(model.SYMBOLS)]
        part_i, part_q = model.replica(symbols, code, taps)
        seen_p = max(seen_p, max(map(abs, part_i)), max(map(abs, part_q)))
        for segment in range(model.SEGMENTS):
            u_i, u_q = model.rotated_replica(part_i, part_q, segment, builder.integer(-32768, 32767))
            seen_u = max(seen_u, max(map(abs, u_i)), max(map(abs, u_q)))
    checker.expect(seen_p <= SPEC_P_LIMIT and seen_u <= SPEC_U_LIMIT,
                   f"random replicas: max |p| = {seen_p}, max |u| = {seen_u}")
    return checker.failures


def random_case(builder, overlap, lane_enable, gain_min, most_bursts):
    bursts = builder.integer(1, most_bursts)
    offset = 100
    for _ in range(bursts):
        passes = builder.integer(1, 4)
        builder.burst(offset, passes=passes, w0_error=builder.uniform(-100, 100),
                      amplitude=builder.uniform(gain_min, 16000))
        if overlap:
            offset += builder.integer(1, model.BURST_SAMPLES - 1)
        else:
            offset += model.BURST_SAMPLES + builder.integer(2, 300)
    builder.config.lane_enable = lane_enable
    count = max(plan.offset for plan in builder.plans) + model.BURST_SAMPLES + 64
    samples_i, samples_q = builder.synthesize(count)
    for plan in builder.plans:
        plan.ready = max(p.ready for p in builder.plans)
    entries = [(builder.words(plan), plan.ready) for plan in builder.plans]
    return samples_i, samples_q, entries


def bound(args):
    checker = Checker()
    print(f"bound: {args.trials} random cases from seed {args.seed}, 1 to {args.bursts} bursts of 1 to 4 passes, "
          f"gains {args.gain_min} to 16000", flush=True)
    worst = 0.0
    worst_raw = 0
    by_passes = {}
    by_gain = {}
    single_max = 0
    misses = 0
    for trial in range(args.trials):
        builder = gen_cases.CaseBuilder("bound", args.seed + trial)
        overlap = trial % 2 == 1
        samples_i, samples_q, entries = random_case(builder, overlap, 0x1 if trial % 4 < 2 else 0xF, args.gain_min,
                                                    args.bursts)
        builder.config.samples = len(samples_i)
        result = model.run_case(builder.config, samples_i, samples_q, entries)
        reference_i, reference_q, cover, allowance = model.order_free_reference(builder.config, samples_i,
                                                                                samples_q, result.bursts)
        for position in range(len(samples_i)):
            if not cover[position]:
                continue
            difference = max(abs(result.window_i[position] - reference_i[position]),
                             abs(result.window_q[position] - reference_q[position]))
            worst_raw = max(worst_raw, difference)
            if difference > allowance[position]:
                misses += 1
            worst = max(worst, difference / cover[position])
            by_passes[cover[position]] = max(by_passes.get(cover[position], 0), difference)
            if cover[position] == 1:
                single_max = max(single_max, difference)
        # Per burst, the largest difference against its largest gain
        for burst in result.bursts:
            base = model.position(builder.config, burst.start)
            top = max(math.hypot(*gain) for gain in burst.gains)
            bucket = int(top // 2000) * 2000
            for position in range(base, base + model.BURST_SAMPLES):
                if cover[position] == burst.passes:
                    difference = max(abs(result.window_i[position] - reference_i[position]),
                                     abs(result.window_q[position] - reference_q[position]))
                    by_gain[bucket] = max(by_gain.get(bucket, 0), difference / burst.passes)
        if (trial + 1) % 50 == 0:
            print(f"  {trial + 1} cases, worst {worst:.2f} per pass per burst, {worst_raw} in all", flush=True)
    print("  largest difference by passes covering a sample:")
    for passes in sorted(by_passes):
        print(f"    {passes:2d} passes: {by_passes[passes]:3d} ({by_passes[passes] / passes:.2f} a pass)")
    print("  largest difference a pass, one burst alone, by its largest gain |g|:")
    for bucket in sorted(by_gain):
        print(f"    {bucket:5d} to {bucket + 2000:5d}: {by_gain[bucket]:.2f}")
    checker.expect(single_max == 0, f"a single pass of one burst matches the rule exactly (largest {single_max})")
    checker.expect(misses == 0, f"{misses} samples beyond the specification's allowance, (P - 1) (4 + |g| / 256) "
                   f"a burst")
    return checker.failures


def change(args):
    """Search for the largest error one frequency change between passes leaves against the rule."""
    checker = Checker()
    rng = gen_cases.CaseBuilder("change", args.seed)
    print(f"change: {args.trials} draws of sample, frequencies, replica corner and gain phase, |g| = 16,000",
          flush=True)
    for part in (699, 745):
        worst = 0
        for _ in range(args.trials):
            n = rng.integer(0, model.SEGMENT_SAMPLES - 1)
            old = rng.integer(-300, 300)
            new = old + rng.rng.choice((1, -1, 2, -2, rng.integer(-120, 120)))
            if new == old:
                continue
            p_i = rng.rng.choice((part, -part))
            p_q = rng.rng.choice((part, -part))
            angle = rng.uniform(0, 2 * math.pi)
            gain_i = round(16000 * math.cos(angle))
            gain_q = round(16000 * math.sin(angle))

            # Subtracted on the earlier pass, at the old frequency
            u_i, u_q = model.rot(p_i, p_q, *model.PHASORS[model.segment_phase(old, n)])
            before_i = model.rnd(u_i * gain_i - u_q * gain_q, 12)
            before_q = model.rnd(u_i * gain_q + u_q * gain_i, 12)

            # Taken back on the later pass through the gain rotator, at the new frequency
            v_i, v_q = model.rot(p_i, p_q, *model.PHASORS[model.segment_phase(new, n)])
            q_i, q_q = model.rot(gain_i, gain_q, *model.PHASORS[model.segment_phase(old - new, n)])
            q_i = model.sat(q_i)
            q_q = model.sat(q_q)
            after_i = model.rnd(v_i * q_i - v_q * q_q, 12)
            after_q = model.rnd(v_i * q_q + v_q * q_i, 12)
            worst = max(worst, abs(before_i - after_i), abs(before_q - after_q))
        # A two-pass burst changes its frequency once, and the rule allows it one pass beyond the first
        print(f"    |p| = {part} in each part (|u| up to {round(part * math.sqrt(2))}): worst {worst}", flush=True)
        allowed = model.order_free_allowance(2, (16000, 0))
        checker.expect(worst <= allowed,
                       f"one frequency change at |p| = {part} leaves {worst}, a two-pass burst at |g| = 16,000 is "
                       f"allowed {allowed}")
    return checker.failures


def convergence(args):
    print("convergence: passes_freq, residual power a pass relative to the burst's power", flush=True)
    builder = gen_cases.CASE_BUILDERS["passes_freq"]()
    sweep(builder, show=True)
    print("convergence: pull-in against the error of w0 (one burst, 4 passes, gain 8,000)", flush=True)
    for error in (0, 40, 80, 100, 110, 120, 127, 135, 160, 200, 300):
        builder = gen_cases.CaseBuilder("pull_in", 5000 + error)
        builder.burst(200, passes=4, frequency=30.0, w0_error=float(error), amplitude=8000)
        levels, plan, burst = sweep(builder, show=False)[0]
        print(f"  w0 error {error:4d}: residual " + ", ".join(f"{level:6.1f}" for level in levels)
              + f" dB, final w {burst.freqs[0]} to {burst.freqs[-1]} (true {plan.frequency:.0f})")
    return 0


def sweep(builder, show):
    count = builder.sample_count()
    samples_i, samples_q = builder.synthesize(count)
    builder.config.samples = count
    entries = [(builder.words(plan), plan.ready) for plan in builder.plans]
    levels = {}

    def on_pass(burst, window_i, window_q):
        plan = builder.plans[burst.entry]
        base = model.position(builder.config, burst.start)
        signal = excess = 0.0
        for position in range(base, base + model.BURST_SAMPLES):
            signal += builder.signal_i[position] ** 2 + builder.signal_q[position] ** 2
            # The window less the noise and rounding that the input added to the burst
            left_i = window_i[position] - (samples_i[position] - builder.signal_i[position])
            left_q = window_q[position] - (samples_q[position] - builder.signal_q[position])
            excess += left_i ** 2 + left_q ** 2
        level = 10 * math.log10(excess / signal)
        levels.setdefault(burst.tag, []).append(level)
        if show:
            print(f"  burst {burst.tag} pass {burst.passes_done}: residual {level:6.1f} dB, w' "
                  f"{burst.freqs} (true {plan.frequency:.1f}, w0 {plan.w0})", flush=True)

    result = model.run_case(builder.config, samples_i, samples_q, entries, on_pass=on_pass)
    if show:
        noise = 2 * gen_cases.NOISE_SIGMA ** 2 * model.BURST_SAMPLES
        for plan in builder.plans:
            signal = sum(builder.signal_i[p] ** 2 + builder.signal_q[p] ** 2
                         for p in range(plan.offset, plan.offset + model.BURST_SAMPLES))
            print(f"  burst {plan.tag}: noise {10 * math.log10(noise / signal):6.1f} dB against the burst")
    return [(levels[b.tag], builder.plans[b.entry], b) for b in result.bursts]


def main():
    parser = argparse.ArgumentParser(description="Measure the model's ranges, order-free bound and convergence")
    parser.add_argument("measurement", choices=("ranges", "bound", "change", "convergence"))
    parser.add_argument("--trials", type=int, help="random draws (200 cases, or 400,000 draws for change)")
    parser.add_argument("--seed", type=int, default=9000)
    parser.add_argument("--gain-min", type=int, default=2000)
    parser.add_argument("--bursts", type=int, default=3)
    args = parser.parse_args()
    if args.trials is None:
        args.trials = 400000 if args.measurement == "change" else 200
    failures = {"ranges": ranges, "bound": bound, "change": change, "convergence": convergence}[args.measurement](args)
    print(f"{args.measurement}: {'PASS' if not failures else f'FAIL, {failures} checks'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
