#!/usr/bin/env python3
# PRACH reference model

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

MASK32 = 0xFFFFFFFF
POWER_MAX = 2**32 - 1
STREAMS = 4
ROOT_SLOTS = 16
SUBCARRIERS = 839
POINTS = 1024
DECIMATION = 192
OCCASION_WORDS = 64
UE_WORDS = 8

# Sine table
SIN = np.floor(32767 * np.sin(2 * np.pi * np.arange(POINTS) / POINTS) + 0.5).astype(np.int64)
COS = np.roll(SIN, -256)

# Filter taps
HALF_BAND = np.array([185, 0, -1773, 0, 9756, 16432, 9756, 0, -1773, 0, 185], np.int64)
CHANNEL_FIRST_HALF = [
    -8, -27, -21, 29, 81, 54, -70, -180, -113, 141, 348, 212,
    -258, -623, -376, 454, 1103, 675, -838, -2135, -1419, 2035, 6895, 10425,
]
CHANNEL = np.array(CHANNEL_FIRST_HALF + CHANNEL_FIRST_HALF[::-1], np.int64)


def rev5(position):
    result = 0
    for _ in range(5):
        result = (result << 2) | (position & 3)
        position >>= 2
    return result


REV5 = np.array([rev5(position) for position in range(POINTS)])
SUBCARRIER_BINS = (np.arange(SUBCARRIERS) - 419) % POINTS


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clamp16(value):
    return np.clip(value, -32768, 32767)


def clamped(value):
    return (value < -32768) | (value > 32767)


def signed16(word):
    return ((np.asarray(word, np.int64) & 0xFFFF) ^ 0x8000) - 0x8000


@dataclasses.dataclass
class UE:
    first: int
    length: int
    start: int
    gains: list


@dataclasses.dataclass
class Occasion:
    nco_words: list
    start_offset: int
    antenna_mask: int
    root_count: int
    cyclic_shift: int
    threshold: int
    scale: int
    roots: list
    seed: int
    noise_shift: int
    rotation: int
    length: int
    ues: list

    @property
    def antennas(self):
        return [antenna for antenna in range(STREAMS) if self.antenna_mask >> antenna & 1]

    @property
    def roots_used(self):
        return min(self.root_count, ROOT_SLOTS)


# Case files

def read_hex(path):
    return [int(token, 16) for token in pathlib.Path(path).read_text().split()]


def parse_occasion(block):
    ues = []
    for index in range(block[29]):
        ue = block[32 + UE_WORDS * index:32 + UE_WORDS * (index + 1)]
        ues.append(UE(first=ue[0], length=ue[1], start=ue[2], gains=list(ue[3:7])))
    return Occasion(
        nco_words=list(block[0:4]),
        start_offset=block[4] & 0xFFFF,
        antenna_mask=block[5] & 0xF,
        root_count=block[6] & 0x1F,
        cyclic_shift=block[7] & 0x3FF,
        threshold=block[8] & 0xFFFF,
        scale=block[9] & 0x3FF,
        roots=[word & 0x3FF for word in block[10:26]],
        seed=block[26],
        noise_shift=block[27],
        rotation=block[28],
        length=block[30],
        ues=ues,
    )


def parse_case(words):
    count = words[0]
    if len(words) < 1 + OCCASION_WORDS * count:
        raise ValueError(f"case holds {len(words)} words, {count} occasions need {1 + OCCASION_WORDS * count}")
    return [parse_occasion(words[1 + OCCASION_WORDS * index:1 + OCCASION_WORDS * (index + 1)])
            for index in range(count)]


def encode_occasion(occasion):
    words = list(occasion.nco_words) + [
        occasion.start_offset, occasion.antenna_mask, occasion.root_count,
        occasion.cyclic_shift, occasion.threshold, occasion.scale,
    ]
    words += list(occasion.roots) + [0] * (ROOT_SLOTS - len(occasion.roots))
    words += [occasion.seed, occasion.noise_shift, occasion.rotation, len(occasion.ues), occasion.length, 0]
    for ue in occasion.ues:
        words += [ue.first, ue.length, ue.start] + list(ue.gains) + [0]
    words += [0] * (OCCASION_WORDS - len(words))
    return [word & MASK32 for word in words]


# Noise generator

def xorshift_step(state):
    state = state ^ ((state << np.uint64(13)) & np.uint64(MASK32))
    state = state ^ (state >> np.uint64(17))
    return state ^ ((state << np.uint64(5)) & np.uint64(MASK32))


XORSHIFT_BLOCK = 1024


def xorshift_powers():
    images = np.uint64(1) << np.arange(32, dtype=np.uint64)
    powers = np.empty((XORSHIFT_BLOCK, 32), np.uint64)
    for step in range(XORSHIFT_BLOCK):
        images = xorshift_step(images)
        powers[step] = images
    return powers


XORSHIFT_POWERS = xorshift_powers()


def apply_linear(images, states):
    result = np.zeros((len(states), len(images)), np.uint64)
    for bit in range(32):
        selected = ((states >> np.uint64(bit)) & np.uint64(1)).astype(bool)
        result ^= np.where(selected[:, None], images[None, :, bit], np.uint64(0))
    return result


def xorshift_sequence(seeds, count):
    # Step each generator a block at a time through the map's powers,
    # because xorshift is linear over GF(2) and a sample loop is too slow
    blocks = -(-count // XORSHIFT_BLOCK)
    state = np.array(seeds, np.uint64)
    starts = np.empty((len(seeds), blocks), np.uint64)
    for block in range(blocks):
        starts[:, block] = state
        state = apply_linear(XORSHIFT_POWERS[-1:], state)[:, 0]
    states = apply_linear(XORSHIFT_POWERS, starts.reshape(-1))
    return states.reshape(len(seeds), -1)[:, :count]


# Stimulus

def stimulus(occasion, wave, streams):
    count = occasion.length
    real = np.zeros((len(streams), count), np.int64)
    imag = np.zeros((len(streams), count), np.int64)

    # Add noise
    if occasion.noise_shift < 16:
        seeds = [((occasion.seed + stream * 0x9E3779B9) & MASK32) or 1 for stream in streams]
        states = xorshift_sequence(seeds, 2 * count)
        top = signed16(states >> np.uint64(16))
        real += top[:, 0::2] >> occasion.noise_shift
        imag += top[:, 1::2] >> occasion.noise_shift

    # Add UEs
    wave_real = signed16(wave)
    wave_imag = signed16(np.asarray(wave, np.int64) >> 16)
    for ue in occasion.ues:
        span = min(count - ue.start, DECIMATION * ue.length)
        if span <= 0:
            continue
        held = ue.first + np.arange(span) // DECIMATION
        for row, stream in enumerate(streams):
            gain = ue.gains[stream]
            real[row, ue.start:ue.start + span] += (wave_real[held] * gain) >> 8
            imag[row, ue.start:ue.start + span] += (wave_imag[held] * gain) >> 8
    real = clamp16(real)
    imag = clamp16(imag)

    # Rotate by the input word
    if occasion.rotation:
        phase = (np.arange(count, dtype=np.uint64) * np.uint64(occasion.rotation)) & np.uint64(MASK32)
        index = (phase >> np.uint64(22)).astype(np.int64)
        cosine = COS[index]
        sine = SIN[index]
        real, imag = (clamp16(rnd(real * cosine + imag * sine, 15)),
                      clamp16(rnd(imag * cosine - real * sine, 15)))
    return real, imag


# NCO and mixer

def mix(real, imag, word):
    phase = (np.arange(real.shape[-1], dtype=np.uint64) * np.uint64(word)) & np.uint64(MASK32)
    index = (phase >> np.uint64(22)).astype(np.int64)
    cosine = COS[index]
    sine = SIN[index]
    return (clamp16(rnd(real * cosine - imag * sine, 15)),
            clamp16(rnd(real * sine + imag * cosine, 15)))


# Decimator

def cic(samples):
    # Integrate modulo 2**64 instead of 2**36; the comb output fits 36 bits,
    # so both give the same value
    total = samples.astype(np.uint64)
    for _ in range(4):
        total = np.cumsum(total, axis=-1, dtype=np.uint64)
    comb = total[..., 31::32]
    for _ in range(4):
        comb = np.diff(comb, axis=-1, prepend=np.uint64(0))
    return clamp16(rnd(comb.astype(np.int64), 20))


def fir(samples, taps, factor):
    rows = samples.reshape(-1, samples.shape[-1])
    length = rows.shape[-1]
    filtered = np.stack([np.convolve(row, taps)[:length] for row in rows])
    outputs = filtered[:, factor - 1::factor]
    return clamp16(rnd(outputs, 15)).reshape(samples.shape[:-1] + (-1,))


def decimate(samples):
    return fir(fir(cic(samples), HALF_BAND, 2), CHANNEL, 3)


# Capture

def capture(occasion, wave):
    streams = occasion.antennas
    if not streams:
        return {}
    real, imag = stimulus(occasion, wave, streams)
    for row, stream in enumerate(streams):
        real[row], imag[row] = mix(real[row], imag[row], occasion.nco_words[stream])
    real = decimate(real)
    imag = decimate(imag)
    first = occasion.start_offset
    if real.shape[-1] < first + POINTS:
        raise ValueError(f"{occasion.length} samples a stream do not reach decimated sample {first + POINTS - 1}")
    return {stream: (real[row, first:first + POINTS], imag[row, first:first + POINTS])
            for row, stream in enumerate(streams)}


# Transforms

def transform(real, imag, inverse, scale):
    batch = real.shape[:-1]
    saturated = np.zeros(batch, bool)
    for step in range(5):
        stride = 4 ** (4 - step)
        shift = 16 + ((scale >> (5 * inverse + step)) & 1)
        shape = batch + (POINTS // (4 * stride), 4, stride)
        x_real = real.reshape(shape)
        x_imag = imag.reshape(shape)

        # Butterfly
        a0r = x_real[..., 0, :] + x_real[..., 2, :]
        a0i = x_imag[..., 0, :] + x_imag[..., 2, :]
        a1r = x_real[..., 0, :] - x_real[..., 2, :]
        a1i = x_imag[..., 0, :] - x_imag[..., 2, :]
        b0r = x_real[..., 1, :] + x_real[..., 3, :]
        b0i = x_imag[..., 1, :] + x_imag[..., 3, :]
        b1r = x_real[..., 1, :] - x_real[..., 3, :]
        b1i = x_imag[..., 1, :] - x_imag[..., 3, :]
        if inverse:
            y1 = (a1r - b1i, a1i + b1r)
            y3 = (a1r + b1i, a1i - b1r)
        else:
            y1 = (a1r + b1i, a1i - b1r)
            y3 = (a1r - b1i, a1i + b1r)
        y_real = np.stack([a0r + b0r, y1[0], a0r - b0r, y3[0]], axis=-2)
        y_imag = np.stack([a0i + b0i, y1[1], a0i - b0i, y3[1]], axis=-2)

        # Twiddle and round
        exponent = (np.arange(4)[:, None] * np.arange(stride)[None, :] * (256 // stride)) % POINTS
        cosine = COS[exponent]
        sine = SIN[exponent] if inverse else -SIN[exponent]
        v_real = rnd(y_real * cosine - y_imag * sine, shift)
        v_imag = rnd(y_real * sine + y_imag * cosine, shift)
        saturated |= (clamped(v_real) | clamped(v_imag)).reshape(batch + (-1,)).any(axis=-1)
        real = clamp16(v_real).reshape(batch + (POINTS,))
        imag = clamp16(v_imag).reshape(batch + (POINTS,))
    return real, imag, saturated


# Root spectrum

def root_inverse(root):
    return pow(root, SUBCARRIERS - 2, SUBCARRIERS)


def root_phase(root, inverse=None):
    if inverse is None:
        inverse = root_inverse(root)
    step = 420 * inverse % SUBCARRIERS
    m = np.arange(SUBCARRIERS, dtype=np.int64)
    return (step * m * m + 420 * m) % SUBCARRIERS


def root_phase_stepped(root):
    step = 420 * root_inverse(root) % SUBCARRIERS
    phase = 0
    difference = (step + 420) % SUBCARRIERS
    result = []
    for _ in range(SUBCARRIERS):
        result.append(phase)
        phase = (phase + difference) % SUBCARRIERS
        difference = (difference + 2 * step) % SUBCARRIERS
    return np.array(result, np.int64)


def reference(phase):
    index = (phase * 1250 + 512) >> 10
    return COS[index], SIN[index]


# Detector

def rounded_shift(value):
    return (value * 1250 + 512) >> 10


def windows(cyclic_shift):
    if cyclic_shift == 0:
        return [(0, np.arange(POINTS))]
    count = min(64, SUBCARRIERS // cyclic_shift)
    if count == 0:
        return []
    first_end = rounded_shift(cyclic_shift)
    result = [(0, np.arange(first_end))]
    for index in range(1, count):
        start = POINTS - rounded_shift(index * cyclic_shift)
        end = POINTS - rounded_shift((index - 1) * cyclic_shift)
        result.append((start, np.arange(max(start, first_end), end)))
    return result


@dataclasses.dataclass
class Detection:
    window: int
    delay: int
    power: int
    floor: float


# Bound on a neighbour's power, as a multiple of the peak's, by cyclic distance
SIDELOBE_FACTORS = {1: 4, 2: 4, 3: 16, 4: 16}


def sidelobe(profile, peak):
    power = int(profile[peak])
    return any(int(profile[(peak + sign * distance) % POINTS]) > factor * power
               for distance, factor in SIDELOBE_FACTORS.items() for sign in (-1, 1))


def boundaries(layout):
    # Pairs of windows whose edge bins meet, the window below first
    firsts = {int(bins[0]): window for window, (_, bins) in enumerate(layout) if len(bins)}
    pairs = []
    for window, (_, bins) in enumerate(layout):
        if len(bins):
            above = firsts.get((int(bins[-1]) + 1) % POINTS)
            if above is not None and above != window:
                pairs.append((window, above))
    return pairs


# Smallest CYCLIC_SHIFT with the boundary rule; smaller ones give windows of four bins or fewer
BOUNDARY_MIN_SHIFT = 5


def facing_losers(profile, layout, peaks):
    # Of two edge peaks that face each other, drop the weaker, and on a tie
    # the one in the first bin of its window
    peak_of = {window: peak for window, _, peak in peaks}
    losers = set()
    for below, above in boundaries(layout):
        last = int(layout[below][1][-1])
        first = (last + 1) % POINTS
        if peak_of.get(below) == last and peak_of.get(above) == first:
            losers.add(below if int(profile[first]) > int(profile[last]) else above)
    return losers


def detect(profile, cyclic_shift, threshold, sidelobe_rule=True, boundary_rule=True):
    layout = windows(cyclic_shift)
    peaks = []
    for window, (start, bins) in enumerate(layout):
        if len(bins):
            peaks.append((window, start, int(bins[np.argmax(profile[bins])])))
    total = int(profile.sum())
    noise_bins = POINTS - len(layout)
    noise = total - sum(int(profile[peak]) for _, _, peak in peaks)
    ruled = boundary_rule and cyclic_shift >= BOUNDARY_MIN_SHIFT
    losers = facing_losers(profile, layout, peaks) if ruled else set()

    # Report window 0, then the others downwards
    found = []
    for window, start, peak in sorted(peaks, key=lambda item: (item[0] != 0, -item[0])):
        power = int(profile[peak])
        if sidelobe_rule and sidelobe(profile, peak):
            continue
        if window in losers:
            continue
        if 256 * noise_bins * power > threshold * noise:
            found.append(Detection(window, peak - start, power, noise / noise_bins))
    return found


# Reports

def detection_report(saturated, number, slot, detection):
    return ((1 << 62) | (int(saturated) << 58) | ((number % 64) << 52) | (slot << 48)
            | (detection.window << 42) | (detection.delay << 32) | detection.power)


def end_report(saturated, number, count, mask=0):
    return ((2 << 62) | (int(saturated) << 58) | ((number % 64) << 52) | ((mask & 0xF) << 48)
            | ((count & 0xFFFF) << 32))


@dataclasses.dataclass
class Result:
    reports: list
    detections: list
    clamped_bins: int


def process(engine, buffer, number, sidelobe_rule=True, boundary_rule=True, end_mask=False):
    # Releases 1.0 to 1.3 leave the end report's mask field at 0
    mask = engine.antenna_mask if end_mask else 0
    antennas = engine.antennas
    if not antennas or engine.roots_used == 0:
        return Result([end_report(False, number, 0, mask)], [], 0)

    # Transform the capture in place
    spectrum_real, spectrum_imag, saturated = transform(
        np.stack([buffer[antenna][0] for antenna in antennas]),
        np.stack([buffer[antenna][1] for antenna in antennas]),
        False, engine.scale)
    for row, antenna in enumerate(antennas):
        buffer[antenna] = (spectrum_real[row], spectrum_imag[row])
    occasion_saturated = bool(saturated.any())

    # Correlate with every root
    x_real = spectrum_real[:, REV5][:, SUBCARRIER_BINS]
    x_imag = spectrum_imag[:, REV5][:, SUBCARRIER_BINS]
    references = [reference(root_phase(root)) for root in engine.roots[:engine.roots_used]]
    cosine = np.stack([pair[0] for pair in references])[:, None, :]
    sine = np.stack([pair[1] for pair in references])[:, None, :]
    product_real = rnd(x_real * cosine + x_imag * sine, 15)
    product_imag = rnd(x_imag * cosine - x_real * sine, 15)
    product_saturated = (clamped(product_real) | clamped(product_imag)).any(axis=-1)
    shape = product_real.shape[:2] + (POINTS,)
    input_real = np.zeros(shape, np.int64)
    input_imag = np.zeros(shape, np.int64)
    input_real[..., SUBCARRIER_BINS] = clamp16(product_real)
    input_imag[..., SUBCARRIER_BINS] = clamp16(product_imag)
    output_real, output_imag, inverse_saturated = transform(input_real, input_imag, True, engine.scale)
    root_saturated = (product_saturated | inverse_saturated).any(axis=-1)

    # Combine antennas
    power = (output_real * output_real + output_imag * output_imag)[..., REV5]
    total = power.sum(axis=1)
    profiles = np.minimum(total, POWER_MAX)
    clamped_bins = int((total > POWER_MAX).sum())

    # Detect and report
    reports = []
    detections = []
    for slot in range(engine.roots_used):
        occasion_saturated |= bool(root_saturated[slot])
        for detection in detect(profiles[slot], engine.cyclic_shift, engine.threshold, sidelobe_rule,
                                boundary_rule):
            reports.append(detection_report(occasion_saturated, number, slot, detection))
            detections.append((slot, detection))
    reports.append(end_report(occasion_saturated, number, len(detections), mask))
    return Result(reports, detections, clamped_bins)


def run_case(words, wave, sidelobe_rule=True, boundary_rule=True, end_mask=False):
    reports = []
    for number, occasion in enumerate(parse_case(words)):
        buffer = capture(occasion, wave)
        reports += process(occasion, buffer, number, sidelobe_rule, boundary_rule, end_mask).reports
    return reports


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", type=pathlib.Path, help="case folder with case.hex and wave.hex")
    parser.add_argument("--no-sidelobe-rule", action="store_true", help="report sidelobe peaks too")
    parser.add_argument("--no-boundary-rule", action="store_true",
                        help="report both of two edge peaks that face each other across a window boundary")
    parser.add_argument("--end-mask", action="store_true",
                        help="give the occasion's antenna mask in bits 51:48 of its end report (release 1.4)")
    parser.add_argument("--check", action="store_true", help="compare with the folder's expected.hex")
    arguments = parser.parse_args()

    words = read_hex(arguments.case / "case.hex")
    wave = read_hex(arguments.case / "wave.hex")
    reports = run_case(words, wave, not arguments.no_sidelobe_rule, not arguments.no_boundary_rule,
                       arguments.end_mask)
    for report in reports:
        print(f"{report:016x}")
    if arguments.check:
        expected = read_hex(arguments.case / "expected.hex")
        if expected[1:] != reports or expected[0] != len(reports):
            print(f"FAIL: {arguments.case} differs from expected.hex")
            return 1
        print(f"PASS: {arguments.case} matches expected.hex ({len(reports)} reports)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
