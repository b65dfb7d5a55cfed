#!/usr/bin/env python3
# Baraboo test case generator

import argparse
import filecmp
import math
import pathlib
import random
import shutil
import sys
import tempfile

import baraboo_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

NOISE_SIGMA = 30.0
# Judgements at word 7's count must still hold this many samples later
READY_MARGIN = 512
# Samples after the last burst's end, beyond the window, so its residuals leave
TRAILING = 64

FLAG_ORDER_FREE = 1
FLAG_RESIDUAL_BACKPRESSURE = 2


def radians_to_units(radians):
    return radians * 65536 / (2 * math.pi)


class Plan:
    """A burst or a group of malformed words, as one entry of bursts.hex."""

    def __init__(self, **fields):
        self.__dict__.update(fields)


class CaseBuilder:
    def __init__(self, name, seed, preset=0, lane_enable=1, flags=0, code=0x0B3D, gain_shift=15, taps=12,
                 noise_sigma=NOISE_SIGMA):
        self.name = name
        self.rng = random.Random(seed)
        self.noise_sigma = noise_sigma
        self.config = model.Config(preset=preset, code=code, gain_shift=gain_shift, lane_enable=lane_enable,
                                   flags=flags, taps=taps)
        self.plans = []
        self.tag = 1

    # Random draws, from random() alone since its sequence is stable across Python versions

    def uniform(self, low, high):
        return low + (high - low) * self.rng.random()

    def integer(self, low, high):
        return low + min(high - low, int(self.rng.random() * (high - low + 1)))

    def gauss_pair(self, sigma):
        radius = sigma * math.sqrt(-2.0 * math.log(1.0 - self.rng.random()))
        angle = 2 * math.pi * self.rng.random()
        return radius * math.cos(angle), radius * math.sin(angle)

    # Entries

    def absolute(self, offset):
        return (self.config.preset + offset) % model.INDEX_MOD

    def complete_count(self, offset):
        """Samples to transfer until the word of burst sample 2047 is complete."""
        last = self.absolute(offset + model.BURST_SAMPLES - 1) | 1
        return model.position(self.config, last) + 1

    def burst(self, offset, passes=1, expect="accept", ready=None, frequency=None, w0_error=None,
              amplitude=None, exact=False, present=True):
        """Add a burst at sample offset from the preset.

        frequency is the true offset in units of 2*pi/65536 per sample and w0_error the error of the
        decoder's initial frequency. expect is accept, zero_passes, not_yet or evicted, and the
        generator asserts that the model agrees.
        """
        if passes == 0:
            expect = "zero_passes"
        if frequency is None:
            frequency = self.uniform(-1, 1) * radians_to_units(0.01)
        if w0_error is None:
            w0_error = self.uniform(-8, 8)
        if amplitude is None:
            amplitude = self.uniform(2000, 16000)
        plan = Plan(kind="burst", offset=offset, passes=passes, expect=expect, frequency=frequency,
                    w0=int(round(frequency + w0_error)), amplitude=amplitude, exact=exact, present=present,
                    phase=self.uniform(0, 2 * math.pi), symbols=[self.integer(0, 3) for _ in range(model.SYMBOLS)],
                    tag=self.tag, ready=ready if ready is not None else self.complete_count(offset),
                    reserved=self.integer(0, 0xFFF), start_high=self.integer(0, 0xFF),
                    frequency_high=self.integer(0, 0xFFFF))
        self.tag += 1
        self.plans.append(plan)
        return plan

    def malformed(self, ready=0):
        """Add seven words that lack the framing marker."""
        words = []
        for _ in range(7):
            marker = model.MARKER
            while marker == model.MARKER:
                marker = self.rng.choice((0x00, 0xFF, 0xB4, 0xB7, 0xA5, 0x35, 0x5B, self.integer(0, 255)))
            words.append((marker << 24) | self.integer(0, 0xFFFFFF))
        self.plans.append(Plan(kind="malformed", words=words, ready=ready))

    def words(self, plan):
        if plan.kind == "malformed":
            return plan.words
        header = (model.MARKER << 24) | (plan.tag << 16) | (plan.passes << 12) | plan.reserved
        start = (plan.start_high << 24) | self.absolute(plan.offset)
        frequency = (plan.frequency_high << 16) | (plan.w0 & 0xFFFF)
        symbol_words = []
        for word in range(4):
            value = 0
            for j in range(16):
                value |= plan.symbols[16 * word + j] << (2 * j)
            symbol_words.append(value)
        return [header, start, frequency] + symbol_words

    # Samples

    def synthesize(self, count):
        signal_i = [0.0] * count
        signal_q = [0.0] * count
        for plan in self.plans:
            if plan.kind != "burst" or not plan.present:
                continue
            part_i, part_q = model.replica(plan.symbols, self.config.code, self.config.taps)
            for n in range(model.BURST_SAMPLES):
                angle = plan.phase + 2 * math.pi * plan.frequency * (n - 1023.5) / 65536
                scale_i = plan.amplitude * math.cos(angle) / 4096
                scale_q = plan.amplitude * math.sin(angle) / 4096
                position = plan.offset + n
                if position < count:
                    signal_i[position] += part_i[n] * scale_i - part_q[n] * scale_q
                    signal_q[position] += part_i[n] * scale_q + part_q[n] * scale_i
        self.signal_i = signal_i
        self.signal_q = signal_q
        samples_i = []
        samples_q = []
        for position in range(count):
            noise_i, noise_q = self.gauss_pair(self.noise_sigma)
            samples_i.append(model.sat(math.floor(signal_i[position] + noise_i + 0.5)))
            samples_q.append(model.sat(math.floor(signal_q[position] + noise_q + 0.5)))
        return samples_i, samples_q

    def sample_count(self):
        ends = [plan.offset + model.BURST_SAMPLES for plan in self.plans if plan.kind == "burst"]
        ready = [plan.ready for plan in self.plans]
        return max(max(ends) + 2 * model.WINDOW_WORDS + TRAILING, max(ready) + TRAILING)

    # Checks of the plan against the model

    def check_decisions(self, result, count):
        tails = model.window_tails(self.config.preset, count)
        ready = 0
        for plan, burst in zip(self.plans, result.entry_bursts):
            ready = max(ready, plan.ready)
            if plan.kind == "malformed":
                if burst is not None:
                    raise AssertionError(f"{self.name}: malformed words formed a burst")
                continue
            outcome = "accept" if burst.accepted else ("zero_passes" if burst.reason else "window")
            wanted = {"accept": "accept", "zero_passes": "zero_passes", "not_yet": "window", "evicted": "window"}
            if outcome != wanted[plan.expect]:
                raise AssertionError(f"{self.name}: burst {plan.tag} is {outcome}, planned {plan.expect}")
            if plan.exact:
                continue
            # The decision must not depend on when the start word arrives
            for late in range(ready, min(count, ready + READY_MARGIN) + 1):
                if model.in_window(self.config.preset, tails, late, burst.start) != model.in_window(
                        self.config.preset, tails, ready, burst.start):
                    raise AssertionError(f"{self.name}: burst {plan.tag} changes its decision {late - ready} "
                                         f"samples after its ready count")

    def check_sharing(self, result):
        """Return True if two accepted bursts share a window word."""
        words = set()
        for burst in result.bursts:
            if not burst.accepted:
                continue
            first = model.position(self.config, burst.start) + (self.config.preset & 1)
            span = {(first + n) >> 1 for n in range(model.BURST_SAMPLES)}
            if words & span:
                return True
            words |= span
        return False

    # Output

    def build(self, folder):
        count = self.sample_count()
        samples_i, samples_q = self.synthesize(count)
        entries = [(self.words(plan), plan.ready) for plan in self.plans]
        self.config.samples = count
        self.config.bursts = len(entries)
        result = model.run_case(self.config, samples_i, samples_q, entries)
        self.check_decisions(result, count)
        sharing = self.check_sharing(result)
        if sharing != bool(self.config.flags & FLAG_ORDER_FREE):
            raise AssertionError(f"{self.name}: bursts {'share' if sharing else 'do not share'} words, "
                                 f"but the order-free flag is {self.config.flags & FLAG_ORDER_FREE}")
        self.config.residuals = result.residuals
        self.config.malformed = result.malformed
        self.config.rejected = result.rejected
        self.config.accepted = result.accepted
        for burst in result.bursts:
            if burst.replica_i is None:
                burst.load(self.config.code, self.config.taps)

        folder.mkdir(parents=True, exist_ok=True)
        header = [f"// {self.name}, written by model/gen_cases.py"]
        write_hex(folder / "config.hex", header, self.config.words(), 8)
        write_hex(folder / "samples.hex", header, [model.pack_sample(i, q) for i, q in zip(samples_i, samples_q)], 8)
        write_hex(folder / "bursts.hex", header, [word for words, ready in entries for word in words + [ready]], 8)
        write_hex(folder / "expect_est.hex", header, [word for words in result.estimates for word in words], 16)
        write_hex(folder / "expect_res.hex", header,
                  [model.pack_sample(i, q) for i, q in zip(result.residual_i, result.residual_q)], 8)
        replicas = []
        for burst in result.entry_bursts:
            if burst is None:
                replicas += [0] * model.BURST_SAMPLES
            else:
                replicas += [model.pack_sample(i, q) for i, q in zip(burst.replica_i, burst.replica_q)]
        write_hex(folder / "replica.hex", header, replicas, 8)
        return self.config, result


def write_hex(path, header, values, width):
    with open(path, "w") as stream:
        for line in header:
            stream.write(line + "\n")
        for value in values:
            stream.write(f"{value:0{width}x}\n")


# Cases

def spaced_offsets(builder, first, count, gap, parity):
    """Burst offsets gap apart or more, with absolute starts of the given parity."""
    offsets = []
    offset = first
    for _ in range(count):
        if (builder.absolute(offset) & 1) != parity:
            offset += 1
        offsets.append(offset)
        offset += model.BURST_SAMPLES + gap + builder.integer(0, 80)
    return offsets


def case_single_even():
    builder = CaseBuilder("single_even", 101)
    for offset in spaced_offsets(builder, 120, 6, 4, 0):
        builder.burst(offset)
    return builder


def case_single_odd():
    builder = CaseBuilder("single_odd", 102, preset=4097)
    for offset in spaced_offsets(builder, 75, 6, 4, 1):
        builder.burst(offset)
    return builder


def case_passes_freq():
    # Two bursts a lane, so that every lane's rotators and estimator run several passes bit for bit
    builder = CaseBuilder("passes_freq", 103, lane_enable=0xF)
    errors = (95, -70, 110, -40, 60, -120, 30, -85)
    for index, offset in enumerate(spaced_offsets(builder, 200, 8, 60, 0)):
        builder.burst(offset, passes=2 + (index % 3), w0_error=errors[index], amplitude=builder.uniform(6000, 14000))
    return builder


def case_small():
    # A short exact case for the reset runs
    builder = CaseBuilder("small", 110, lane_enable=0xF)
    for offset in spaced_offsets(builder, 150, 2, 40, 0):
        builder.burst(offset)
    return builder


def case_reject():
    builder = CaseBuilder("reject", 104)
    builder.burst(300)
    builder.malformed(ready=builder.plans[-1].ready)
    builder.burst(2600, passes=0)
    builder.burst(5000, passes=2)
    not_yet = builder.burst(7800, expect="not_yet", ready=builder.plans[-1].ready)
    builder.malformed(ready=not_yet.ready)
    builder.burst(10001)
    builder.burst(3000, expect="evicted", ready=builder.plans[-1].ready)
    builder.malformed(ready=builder.plans[-1].ready)
    builder.burst(14000)
    builder.burst(7701, expect="evicted", ready=builder.plans[-1].ready)
    builder.burst(13000, passes=0, ready=builder.plans[-1].ready, present=False)
    return builder


def case_wrap():
    builder = CaseBuilder("wrap", 105, preset=16775000)
    for offset in (1200, 3250, 5301, 7400):
        builder.burst(offset, passes=2 if offset == 5301 else 1)
    return builder


def case_wrap_odd():
    builder = CaseBuilder("wrap_odd", 106, preset=16776999)
    for offset in (10, 2100, 4301, 6500):
        builder.burst(offset, passes=2 if offset == 2100 else 1)
    return builder


def case_overlap():
    builder = CaseBuilder("overlap", 107, lane_enable=0x3, flags=FLAG_ORDER_FREE)
    builder.burst(1000, passes=2)
    builder.burst(1229, passes=2)
    return builder


def case_workload():
    builder = CaseBuilder("workload", 108, lane_enable=0xF, flags=FLAG_ORDER_FREE)
    for index in range(40):
        builder.burst(150 + 900 * index + builder.integer(-40, 40))
    return builder


def case_tail():
    builder = CaseBuilder("tail", 109, flags=FLAG_RESIDUAL_BACKPRESSURE)
    builder.burst(500)
    # Full window with its tail at the burst start, and the next sample would evict it
    start = 4000
    builder.burst(start, passes=2, ready=start + 2 * model.WINDOW_WORDS, exact=True)
    builder.burst(13000)
    return builder


def case_limits():
    # Noise at full scale clips most samples, and with GAIN_SHIFT 0 the gains saturate, so the subtractions
    # overflow the sample range. First frequencies at both ends of their range saturate the frequency estimate.
    # Every burst has one pass, since a later pass on saturated samples is outside the order-free rule.
    builder = CaseBuilder("limits", 111, preset=0x05A000, code=0x6A51, gain_shift=0, noise_sigma=25000.0)
    builder.burst(180, frequency=32767.0, w0_error=0.0)
    builder.burst(2301, frequency=-32768.0, w0_error=0.0)
    builder.burst(4420, frequency=-32768.0, w0_error=0.0)
    builder.burst(6601, frequency=32767.0, w0_error=0.0)
    return builder


def case_limits_passes():
    # The largest pass count, with first frequencies at both ends of their range
    builder = CaseBuilder("limits_passes", 112, preset=0x7FF000, code=0x0000, gain_shift=14)
    builder.burst(90, passes=15, frequency=-32768.0, w0_error=0.0)
    builder.burst(2211, passes=3, frequency=32767.0, w0_error=0.0)
    return builder


CASE_BUILDERS = {
    "single_even": case_single_even,
    "single_odd": case_single_odd,
    "passes_freq": case_passes_freq,
    "reject": case_reject,
    "wrap": case_wrap,
    "wrap_odd": case_wrap_odd,
    "overlap": case_overlap,
    "workload": case_workload,
    "tail": case_tail,
    "small": case_small,
    "limits": case_limits,
    "limits_passes": case_limits_passes,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    args = parser.parse_args()

    names = args.cases or list(CASE_BUILDERS)
    unknown = [name for name in names if name not in CASE_BUILDERS]
    if unknown:
        print(f"cases: unknown case {', '.join(unknown)}")
        return 1

    output = pathlib.Path(tempfile.mkdtemp()) if args.check else args.output
    failed = 0
    try:
        for name in names:
            print(f"cases: {name}", flush=True)
            config, result = CASE_BUILDERS[name]().build(output / name)
            print(f"  {config.samples} samples, {config.bursts} entries ({result.accepted} accepted, "
                  f"{result.rejected} rejected, {result.malformed} malformed words), {config.residuals} residuals",
                  flush=True)
            if args.check:
                for file_name in ("config.hex", "samples.hex", "bursts.hex", "expect_est.hex", "expect_res.hex",
                                  "replica.hex"):
                    committed = args.output / name / file_name
                    if not committed.exists() or not filecmp.cmp(committed, output / name / file_name,
                                                                 shallow=False):
                        print(f"  FAIL {committed} differs from the generator")
                        failed += 1
    finally:
        if args.check:
            shutil.rmtree(output)
    if args.check:
        print("cases: PASS" if not failed else f"cases: FAIL, {failed} files differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
