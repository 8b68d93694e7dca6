#!/usr/bin/env python3
"""Test vector generator for the Pagosa-ACQ testbench."""

import argparse
import os
import statistics
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model  # noqa: E402

N = model.N


# Uniform source
#
# The 52-bit LFSR, its taps and the output fields follow "Générateur de bruit
# blanc sur FPGA pour le test des performances des décodeurs LDPC" (white noise
# generator on FPGA for LDPC decoder testing), section 4.3.1. Every random number here comes from it rather than from numpy.random,
# whose streams may change between NumPy releases.

class Lfsr:
    WIDTH = 52
    MASK = (1 << 52) - 1

    def __init__(self, seed):
        # spread small seeds over the register
        self.state = (seed * 0x9E3779B97F4A7C15) & self.MASK or 1
        for _ in range(2 * self.WIDTH):
            self.step()

    def step(self):
        state = self.state
        feedback = ((state >> 51) ^ (state >> 50) ^ (state >> 48) ^ (state >> 45)) & 1
        self.state = ((state << 1) | feedback) & self.MASK

    def bits(self, count):
        # Shift in a fresh field for each draw, because neighbouring states
        # share all but one bit.
        for _ in range(count):
            self.step()
        return self.state & ((1 << count) - 1)

    def draw(self):
        """One 24-bit uniform word (bits 33 to 10) and a sign (bit 44)."""
        for _ in range(self.WIDTH):
            self.step()
        return (self.state >> 10) & 0xFFFFFF, (self.state >> 44) & 1

    def integers(self, bits, count):
        return np.array([self.bits(bits) for _ in range(count)], dtype=np.int64)


# Gaussian source
#
# Inverse-CDF lookup with a second table over the last step of the first, as
# in sections 3.3 to 3.5 of the same document. The tables hold the half-normal
# quantile at the centre of each step, in fixed point with 13 fraction bits.

class Gaussian:
    ADDRESS_BITS = 10
    FRACTION_BITS = 13

    def __init__(self, seed):
        self.lfsr = Lfsr(seed)
        size = 1 << self.ADDRESS_BITS
        normal = statistics.NormalDist()
        centres = (np.arange(size) + 0.5) / size
        main = [normal.inv_cdf(0.5 + 0.5 * c) for c in centres]
        tail = [normal.inv_cdf(0.5 + 0.5 * (size - 1 + c) / size) for c in centres]
        scale = 1 << self.FRACTION_BITS
        self.main = np.rint(np.array(main) * scale).astype(np.int64)
        self.tail = np.rint(np.array(tail) * scale).astype(np.int64)

    def sample(self):
        word, sign = self.lfsr.draw()
        address = word >> (24 - self.ADDRESS_BITS)
        if address == (1 << self.ADDRESS_BITS) - 1:
            value = self.tail[(word >> (24 - 2 * self.ADDRESS_BITS)) & ((1 << self.ADDRESS_BITS) - 1)]
        else:
            value = self.main[address]
        return -value if sign else value

    def normal(self, count):
        return np.array([self.sample() for _ in range(count)], dtype=np.float64) / (1 << self.FRACTION_BITS)


# File writers

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def pack_word(re, im):
    re = np.asarray(re, dtype=np.int64) & 0xFFF
    im = np.asarray(im, dtype=np.int64) & 0xFFF
    return (im << 12) | re


# Saturation counting

class CountingExact(model.Exact):
    """Exact arithmetic that also counts where each saturation fires."""

    def __init__(self):
        super().__init__()
        self.clips = {"half": 0, "mj": 0, "twiddle": 0, "conj": 0, "code": 0}
        self.largest = dict.fromkeys(self.clips, 0)

    def count(self, name, value):
        value = np.asarray(value)
        self.clips[name] += int(np.count_nonzero((value < model.WORD_MIN) | (value > model.WORD_MAX)))
        if value.size:
            self.largest[name] = max(self.largest[name], int(np.abs(value).max()))

    def half(self, v):
        self.count("half", model.rhe(v, 1))
        return super().half(v)

    def mj(self, re, im):
        self.count("mj", -np.asarray(re))
        return super().mj(re, im)

    def twiddle(self, re, im, e):
        table_re, table_im = self.table
        active = e != 0
        wr = table_re[e]
        wi = table_im[e]
        self.count("twiddle", np.where(active, model.rhe(re * wr - im * wi, 11), 0))
        self.count("twiddle", np.where(active, model.rhe(re * wi + im * wr, 11), 0))
        return super().twiddle(re, im, e)

    def conj(self, re, im):
        self.count("conj", -np.asarray(im))
        return super().conj(re, im)

    def multiply(self, xr, xi, cr, ci):
        self.count("code", model.rhe(xr * cr + xi * ci, 11))
        self.count("code", model.rhe(xi * cr - xr * ci, 11))
        return model.code_multiply(xr, xi, cr, ci)

    def summary(self):
        return ", ".join(f"{name} {count}" + (f" (up to {self.largest[name]:,})" if count else "")
                         for name, count in self.clips.items())


# Codes

def chip_sequence(seed):
    lfsr = Lfsr(seed)
    return 1 - 2 * lfsr.integers(1, N)


def code_spectrum(chips):
    spectrum = np.fft.fft(chips)
    scale = model.WORD_MAX / max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    re = np.rint(spectrum.real * scale).astype(np.int64)
    im = np.rint(spectrum.imag * scale).astype(np.int64)
    assert max(np.abs(re).max(), np.abs(im).max()) <= model.WORD_MAX
    return re, im


def code_words(spectra):
    return [model.code_word(re, im) for spectrum in spectra for re, im in zip(*spectrum)]


# Snapshots

class Plant:
    """What one snapshot carries."""

    def __init__(self, lag, d, flip, amplitude, sigma, phase=0.0):
        self.lag = lag
        self.d = d
        self.flip = flip
        self.amplitude = amplitude
        self.sigma = sigma
        self.phase = phase


def quantise(values):
    return np.clip(np.rint(values), -128, 127).astype(np.int64)


def signal_samples(chips, plant, noise):
    n = np.arange(2 * N)
    carrier = np.exp(1j * (2 * np.pi * plant.d * n / N + plant.phase))
    bits = np.where(n < N, 1, -1 if plant.flip else 1)
    clean = plant.amplitude * chips[(n - plant.lag) % N] * carrier * bits
    if plant.sigma:
        clean = clean + plant.sigma * (noise.normal(2 * N) + 1j * noise.normal(2 * N))
    return quantise(clean.real), quantise(clean.imag)


def beats_of(re, im, last=N - 1, missing_last=False):
    """Stream beats of one snapshot, cut short after beat `last` if it is below 255."""
    re = np.asarray(re) & 0xFF
    im = np.asarray(im) & 0xFF
    beats = []
    for beat in range(last + 1):
        low = int(re[2 * beat]) | int(im[2 * beat]) << 8
        high = int(re[2 * beat + 1]) | int(im[2 * beat + 1]) << 8
        tlast = beat == last and not missing_last
        beats.append((tlast, low | high << 16))
    return beats


# Case writer

def write_case(folder, beats, spectra_words):
    os.makedirs(folder, exist_ok=True)
    reports = model.run_engine(beats, spectra_words)
    snapshot_count = len(model.parse_stream(beats))
    write_hex(os.path.join(folder, "info.hex"), [len(beats), len(reports), snapshot_count], 8)
    write_hex(os.path.join(folder, "stream.hex"), [int(tlast) << 32 | tdata for tlast, tdata in beats], 9)
    write_hex(os.path.join(folder, "codes.hex"), spectra_words, 8)
    write_hex(os.path.join(folder, "expect.hex"), [beat for report in reports for beat in report.beats], 16)
    return reports


def summarise(name, reports, plants):
    print(f"{name}: {len(reports)} reports")
    print("  snap batch user err | planted lag bin hyp |  found lag bin hyp magnitude | next")
    misses = []
    for report, plant in zip(reports, plants):
        snapshot = report.snapshot
        best = report.entries[0]
        following = next((entry for entry in report.entries[1:]
                          if (entry[1], entry[2]) != (best[1], best[2])), (0, 0, 0, 0))
        if plant is None:
            planted = "      -   -   -"
            match = ""
        else:
            planted = f"{plant.lag:7d} {plant.d:+3d} {int(plant.flip):3d}"
            found = (best[1], best[2], best[3]) == (plant.lag, plant.d, int(plant.flip))
            match = "" if found else "  MISSED"
            if not found:
                misses.append((snapshot.index, plant))
        print(f"  {snapshot.index:4d} {snapshot.batch:5d} {snapshot.user:4d} {int(snapshot.error):3d} | {planted} | "
              f"{best[1]:6d} {best[2]:+3d} {best[3]:3d} {best[0]:9d} | {following[0]:d}{match}")
    return misses


# Cases

CODE_SEEDS = (0x51, 0x52, 0x53, 0x54)


def normal_stream(plants, chips, noise):
    beats = []
    for index, plant in enumerate(plants):
        re, im = signal_samples(chips[index % 4], plant, noise)
        beats.extend(beats_of(re, im))
    return beats


def make_workload(folder, chips, words):
    # The first batch is clean, so its peaks must come out at rank 0.
    plants = [
        Plant(17, 0, False, 80, 8, 0.3),
        Plant(200, 3, True, 80, 8, 1.9),
        Plant(93, -4, False, 80, 8, 4.0),
        Plant(141, -1, True, 80, 8, 5.5),
        Plant(255, 1, True, 64, 24, 2.2),
        Plant(0, -2, False, 64, 32, 0.9),
        Plant(64, 2, True, 48, 40, 3.7),
        Plant(128, -3, False, 40, 48, 6.1),
    ]
    beats = normal_stream(plants, chips, Gaussian(0x1001))
    reports = write_case(folder, beats, words)
    misses = summarise("workload", reports, plants)
    clean_misses = [index for index, plant in misses if plant.sigma <= 8]
    if clean_misses:
        raise SystemExit(f"workload: clean snapshots {clean_misses} not found at rank 0")


def make_reset(folder, chips, words):
    plants = [
        Plant(5, 2, False, 44, 20, 0.0),
        Plant(77, -2, True, 44, 20, 2.5),
        Plant(190, 0, True, 44, 20, 4.4),
        Plant(250, -4, False, 44, 20, 1.1),
    ]
    beats = normal_stream(plants, chips, Gaussian(0x1002))
    reports = write_case(folder, beats, words)
    summarise("reset", reports, plants)


def tone(bin_index, amplitude, phase):
    n = np.arange(2 * N)
    values = amplitude * np.exp(1j * (2 * np.pi * bin_index * n / N + phase))
    return quantise(values.real), quantise(values.imag)


def make_clip(folder, spectra, words):
    # Tones are driven far past full scale, so both components clip to a
    # square wave. The phase lines the tone up with the largest code component
    # (user 0) or a quarter turn off it (user 1), which drives the code-multiply
    # real part and then the imaginary part past 2,047, the latter then hitting
    # the conjugation at the inverse input as -2,048.
    snapshots = []
    for user, quarter in ((0, 0.0), (1, -np.pi / 2)):
        code_re, code_im = spectra[user]
        peak = int(np.argmax(np.maximum(np.abs(code_re), np.abs(code_im))))
        snapshots.append(tone(peak, 400, np.angle(code_re[peak] + 1j * code_im[peak]) + quarter))
    snapshots.append((np.full(2 * N, -128), np.full(2 * N, -128)))
    re, im = tone(5, 400, 0.4)
    flip = np.where(np.arange(2 * N) < N, 1, -1)
    snapshots.append((np.clip(re * flip, -128, 127), np.clip(im * flip, -128, 127)))

    beats = []
    for re, im in snapshots:
        beats.extend(beats_of(re, im))
    reports = write_case(folder, beats, words)
    summarise("clip", reports, [None] * len(reports))

    counter = CountingExact()
    model.run_engine(beats, words, counter, counter.multiply)
    print(f"  saturations: {counter.summary()}")
    silent = [name for name, count in counter.clips.items() if count == 0]
    if silent:
        raise SystemExit(f"clip: no saturation at {', '.join(silent)}")


def make_length(folder, chips, words):
    plants = [
        Plant(30, 1, False, 56, 16, 0.7),
        Plant(110, -1, False, 56, 16, 2.1),
        Plant(222, 2, True, 56, 16, 3.3),
        Plant(45, -3, False, 56, 16, 4.6),
        Plant(160, 0, True, 56, 16, 5.8),
        Plant(8, 3, False, 56, 16, 1.4),
        Plant(99, -4, False, 56, 16, 2.9),
        Plant(250, -2, False, 56, 16, 0.2),
    ]
    # Last beat of each snapshot, and whether its tlast is left out. Beat
    # 127 is the last of half A, where the fill starts with half B.
    endings = [(255, False), (100, False), (255, False), (200, False),
               (255, True), (255, False), (127, False), (255, False)]
    noise = Gaussian(0x1003)
    extra = Lfsr(0x1004)
    beats = []
    for index, (plant, (last, missing_last)) in enumerate(zip(plants, endings)):
        re, im = signal_samples(chips[index % 4], plant, noise)
        beats.extend(beats_of(re, im, last, missing_last))
        if missing_last:
            for count in range(6):
                beats.append((count == 5, extra.bits(32)))
    reports = write_case(folder, beats, words)
    summarise("length", reports, plants)

    flags = [(report.snapshot.short, report.snapshot.long) for report in reports]
    expected = [(last < 255, missing) for last, missing in endings]
    if flags != expected:
        raise SystemExit(f"length: snapshot flags {flags}, expected {expected}")


def tie_statistics(magnitude, hypothesis, sum_magnitude, difference_magnitude, entries):
    fold_ties = int(np.count_nonzero(sum_magnitude == difference_magnitude))
    top = entries[0][0]
    equal_top = [entry for entry in entries if entry[0] == top and top > 0]
    adjacent = sum(1 for first, second in zip(entries, entries[1:]) if first[0] == second[0] and first[0] > 0)
    return fold_ties, len(equal_top), len({entry[2] for entry in equal_top}), adjacent


def make_ties(folder, chips, spectra):
    # Users 0 and 2 get made-up code spectra. User 0 has only C[0], so a DC
    # snapshot gives a single-bin inverse input in bin 0 and the same value at
    # all 256 lags. User 2 has a flat spectrum, and an impulse in each half
    # gives a flat input spectrum, so every bin sees the same inverse input
    # and lag 0 ties across all eight bins.
    spectra = list(spectra)
    zeros = np.zeros(N, dtype=np.int64)
    dc_only = zeros.copy()
    dc_only[0] = 2047
    spectra[0] = (dc_only, zeros)
    spectra[2] = (np.full(N, 2047), zeros)
    words = code_words(spectra)

    # Half B equal to j times half A gives |A+B| = |A-B| at every lag, as long
    # as nothing saturates, since rounding half to even is odd-symmetric.
    def rotate(re, im):
        return np.concatenate([re[:N], -im[:N]]), np.concatenate([im[:N], re[:N]])

    dc_re, dc_im = rotate(np.full(2 * N, 120), np.full(2 * N, -90))
    impulse = np.zeros(2 * N, dtype=np.int64)
    impulse[[0, N]] = -128
    code_re, code_im = signal_samples(chips[3], Plant(70, 2, False, 90, 0, 1.0), None)
    code_re, code_im = rotate(np.clip(code_re, -127, 127), np.clip(code_im, -127, 127))
    snapshots = [
        (dc_re, dc_im),
        (np.zeros(2 * N, dtype=np.int64), np.zeros(2 * N, dtype=np.int64)),
        (impulse, impulse),
        (code_re, code_im),
    ]

    beats = []
    for re, im in snapshots:
        beats.extend(beats_of(re, im))
    reports = write_case(folder, beats, words)
    summarise("ties", reports, [None] * len(reports))

    print("  user  fold ties  equal to rank 0  their bins  equal neighbours")
    for report in reports:
        snapshot = report.snapshot
        code_re, code_im = spectra[snapshot.user]
        counter = CountingExact()
        candidates = model.correlate(snapshot, code_re, code_im, counter, counter.multiply)
        fold_ties, equal_top, bins, adjacent = tie_statistics(*candidates, report.entries)
        print(f"  {snapshot.user:4d} {fold_ties:10d} {equal_top:16d} {bins:11d} {adjacent:17d}")
        if snapshot.user in (0, 3) and fold_ties != len(model.DOPPLER_ORDER) * N:
            raise SystemExit(f"ties: user {snapshot.user} has only {fold_ties} fold ties ({counter.summary()})")


def make_fft_unit(folder, spectra):
    uniform = Lfsr(0x2001)
    noise = Gaussian(0x2002)

    def full_range():
        return uniform.integers(12, 2 * N).reshape(2, N) - 2048

    def pick(values):
        bits = int(np.log2(len(values)))
        return np.asarray(values)[uniform.integers(bits, 2 * N)].reshape(2, N)

    tone_re, tone_im = tone(5, 400, 0.4)
    samples = np.stack([quantise(20 * noise.normal(N)), quantise(20 * noise.normal(N))]) * 16
    samples[:, 0] = [127 * 16, -128 * 16]
    spectrum_re, spectrum_im = model.fft(samples[0], samples[1])
    product = model.code_multiply(spectrum_re[model.BITREV], spectrum_im[model.BITREV], *spectra[0])

    frames = [
        full_range(),
        np.stack([tone_re[:N], tone_im[:N]]) * 16,
        pick([-2048, -2047, 0, 2047]),
        samples,
        full_range(),
        np.full((2, N), -2048),
        pick([-2048, 2047]),
        np.stack(product),
    ]
    directions = [0, 0, 0, 0, 1, 1, 1, 1]

    os.makedirs(folder, exist_ok=True)
    counter = CountingExact()
    inputs = []
    outputs = []
    for frame, direction in zip(frames, directions):
        transform = model.ifft if direction else model.fft
        re, im = transform(frame[0], frame[1], counter)
        inputs.extend(pack_word(frame[0], frame[1]))
        outputs.extend(pack_word(re, im))
    write_hex(os.path.join(folder, "fft_in.hex"), inputs, 6)
    write_hex(os.path.join(folder, "fft_out.hex"), outputs, 6)
    write_hex(os.path.join(folder, "fft_dir.hex"), directions, 1)
    print(f"fft_unit: {len(frames)} frames, saturations {counter.summary()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    chips = [chip_sequence(seed) for seed in CODE_SEEDS]
    spectra = [code_spectrum(sequence) for sequence in chips]
    words = code_words(spectra)

    make_fft_unit(os.path.join(args.out, "fft_unit"), spectra)
    make_workload(os.path.join(args.out, "workload"), chips, words)
    make_clip(os.path.join(args.out, "clip"), spectra, words)
    make_length(os.path.join(args.out, "length"), chips, words)
    make_ties(os.path.join(args.out, "ties"), chips, spectra)
    make_reset(os.path.join(args.out, "reset"), chips, words)
    return 0


if __name__ == "__main__":
    sys.exit(main())
