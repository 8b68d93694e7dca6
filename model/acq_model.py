#!/usr/bin/env python3
"""Bit-exact model of Pagosa-ACQ."""

import argparse
import sys
from fractions import Fraction

import numpy as np

N = 256
WORD_MIN = -2048
WORD_MAX = 2047


# Rounding and saturation

def rhe(v, k):
    v = np.asarray(v, dtype=np.int64)
    return (v + (1 << (k - 1)) - 1 + ((v >> k) & 1)) >> k


def sat(v):
    return np.clip(np.asarray(v, dtype=np.int64), WORD_MIN, WORD_MAX)


def half(v):
    return sat(rhe(v, 1))


def mj(re, im):
    return sat(im), sat(-re)


def conj(re, im):
    return re, sat(-im)


def bitrev8(p):
    p = np.asarray(p, dtype=np.int64)
    r = np.zeros_like(p)
    for b in range(8):
        r |= ((p >> b) & 1) << (7 - b)
    return r


BITREV = bitrev8(np.arange(N))


# Twiddle table

def round_half_even(x):
    return np.rint(np.asarray(x, dtype=np.float64)).astype(np.int64)


def twiddle_table(sine_sign=-1):
    e = np.arange(N)
    angle = 2 * np.pi * e / N
    table_re = round_half_even(2048 * np.cos(angle))
    table_im = round_half_even(sine_sign * 2048 * np.sin(angle))
    # Entry 0 is never multiplied, because 2,048 does not fit the word.
    table_re[0] = 0
    table_im[0] = 0
    return table_re, table_im


def twiddle(re, im, e, table):
    table_re, table_im = table
    wr = table_re[e]
    wi = table_im[e]
    out_re = sat(rhe(re * wr - im * wi, 11))
    out_im = sat(rhe(re * wi + im * wr, 11))
    bypass = e == 0
    return np.where(bypass, re, out_re), np.where(bypass, im, out_im)


def twiddle_exponents():
    exponents = []
    for m in range(3):
        n = N >> (2 * m)
        i = np.arange(n // 4)
        stage = np.zeros((N // n, 2, 2, n // 4), dtype=np.int64)
        for k1 in range(2):
            for k2 in range(2):
                stage[:, k1, k2, :] = i * (k1 + 2 * k2) * (N // n)
        exponents.append(stage.reshape(N))
    return exponents


EXPONENTS = twiddle_exponents()


# Transform

class Exact:
    """12-bit arithmetic of the hardware."""

    def __init__(self, sine_sign=-1):
        self.table = twiddle_table(sine_sign)

    def half(self, v):
        return half(v)

    def mj(self, re, im):
        return mj(re, im)

    def twiddle(self, re, im, e):
        return twiddle(re, im, e, self.table)

    def conj(self, re, im):
        return conj(re, im)


class Floating:
    """Same flow graph with rounding and saturation switched off."""

    def __init__(self, sine_sign=-1):
        self.sine_sign = sine_sign

    def half(self, v):
        return v / 2

    def mj(self, re, im):
        return im, -re

    def twiddle(self, re, im, e):
        angle = 2 * np.pi * e / N
        wr = np.cos(angle)
        wi = self.sine_sign * np.sin(angle)
        return re * wr - im * wi, re * wi + im * wr

    def conj(self, re, im):
        return re, -im


def butterfly(arith, a, c):
    (ar, ai), (cr, ci) = a, c
    return (arith.half(ar + cr), arith.half(ai + ci)), (arith.half(ar - cr), arith.half(ai - ci))


def fft(re, im, arith=None):
    """Forward transform of the last axis, output in bit-reversed order."""
    if arith is None:
        arith = Exact()
    re = np.array(re)
    im = np.array(im)
    lead = re.shape[:-1]

    for m in range(4):
        n = N >> (2 * m)

        # BF2I
        re = re.reshape(lead + (N // n, 2, n // 2))
        im = im.reshape(lead + (N // n, 2, n // 2))
        upper, lower = butterfly(arith, (re[..., 0, :], im[..., 0, :]), (re[..., 1, :], im[..., 1, :]))
        re = np.stack([upper[0], lower[0]], axis=-2)
        im = np.stack([upper[1], lower[1]], axis=-2)

        # BF2II with -j on the lower half
        re = re.reshape(lead + (N // n, 2, 2, n // 4))
        im = im.reshape(lead + (N // n, 2, 2, n // 4))
        out_re = []
        out_im = []
        for h in range(2):
            a = (re[..., h, 0, :], im[..., h, 0, :])
            c = (re[..., h, 1, :], im[..., h, 1, :])
            if h == 1:
                c = arith.mj(*c)
            upper, lower = butterfly(arith, a, c)
            out_re.append(np.stack([upper[0], lower[0]], axis=-2))
            out_im.append(np.stack([upper[1], lower[1]], axis=-2))
        re = np.stack(out_re, axis=-3).reshape(lead + (N,))
        im = np.stack(out_im, axis=-3).reshape(lead + (N,))

        # twiddles after stages 2, 4 and 6
        if m < 3:
            re, im = arith.twiddle(re, im, EXPONENTS[m])

    return re, im


def fft_in_place(x, table):
    """Plain loop over the flow graph, one frame of Python ints, to cross-check fft()."""
    x = [(int(re), int(im)) for re, im in x]

    def scalar_half(v):
        return int(half(v))

    def add(a, c):
        return scalar_half(a[0] + c[0]), scalar_half(a[1] + c[1])

    def sub(a, c):
        return scalar_half(a[0] - c[0]), scalar_half(a[1] - c[1])

    for m in range(4):
        n = N >> (2 * m)
        for b in range(0, N, n):
            for i in range(n // 2):
                a, c = x[b + i], x[b + i + n // 2]
                x[b + i], x[b + i + n // 2] = add(a, c), sub(a, c)
            for h in range(2):
                base = b + h * n // 2
                for i in range(n // 4):
                    a, c = x[base + i], x[base + i + n // 4]
                    if h == 1:
                        c = tuple(int(v) for v in mj(*c))
                    x[base + i], x[base + i + n // 4] = add(a, c), sub(a, c)
            if m < 3:
                for k1 in range(2):
                    for k2 in range(2):
                        for i in range(n // 4):
                            j = b + k1 * n // 2 + k2 * n // 4 + i
                            e = i * (k1 + 2 * k2) * (N // n)
                            x[j] = tuple(int(v) for v in twiddle(x[j][0], x[j][1], e, table))
    return x


def ifft(re, im, arith=None):
    if arith is None:
        arith = Exact()
    re, im = arith.conj(re, im)
    re, im = fft(re, im, arith)
    return arith.conj(re, im)


# Code multiply

def code_multiply(xr, xi, cr, ci):
    xr, xi, cr, ci = (np.asarray(v, dtype=np.int64) for v in (xr, xi, cr, ci))
    return sat(rhe(xr * cr + xi * ci, 11)), sat(rhe(xi * cr - xr * ci, 11))


# Snapshot stream

BEATS = 256
DOPPLER_ORDER = (0, 1, -1, 2, -2, 3, -3, -4)
LIST_DEPTH = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_beat(tdata):
    """Samples 2n and 2n+1 of one beat as ((I, Q), (I, Q))."""
    return ((signed(tdata, 8), signed(tdata >> 8, 8)),
            (signed(tdata >> 16, 8), signed(tdata >> 24, 8)))


class Snapshot:
    def __init__(self, index):
        self.index = index
        self.user = index % 4
        self.batch = (index // 4) % 64
        self.re = np.zeros(2 * BEATS, dtype=np.int64)
        self.im = np.zeros(2 * BEATS, dtype=np.int64)
        self.short = False
        self.long = False

    @property
    def error(self):
        return self.short or self.long


def parse_stream(beats):
    """Split (tlast, tdata) beats into snapshots.

    A partial snapshot at the end of the list is dropped, since the engine
    would still be waiting for the rest of it.
    """
    snapshots = []
    current = None
    count = 0
    discarding = False
    for tlast, tdata in beats:
        if discarding:
            discarding = not tlast
            continue
        if current is None:
            current = Snapshot(len(snapshots))
            count = 0
        samples = unpack_beat(tdata)
        for lane in range(2):
            current.re[2 * count + lane] = samples[lane][0]
            current.im[2 * count + lane] = samples[lane][1]
        count += 1

        # Early tlast leaves the rest of the snapshot at zero.
        if tlast and count < BEATS:
            current.short = True
        elif count == BEATS and not tlast:
            current.long = True
            discarding = True
        if tlast or count == BEATS:
            snapshots.append(current)
            current = None
    return snapshots


# Correlation and fold

def code_word(re, im):
    return ((int(im) & 0xFFF) << 16) | (int(re) & 0xFFF)


def split_code_word(word):
    return signed(word, 12), signed(word >> 16, 12)


def correlate(snapshot, code_re, code_im, arith=None, multiply=code_multiply):
    """Candidates of one user in sorter order: arrays over (bin, position)."""
    if arith is None:
        arith = Exact()

    # forward frames FA and FB, stored by bin
    halves_re = snapshot.re.reshape(2, N) * 16
    halves_im = snapshot.im.reshape(2, N) * 16
    spectrum_re, spectrum_im = fft(halves_re, halves_im, arith)
    spectrum_re = spectrum_re[:, BITREV]
    spectrum_im = spectrum_im[:, BITREV]

    # rotation and code multiply, frames IA(d) and IB(d)
    k = np.arange(N)
    frames_re = np.zeros((len(DOPPLER_ORDER), 2, N), dtype=np.int64)
    frames_im = np.zeros((len(DOPPLER_ORDER), 2, N), dtype=np.int64)
    for slot, d in enumerate(DOPPLER_ORDER):
        rotated = (k + d) % N
        frames_re[slot], frames_im[slot] = multiply(
            spectrum_re[:, rotated], spectrum_im[:, rotated], code_re, code_im)
    out_re, out_im = ifft(frames_re, frames_im, arith)

    # fold
    a_re, b_re = out_re[:, 0], out_re[:, 1]
    a_im, b_im = out_im[:, 0], out_im[:, 1]
    sum_magnitude = ((a_re + b_re) ** 2 + (a_im + b_im) ** 2) >> 2
    difference_magnitude = ((a_re - b_re) ** 2 + (a_im - b_im) ** 2) >> 2
    hypothesis = (difference_magnitude > sum_magnitude).astype(np.int64)
    magnitude = np.where(hypothesis == 1, difference_magnitude, sum_magnitude)
    return magnitude, hypothesis, sum_magnitude, difference_magnitude


# Peak sorter

def peak_list(magnitude, hypothesis, depth=LIST_DEPTH):
    """Strict insertion in arrival order, starting from all-zero entries."""
    entries = [(0, 0, 0, 0)] * depth
    for slot, d in enumerate(DOPPLER_ORDER):
        for p in range(N):
            value = int(magnitude[slot, p])
            if value <= entries[-1][0]:
                continue
            rank = next(r for r, entry in enumerate(entries) if entry[0] < value)
            entries.insert(rank, (value, int(BITREV[p]), d, int(hypothesis[slot, p])))
            entries.pop()
    return entries


# Report beats

# Bits 39:38 and 63:53 are zero.
RESERVED_MASK = (0x7FF << 53) | (0x3 << 38)


def report_beat(entry, error, user, batch, rank):
    value, lag, d, hypothesis = entry
    return (value & 0xFFFFFF) | (lag << 24) | ((d & 0xF) << 32) | (hypothesis << 36) \
        | (int(error) << 37) | (user << 40) | (batch << 42) | (rank << 48)


def decode_report_beat(beat):
    return {
        "magnitude": beat & 0xFFFFFF,
        "lag": (beat >> 24) & 0xFF,
        "bin": signed(beat >> 32, 4),
        "hypothesis": (beat >> 36) & 1,
        "error": (beat >> 37) & 1,
        "user": (beat >> 40) & 3,
        "batch": (beat >> 42) & 0x3F,
        "rank": (beat >> 48) & 0x1F,
    }


class Report:
    def __init__(self, snapshot, entries):
        self.snapshot = snapshot
        self.entries = entries
        self.beats = [report_beat(entry, snapshot.error, snapshot.user, snapshot.batch, rank)
                      for rank, entry in enumerate(entries)]


def run_engine(beats, code_words, arith=None, multiply=code_multiply):
    """Reports of every complete snapshot in the stream, in processing order."""
    code_words = np.asarray(code_words).reshape(4, N)
    reports = []
    for snapshot in parse_stream(beats):
        pairs = [split_code_word(int(word)) for word in code_words[snapshot.user]]
        code_re = np.array([pair[0] for pair in pairs], dtype=np.int64)
        code_im = np.array([pair[1] for pair in pairs], dtype=np.int64)
        magnitude, hypothesis, _, _ = correlate(snapshot, code_re, code_im, arith, multiply)
        reports.append(Report(snapshot, peak_list(magnitude, hypothesis)))
    return reports


def report_stall(edges):
    """STATUS[4] after each clk edge, from (tvalid, tready, core reset) at that edge.

    An edge that sees a beat offered and not taken sets the bit, and only the core reset
    clears it, so the register reset leaves it alone."""
    bit = 0
    trace = []
    for tvalid, tready, core_reset in edges:
        if core_reset:
            bit = 0
        elif tvalid and not tready:
            bit = 1
        trace.append(bit)
    return trace


# Self-test

def check(results, name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def selftest(sine_sign=-1):
    results = []
    rng = np.random.default_rng(2026)

    got = rhe([3, 5, -1, -3, 6, -6, 7], 1).tolist()
    values = np.concatenate([rng.integers(-1 << 23, 1 << 23, 2000), np.arange(-8, 9) * 1024])
    wrong = sum(int(rhe(v, 11)) != round(Fraction(int(v), 2048)) for v in values)
    check(results, "rhe", got == [2, 2, 0, -2, 3, -3, 4] and wrong == 0,
          f"k = 1 gives {got}, k = 11 differs from exact rounding in {wrong} of {len(values)}")

    table_re, table_im = twiddle_table(sine_sign)
    used = np.unique(np.concatenate(EXPONENTS))
    in_range = np.all(np.abs(table_re[used]) <= 2048) and table_re[used].max() <= WORD_MAX
    in_range = in_range and table_im[used].min() >= WORD_MIN and table_im[used].max() <= WORD_MAX
    check(results, "twiddle range", bool(in_range and used.max() == 189),
          f"exponents {used.min()} to {used.max()}, cos {table_re[used].min()} to {table_re[used].max()}, "
          f"sin {table_im[used].min()} to {table_im[used].max()}")

    x = rng.standard_normal((16, N)) + 1j * rng.standard_normal((16, N))
    re, im = fft(x.real, x.imag, Floating(sine_sign))
    error = np.abs(re + 1j * im - (np.fft.fft(x) / N)[:, BITREV]).max()
    check(results, "floating forward against numpy.fft.fft/256", error < 1e-12, f"max error {error:.3g}")

    re, im = ifft(x.real, x.imag, Floating(sine_sign))
    error = np.abs(re + 1j * im - np.fft.ifft(x)[:, BITREV]).max()
    check(results, "floating inverse against numpy.fft.ifft", error < 1e-12, f"max error {error:.3g}")

    xr = rng.integers(-1024, 1024, (16, N))
    xi = rng.integers(-1024, 1024, (16, N))
    re, im = fft(xr, xi, Exact(sine_sign))
    error = np.abs(re + 1j * im - (np.fft.fft(xr + 1j * xi) / N)[:, BITREV]).max()
    check(results, "exact forward within 2 LSB of the DFT", error < 2.0, f"max error {error:.3f} LSB")

    re, im = ifft(xr, xi, Exact(sine_sign))
    error = np.abs(re + 1j * im - np.fft.ifft(xr + 1j * xi)[:, BITREV]).max()
    check(results, "exact inverse within 2 LSB of the IDFT", error < 2.0, f"max error {error:.3f} LSB")

    loud = rng.choice([WORD_MIN, WORD_MIN + 1, 0, WORD_MAX], (4, 2, N))
    loud[1] = rng.integers(WORD_MIN, WORD_MAX + 1, (2, N))
    arith = Exact(sine_sign)
    mismatches = 0
    for frame in loud:
        re, im = fft(frame[0], frame[1], arith)
        reference = fft_in_place(zip(frame[0], frame[1]), twiddle_table())
        mismatches += sum(int(re[p]) != reference[p][0] or int(im[p]) != reference[p][1] for p in range(N))
    batch_re, batch_im = fft(loud[:, 0], loud[:, 1], arith)
    for frame, re, im in zip(loud, batch_re, batch_im):
        single_re, single_im = fft(frame[0], frame[1], arith)
        mismatches += int(np.count_nonzero((re != single_re) | (im != single_im)))
    check(results, "vector fft against the plain flow-graph loop", mismatches == 0,
          f"{mismatches} of {2 * loud.shape[0] * N} outputs differ, single frames and a batch")

    beats = [(False, 0x7F80_0181)] * 255 + [(True, 0)]
    beats += [(False, 0x0101_0101)] * 10 + [(True, 0x0202_0202)]
    beats += [(False, 0)] * 256 + [(False, 0x0303_0303)] * 3 + [(True, 0)]
    beats += [(False, 0)] * 255 + [(True, 0)] + [(False, 0)] * 100
    snapshots = parse_stream(beats)
    got = [(s.user, s.short, s.long) for s in snapshots]
    lanes = [int(v) for v in (snapshots[0].re[0], snapshots[0].im[0], snapshots[0].re[1], snapshots[0].im[1])]
    filled = int(np.count_nonzero(snapshots[1].re))
    passed = got == [(0, False, False), (1, True, False), (2, False, True), (3, False, False)]
    passed = passed and lanes == [-127, 1, -128, 127] and filled == 22
    check(results, "stream parsing", passed, f"snapshots {got}, lanes {lanes}, nonzero after early tlast {filled}")

    magnitude = rng.integers(0, 6, (len(DOPPLER_ORDER), N))
    hypothesis = rng.integers(0, 2, (len(DOPPLER_ORDER), N))
    entries = peak_list(magnitude, hypothesis)
    order = sorted(((-int(magnitude[slot, p]), slot * N + p) for slot in range(len(DOPPLER_ORDER))
                    for p in range(N) if magnitude[slot, p] > 0))[:LIST_DEPTH]
    reference = [(-value, int(BITREV[index % N]), DOPPLER_ORDER[index // N], int(hypothesis.flat[index]))
                 for value, index in order]
    check(results, "peak list against a stable sort", entries == reference,
          f"top {entries[0]}, last {entries[-1]}")

    beat = report_beat((0xABCDEF, 200, -4, 1), True, 3, 45, 31)
    fields = decode_report_beat(beat)
    passed = fields == {"magnitude": 0xABCDEF, "lag": 200, "bin": -4, "hypothesis": 1,
                        "error": 1, "user": 3, "batch": 45, "rank": 31}
    widest = report_beat((0xFFFFFF, 255, -1, 1), True, 3, 63, 31)
    passed = passed and widest & RESERVED_MASK == 0 and widest | RESERVED_MASK == (1 << 64) - 1
    check(results, "report beat fields", passed, f"{beat:016x}, all fields set {widest:016x}")

    # The batch number wraps from 63 to 0 at user 256.
    snapshots = parse_stream([(index % BEATS == BEATS - 1, 0) for index in range(BEATS * 260)])
    picked = (0, 3, 4, 7, 8, 255, 256, 259)
    got = [(snapshots[index].user, snapshots[index].batch) for index in picked]
    beats = [Report(snapshots[index], [(0, 0, 0, 0)]).beats[0] for index in picked]
    decoded = [(fields["user"], fields["batch"]) for fields in map(decode_report_beat, beats)]
    expected = [(0, 0), (3, 0), (0, 1), (3, 1), (0, 2), (3, 63), (0, 0), (3, 0)]
    check(results, "batch numbering", len(snapshots) == 260 and got == expected and decoded == expected,
          f"users {picked} give (user, batch) {decoded}")

    full = np.full(N, WORD_MIN)
    re, im = fft(full, full, Exact(sine_sign))
    dc = (int(re[0]), int(im[0]))
    check(results, "DC of -2,048 saturates", dc == (WORD_MIN, WORD_MIN) and np.all(re[1:] == 0),
          f"bin 0 = {dc}")
    re, im = ifft(full, full, Exact(sine_sign))
    dc = (int(re[0]), int(im[0]))
    # The input conjugation turns -2,048 into 2,047, so lag 0 comes back one LSB short.
    check(results, "inverse of -2,048 saturates", dc == (WORD_MIN, -WORD_MAX) and np.all(re[1:] == 0),
          f"lag 0 = {dc}")

    # Beats taken at once, an idle edge with tready low, a one-edge stall, later beats,
    # the core reset, and a stall at the first edge after it
    edges = [(1, 1, 0), (0, 0, 0), (1, 0, 0), (1, 1, 0), (0, 1, 0), (0, 0, 1), (1, 1, 0), (1, 0, 0)]
    trace = report_stall(edges)
    check(results, "REPORT_STALL", trace == [0, 0, 1, 1, 1, 0, 0, 1], f"bit after each edge {trace}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--wrong-twiddle-sign", action="store_true",
                        help="flip the sine of the twiddle table to show that the self-test catches it")
    args = parser.parse_args()
    if not args.selftest:
        parser.print_help()
        return 0
    sine_sign = 1 if args.wrong_twiddle_sign else -1
    if not selftest(sine_sign):
        print("SELF-TEST FAILED", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
