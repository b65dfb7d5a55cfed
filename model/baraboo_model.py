#!/usr/bin/env python3
# Baraboo reference model

import argparse
import pathlib
import sys

import taps as tables

INDEX_MOD = 1 << 24
WORD_MOD = INDEX_MOD >> 1
WINDOW_WORDS = 4096
BURST_SAMPLES = 2048
SEGMENT_SAMPLES = 256
SEGMENTS = 8
MARKER = 0xB5
SYMBOLS = 64

PHASOR = tables.phasor_table()
ANGLES = tables.angle_table()


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sin9(phase):
    quadrant = phase >> 7
    remainder = phase & 127
    if quadrant == 0:
        return PHASOR[remainder]
    if quadrant == 1:
        return PHASOR[128 - remainder]
    if quadrant == 2:
        return -PHASOR[remainder]
    return -PHASOR[128 - remainder]


# Phasor E(phase) as (cos, sin) for every 9-bit phase
PHASORS = [(sin9((phase + 128) % 512), sin9(phase)) for phase in range(512)]


def rot(x_i, x_q, cosine, sine):
    return rnd(x_i * cosine - x_q * sine, 11), rnd(x_i * sine + x_q * cosine, 11)


def segment_phase(frequency, n):
    theta = (frequency * (2 * n - 255)) % (1 << 17)
    return ((theta + 128) // 256) % 512


def segment_phasors(frequency):
    return [PHASORS[segment_phase(frequency, n)] for n in range(SEGMENT_SAMPLES)]


def cordic(x, y):
    big_x = 16 * x
    big_y = 16 * y
    angle = 0
    if big_x < 0:
        big_x = -big_x
        big_y = -big_y
        angle = 32768
    for step in range(len(ANGLES)):
        if big_y >= 0:
            big_x, big_y, angle = big_x + (big_y >> step), big_y - (big_x >> step), angle + ANGLES[step]
        else:
            big_x, big_y, angle = big_x - (big_y >> step), big_y + (big_x >> step), angle - ANGLES[step]
    return angle % 65536


def chips(code):
    return [-1 if (code >> m) & 1 else 1 for m in range(16)]


def replica(symbols, code, taps):
    """Replica p[n] as lists of I and Q parts for symbols 0..63 (bit 0 I, bit 1 Q)."""
    h = tables.tap_table(taps)
    chip = chips(code)
    chip_i = [(-1 if symbols[j >> 4] & 1 else 1) * chip[j & 15] for j in range(SYMBOLS * 16)]
    chip_q = [(-1 if symbols[j >> 4] & 2 else 1) * chip[j & 15] for j in range(SYMBOLS * 16)]
    half = taps // 2
    part_i = []
    part_q = []
    for n in range(BURST_SAMPLES):
        sum_i = 0
        sum_q = 0
        # Chip j meets tap n - 2j + TAPS/2, so j runs over one parity class of taps
        low = max(0, (n + half - taps + 2) // 2)
        high = min(SYMBOLS * 16 - 1, (n + half) // 2)
        for j in range(low, high + 1):
            t = n - 2 * j + half
            if 0 <= t < taps:
                sum_i += h[t] * chip_i[j]
                sum_q += h[t] * chip_q[j]
        part_i.append(sum_i)
        part_q.append(sum_q)
    return part_i, part_q


def rotated_replica(part_i, part_q, segment, frequency):
    """Replica rotator output u[n] of one segment at a frequency."""
    base = segment * SEGMENT_SAMPLES
    out_i = []
    out_q = []
    for n, (cosine, sine) in enumerate(segment_phasors(frequency)):
        u_i, u_q = rot(part_i[base + n], part_q[base + n], cosine, sine)
        out_i.append(u_i)
        out_q.append(u_q)
    return out_i, out_q


class Burst:
    """One burst as its seven words, with the lane state of an accepted burst."""

    def __init__(self, words, ready=0, entry=None):
        self.words = list(words)
        self.ready = ready
        self.entry = entry
        header = words[0]
        self.tag = (header >> 16) & 0xFF
        self.passes = (header >> 12) & 0xF
        self.start = words[1] & 0xFFFFFF
        self.w0 = signed(words[2], 16)
        self.symbols = [(words[3 + (q >> 4)] >> (2 * (q & 15))) & 3 for q in range(SYMBOLS)]
        self.accepted = False
        self.reason = 0
        self.lane = None
        self.replica_i = None
        self.replica_q = None
        self.gains = [(0, 0)] * SEGMENTS
        self.freqs = [self.w0] * SEGMENTS
        self.carried = self.w0
        self.passes_done = 0

    def load(self, code, taps):
        self.replica_i, self.replica_q = replica(self.symbols, code, taps)
        self.gains = [(0, 0)] * SEGMENTS
        self.freqs = [self.w0] * SEGMENTS
        self.carried = self.w0
        self.passes_done = 0

    def run_pass(self, window_i, window_q, base, gain_shift):
        """One pass over the eight segments; base is the window position of burst sample 0."""
        carried = self.carried
        step = carried
        for k in range(SEGMENTS):
            new_freq = carried if k < 2 else step
            old_freq = self.freqs[k]
            gain_i, gain_q = self.gains[k]
            start = base + k * SEGMENT_SAMPLES

            # Rotate the replica and correlate
            u_i, u_q = rotated_replica(self.replica_i, self.replica_q, k, new_freq)
            acc_i = 0
            acc_q = 0
            for n in range(SEGMENT_SAMPLES):
                r_i = window_i[start + n]
                r_q = window_q[start + n]
                acc_i += r_i * u_i[n] + r_q * u_q[n]
                acc_q += r_q * u_i[n] - r_i * u_q[n]

            # Update the gain
            new_i = sat(gain_i + (acc_i >> gain_shift))
            new_q = sat(gain_q + (acc_q >> gain_shift))

            # Subtract the new replica less the old one
            if new_freq == old_freq:
                rotation = None
            else:
                rotation = segment_phasors(old_freq - new_freq)
            for n in range(SEGMENT_SAMPLES):
                if rotation is None:
                    q_i = gain_i
                    q_q = gain_q
                else:
                    q_i, q_q = rot(gain_i, gain_q, *rotation[n])
                    q_i = sat(q_i)
                    q_q = sat(q_q)
                e_i = new_i - q_i
                e_q = new_q - q_q
                d_i = sat(rnd(u_i[n] * e_i - u_q[n] * e_q, 12))
                d_q = sat(rnd(u_i[n] * e_q + u_q[n] * e_i, 12))
                window_i[start + n] = sat(window_i[start + n] - d_i)
                window_q[start + n] = sat(window_q[start + n] - d_q)

            # Store and estimate the frequency from the last two segments
            self.gains[k] = (new_i, new_q)
            self.freqs[k] = new_freq
            if k >= 1:
                theta = cordic(*self.gains[k])
                theta_last = cordic(*self.gains[k - 1])
                total = self.freqs[k - 1] + self.freqs[k]
                unexplained = signed(theta - theta_last - 128 * total, 16)
                step = sat((128 * total + unexplained) >> 8)
        self.carried = step
        self.passes_done += 1

    def estimate_words(self):
        if not self.accepted:
            return [(self.tag << 56) | (1 << 52) | (self.reason << 51)] + [0] * 7
        words = []
        for k in range(SEGMENTS):
            gain_i, gain_q = self.gains[k]
            words.append((self.tag << 56) | (k << 53) | ((self.freqs[k] & 0xFFFF) << 32)
                         | ((gain_q & 0xFFFF) << 16) | (gain_i & 0xFFFF))
        return words

    def final_subtraction(self, segment):
        """rnd12(u(w_k) * g_k) of one segment, the order-free rule's term."""
        u_i, u_q = rotated_replica(self.replica_i, self.replica_q, segment, self.freqs[segment])
        gain_i, gain_q = self.gains[segment]
        return ([rnd(u_i[n] * gain_i - u_q[n] * gain_q, 12) for n in range(SEGMENT_SAMPLES)],
                [rnd(u_i[n] * gain_q + u_q[n] * gain_i, 12) for n in range(SEGMENT_SAMPLES)])


def window_tails(preset, count):
    """Tail index after each number of transferred samples, with evictions on demand."""
    tails = [preset]
    tail = preset
    for i in range(count):
        index = (preset + i) % INDEX_MOD
        if index % 2 == 0 and ((index >> 1) - (tail >> 1)) % WORD_MOD == WINDOW_WORDS:
            tail = ((tail | 1) + 1) % INDEX_MOD
        tails.append(tail)
    return tails


def in_window(preset, tails, transferred, start):
    """True if samples start to start + 2047 are all in the window after that many samples."""
    head = (preset + transferred) % INDEX_MOD
    tail = tails[transferred]
    count = (head - tail) % INDEX_MOD
    # A lower sample without its upper partner is not in the window yet
    if count > 0 and head & 1:
        count -= 1
    return (start - tail) % INDEX_MOD + BURST_SAMPLES <= count


class Config:
    FIELDS = ("preset", "code", "gain_shift", "lane_enable", "samples", "bursts", "residuals", "flags", "taps",
              "malformed", "rejected", "accepted")

    def __init__(self, **values):
        self.preset = 0
        self.code = 0x0B3D
        self.gain_shift = 15
        self.lane_enable = 1
        self.samples = 0
        self.bursts = 0
        self.residuals = 0
        self.flags = 0
        self.taps = 12
        self.malformed = 0
        self.rejected = 0
        self.accepted = 0
        for name, value in values.items():
            if name not in self.FIELDS:
                raise ValueError(f"unknown configuration field {name}")
            setattr(self, name, value)

    def words(self):
        values = [getattr(self, name) for name in self.FIELDS]
        return values + [0] * (16 - len(values))

    @classmethod
    def from_words(cls, words):
        if len(words) != 16:
            raise ValueError(f"config.hex has {len(words)} lines, not 16")
        return cls(**dict(zip(cls.FIELDS, words)))


class Result:
    def __init__(self):
        self.bursts = []
        self.entry_bursts = []
        self.estimates = []
        self.residual_i = []
        self.residual_q = []
        self.window_i = []
        self.window_q = []
        self.residuals = 0
        self.malformed = 0
        self.rejected = 0
        self.accepted = 0


def position(config, index):
    return (index - config.preset) % INDEX_MOD


def run_case(config, samples_i, samples_q, entries, on_pass=None):
    """Run a case untimed. entries is a list of (seven words, ready count)."""
    count = len(samples_i)
    tails = window_tails(config.preset, count)
    result = Result()
    lanes = [lane for lane in range(4) if (config.lane_enable >> lane) & 1]
    if not lanes:
        raise ValueError("LANE_EN enables no lane")
    next_lane = 0

    # Take words as the burst link does
    pending = None
    ready = 0
    for entry_index, (words, entry_ready) in enumerate(entries):
        ready = max(ready, entry_ready)
        if ready > count:
            raise ValueError(f"entry {entry_index} waits for {ready} samples, the case has {count}")
        result.entry_bursts.append(None)
        for word_index, word in enumerate(words):
            if pending is None:
                if word >> 24 != MARKER:
                    result.malformed += 1
                    continue
                if word_index != 0:
                    raise ValueError(f"entry {entry_index}: a header in word {word_index} would straddle entries")
                pending = [word]
                continue
            pending.append(word)
            if len(pending) == 7:
                burst = Burst(pending, ready, entry_index)
                pending = None
                result.entry_bursts[entry_index] = burst
                result.bursts.append(burst)

                # Judge acceptance at the start word
                if burst.passes == 0:
                    burst.reason = 1
                elif in_window(config.preset, tails, burst.ready, burst.start):
                    burst.accepted = True
                    burst.lane = lanes[next_lane]
                    next_lane = (next_lane + 1) % len(lanes)
                if burst.accepted:
                    result.accepted += 1
                else:
                    result.rejected += 1
        if pending is not None:
            raise ValueError(f"entry {entry_index} ends inside a burst")

    # Run passes round-robin in load order
    window_i = list(samples_i)
    window_q = list(samples_q)
    active = [burst for burst in result.bursts if burst.accepted]
    for burst in active:
        burst.load(config.code, config.taps)
    while True:
        progressed = False
        for burst in active:
            if burst.passes_done < burst.passes:
                burst.run_pass(window_i, window_q, position(config, burst.start), config.gain_shift)
                if on_pass is not None:
                    on_pass(burst, window_i, window_q)
                progressed = True
        if not progressed:
            break

    # Collect estimates and the evicted residuals
    for burst in result.entry_bursts:
        result.estimates.append(burst.estimate_words() if burst is not None else [0] * 8)
    result.residuals = (tails[count] - config.preset) % INDEX_MOD
    result.residual_i = window_i[:result.residuals]
    result.residual_q = window_q[:result.residuals]
    result.window_i = window_i
    result.window_q = window_q
    return result


def order_free_allowance(passes, gain):
    """The specification's order-free allowance of one burst's segment: (P - 1) (4 + floor(|g| / 256))."""
    return (passes - 1) * (4 + max(abs(gain[0]), abs(gain[1])) // 256)


def order_free_reference(config, samples_i, samples_q, bursts):
    """sat(input - sum of rnd12(u(w_k) g_k)), the passes that cover each sample and its allowance."""
    total_i = [0] * len(samples_i)
    total_q = [0] * len(samples_q)
    cover = [0] * len(samples_i)
    allowance = [0] * len(samples_i)
    for burst in bursts:
        if not burst.accepted:
            continue
        base = position(config, burst.start)
        for k in range(SEGMENTS):
            term_i, term_q = burst.final_subtraction(k)
            start = base + k * SEGMENT_SAMPLES
            for n in range(SEGMENT_SAMPLES):
                total_i[start + n] += term_i[n]
                total_q[start + n] += term_q[n]
                cover[start + n] += burst.passes
                allowance[start + n] += order_free_allowance(burst.passes, burst.gains[k])
    reference_i = [sat(x - t) for x, t in zip(samples_i, total_i)]
    reference_q = [sat(x - t) for x, t in zip(samples_q, total_q)]
    return reference_i, reference_q, cover, allowance


def order_free_check(config, samples_i, samples_q, result):
    """Largest difference a covering pass, and the samples beyond the specification's limit."""
    reference_i, reference_q, cover, allowance = order_free_reference(config, samples_i, samples_q, result.bursts)
    worst = 0.0
    misses = 0
    for position in range(len(samples_i)):
        difference = max(abs(result.window_i[position] - reference_i[position]),
                         abs(result.window_q[position] - reference_q[position]))
        if difference > allowance[position]:
            misses += 1
        if cover[position]:
            worst = max(worst, difference / cover[position])
    return worst, misses


# Case files

def read_hex(path, width):
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != width or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ValueError(f"{path}:{number}: not a {width}-digit hex word: {text!r}")
        values.append(int(text, 16))
    return values


def split_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_sample(part_i, part_q):
    return ((part_q & 0xFFFF) << 16) | (part_i & 0xFFFF)


def read_case(folder):
    config = Config.from_words(read_hex(folder / "config.hex", 8))
    samples = read_hex(folder / "samples.hex", 8)
    if len(samples) != config.samples:
        raise ValueError(f"{folder}: samples.hex has {len(samples)} samples, config says {config.samples}")
    words = read_hex(folder / "bursts.hex", 8)
    if len(words) != 8 * config.bursts:
        raise ValueError(f"{folder}: bursts.hex has {len(words)} lines, config says {config.bursts} bursts")
    entries = [(words[8 * b:8 * b + 7], words[8 * b + 7]) for b in range(config.bursts)]
    samples_i = [split_sample(word)[0] for word in samples]
    samples_q = [split_sample(word)[1] for word in samples]
    return config, samples_i, samples_q, entries


def check_case(folder):
    """Run the model on a case folder and compare with its expected files."""
    config, samples_i, samples_q, entries = read_case(folder)
    result = run_case(config, samples_i, samples_q, entries)
    failures = []
    estimates = read_hex(folder / "expect_est.hex", 16)
    model_estimates = [word for words in result.estimates for word in words]
    if estimates != model_estimates:
        bad = [i for i, (a, b) in enumerate(zip(estimates, model_estimates)) if a != b]
        failures.append(f"expect_est.hex differs from the model ({len(estimates)} against {len(model_estimates)} "
                        f"lines, first difference at word {bad[0] + 1 if bad else min(len(estimates), len(model_estimates)) + 1})")
    residuals = read_hex(folder / "expect_res.hex", 8)
    model_residuals = [pack_sample(i, q) for i, q in zip(result.residual_i, result.residual_q)]
    if residuals != model_residuals:
        bad = [i for i, (a, b) in enumerate(zip(residuals, model_residuals)) if a != b]
        failures.append(f"expect_res.hex differs from the model ({len(residuals)} against {len(model_residuals)} "
                        f"lines, first difference at word {bad[0] + 1 if bad else min(len(residuals), len(model_residuals)) + 1})")
    for name, value in (("residuals", result.residuals), ("malformed", result.malformed),
                        ("rejected", result.rejected), ("accepted", result.accepted)):
        if getattr(config, name) != value:
            failures.append(f"config {name} is {getattr(config, name)}, the model gives {value}")
    if config.flags & 1:
        worst, misses = order_free_check(config, samples_i, samples_q, result)
        print(f"  order-free rule: largest difference {worst:.2f} a pass of a covering burst")
        if misses:
            failures.append(f"{misses} samples miss the order-free rule")
    replicas = read_hex(folder / "replica.hex", 8)
    if len(replicas) != BURST_SAMPLES * config.bursts:
        failures.append(f"replica.hex has {len(replicas)} lines, not {BURST_SAMPLES * config.bursts}")
    else:
        for entry_index, burst in enumerate(result.entry_bursts):
            if burst is None:
                continue
            if burst.replica_i is None:
                burst.load(config.code, config.taps)
            expected = [pack_sample(i, q) for i, q in zip(burst.replica_i, burst.replica_q)]
            if replicas[BURST_SAMPLES * entry_index:BURST_SAMPLES * (entry_index + 1)] != expected:
                failures.append(f"replica.hex differs from the model for entry {entry_index}")
    return result, failures


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on case folders and compare")
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failed = 0
    for folder in args.cases:
        print(f"model: {folder}", flush=True)
        try:
            result, failures = check_case(folder)
        except (OSError, ValueError) as error:
            failures = [str(error)]
            result = None
        for failure in failures:
            print(f"  FAIL {failure}")
        if failures:
            failed += 1
        else:
            print(f"  PASS {result.accepted} accepted, {result.rejected} rejected, {result.malformed} malformed, "
                  f"{result.residuals} residuals")
    print(f"model: {len(args.cases) - failed} of {len(args.cases)} cases agree")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
