#!/usr/bin/env python3
# Reference model self-tests

import dataclasses
import sys
import time

import numpy as np

import generate_cases
import prach_model as model

ROOTS = [1, 25, 129, 420, 700, 838]
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def spectrum_error(root, inverse=None):
    n = np.arange(model.SUBCARRIERS)
    sequence = np.exp(-1j * np.pi * root * n * (n + 1) / model.SUBCARRIERS)
    ratio = np.fft.fft(sequence) / np.exp(2j * np.pi * model.root_phase(root, inverse) / model.SUBCARRIERS)
    return np.abs(np.angle(ratio / ratio[0])).max()


def test_root_spectrum():
    # Compare the closed form and the recursion with a floating DFT
    errors = [spectrum_error(root) for root in ROOTS]
    check("root spectrum", max(errors) < 1e-6,
          f"largest phase error {max(errors):.1e} rad over roots {ROOTS}")
    stepped = all((model.root_phase_stepped(root) == model.root_phase(root)).all() for root in ROOTS)
    check("root recursion", stepped, "two additions a subcarrier give the closed form")

    # Feed a wrong inverse, which the comparison must reject
    wrong = spectrum_error(129, model.root_inverse(129) + 1)
    check("root spectrum rejects a wrong inverse", wrong > 0.1, f"phase error {wrong:.2f} rad")

    reduced = model.root_phase(1000) == model.root_phase(161)
    check("root reduction", reduced.all() and model.root_inverse(839) == 0, "1000 acts as 161, 839 as 0")


def transform_error(inverse, scale):
    generator = np.random.default_rng(5)
    real = generator.integers(-8000, 8000, (8, model.POINTS))
    imag = generator.integers(-8000, 8000, (8, model.POINTS))
    out_real, out_imag, saturated = model.transform(real, imag, inverse, scale)
    shifts = sum(1 + ((scale >> (5 * inverse + step)) & 1) for step in range(5))

    # Allow for the table's 32767 in place of 32768 in every pass
    samples = real + 1j * imag
    exact = np.fft.ifft(samples) * model.POINTS if inverse else np.fft.fft(samples)
    exact *= (32767 / 32768) ** 5 / 2 ** shifts
    error = np.abs(np.stack([out_real[:, model.REV5] - exact.real, out_imag[:, model.REV5] - exact.imag]))
    return error, saturated.any()


def test_transforms():
    # Each pass rounds by at most 1/2 LSB and its twiddle errs by at most
    # 1/2 LSB, and every later pass at most doubles an earlier error
    bound = sum(2 ** step for step in range(5))
    for inverse, scale, label in [(False, 0, "FFT"), (True, 0, "IFFT"), (False, 0x01F, "FFT, SCALE 0x01F"),
                                  (True, 0x3E0, "IFFT, SCALE 0x3E0"), (True, 0x0A0, "IFFT, SCALE 0x0A0")]:
        error, saturated = transform_error(inverse, scale)
        rms = np.sqrt(np.mean(error ** 2))
        check(f"{label} against numpy.fft", error.max() <= bound and rms < 1 and not saturated,
              f"largest error {error.max():.2f} LSB (bound {bound}), RMS {rms:.2f} LSB")


def test_noise():
    seeds = [0x12345678, 1, 0x9E3779B9]
    states = model.xorshift_sequence(seeds, 5000)
    expected = []
    for seed in seeds:
        state = seed
        row = []
        for _ in range(5000):
            state ^= (state << 13) & model.MASK32
            state ^= state >> 17
            state ^= (state << 5) & model.MASK32
            row.append(state)
        expected.append(row)
    check("noise generator", (states == np.array(expected, np.uint64)).all(),
          "block stepping matches 5000 single steps")


def registered_cic(history, samples):
    wrap = 1 << 36
    integrators = [0] * 4
    combs = [0] * 4
    outputs = []
    for block in (history, samples):
        for index, sample in enumerate(block):
            integrators[0] = (integrators[0] + int(sample)) % wrap
            for stage in range(1, 4):
                integrators[stage] = (integrators[stage] + integrators[stage - 1]) % wrap
            if index % 32 == 31:
                value = integrators[3]
                for stage in range(4):
                    value, combs[stage] = (value - combs[stage]) % wrap, value
                value -= wrap if value >= wrap // 2 else 0
                outputs.append(min(max((value + (1 << 19)) >> 20, -32768), 32767))
    return outputs[len(history) // 32:]


def test_cic():
    # Run the integrators and combs as 36-bit registers, one sample at a time
    generator = np.random.default_rng(9)
    samples = generator.integers(-32768, 32768, 32 * 40)
    samples[:400] = 32767
    fresh = np.array(registered_cic([], samples))
    check("CIC", (model.cic(samples) == fresh).all(), f"{len(fresh)} outputs match 36-bit registers")

    # Strobe in mid-group after a history. Up to output 3 the comb still
    # reaches back to the last full group before the strobe.
    history = generator.integers(-32768, 32768, 32 * 3 + 13)
    late = np.array(registered_cic(history, samples))
    changed = [index for index in range(len(fresh)) if late[index] != fresh[index]]
    check("CIC after a strobe", changed == [0, 1, 2, 3], f"outputs {changed} depend on the history")


def test_windows():
    layout = model.windows(13)
    first, second, last = layout[0][1], layout[1][1], layout[-1][1]
    check("windows", len(layout) == 64 and first[-1] == 15 and second[0] == 1008 and last[0] == 24
          and len(model.windows(0)) == 1 and not model.windows(900),
          "N_cs 13 gives 64 windows, 0 gives one, 900 none")


def test_sidelobe_rule():
    # Set a strong bin in window 1 against window 0's peak, at each bound and
    # one over it. At distance 1 the two peaks face each other across the
    # wrap, so the boundary rule is left out here.
    wrong = []
    for peak, distance, factor in [(0, 1, 4), (1, 2, 4), (2, 3, 16), (3, 4, 16), (4, 5, None)]:
        for over in (0, 1):
            profile = np.ones(model.POINTS, np.int64)
            profile[peak] = 1000
            profile[1023] = 1000 * (factor or 1000) + over
            found = [detection.window for detection in model.detect(profile, 13, 0x0A00, boundary_rule=False)]
            held = factor is not None and over == 1
            if (0 in found) == held or 1 not in found:
                wrong.append((distance, over))
    plain = model.detect(profile, 13, 0x0A00, sidelobe_rule=False, boundary_rule=False)
    detail = f"wrong at distance and excess {wrong}" if wrong else "4x at distance 1 and 2, 16x at 3 and 4, none at 5"
    check("sidelobe rule", not wrong and len(plain) == 2, detail)


def reported(profile, cyclic_shift, boundary_rule=True):
    return [(detection.window, detection.delay)
            for detection in model.detect(profile, cyclic_shift, 0x0A00, boundary_rule=boundary_rule)]


def test_boundary_rule():
    # Set two peaks at the facing edge bins of windows 4 and 3 (bins 975 and
    # 976 at N_cs 13), of 1 and 0 (bins 1023 and 0), and at other places
    wrong = []
    for label, bins, shift, expected, plain in [
            ("last bin stronger", {975: 1000, 976: 900}, 13, [(4, 14)], [(4, 14), (3, 0)]),
            ("first bin stronger", {975: 900, 976: 1000}, 13, [(3, 0)], [(4, 14), (3, 0)]),
            ("tie", {975: 1000, 976: 1000}, 13, [(4, 14)], [(4, 14), (3, 0)]),
            ("wrap, window 0 stronger", {1023: 1000, 0: 1100}, 13, [(0, 0)], [(0, 0), (1, 15)]),
            ("wrap, window 1 stronger", {1023: 1100, 0: 1000}, 13, [(1, 15)], [(0, 0), (1, 15)]),
            ("two bins apart", {975: 1000, 977: 900}, 13, [(4, 14), (3, 1)], [(4, 14), (3, 1)]),
            ("neighbour's peak inside", {975: 1000, 976: 900, 985: 1200}, 13, [(4, 14), (3, 9)],
             [(4, 14), (3, 9)]),
            ("one window", {1023: 1000, 0: 900}, 0, [(0, 1023)], [(0, 1023)]),
            ("windows of two bins keep 1.0's rule", {1022: 5, 1023: 100, 0: 110, 1: 50, 2: 500}, 2, [(1, 1)],
             [(1, 1)])]:
        profile = np.ones(model.POINTS, np.int64)
        for peak, power in bins.items():
            profile[peak] = power
        found = sorted(reported(profile, shift))
        without = sorted(reported(profile, shift, boundary_rule=False))
        if found != sorted(expected) or without != sorted(plain):
            wrong.append(f"{label}: {found} and {without} without the rule")
    pairs = [len(model.boundaries(model.windows(shift))) for shift in (0, 13, 26, 46)]
    if pairs != [0, 63, 31, 17]:
        wrong.append(f"boundaries at N_cs 0, 13, 26 and 46: {pairs}")
    check("boundary rule", not wrong, "; ".join(wrong) if wrong else
          "stronger edge peak kept, last bin on a tie, across the wrap, none with one window or N_cs 2")


def test_planted_preamble():
    plan = generate_cases.Plan(terminals=[generate_cases.Terminal(139, 7, 3, (20, 0, 0, 0))],
                               roots=[129, 139], seed=3, noise_shift=4)
    builder = generate_cases.Builder()
    occasion = builder.occasion(plan)
    result = model.process(occasion, model.capture(occasion, builder.wave), 0)
    found = [(slot, detection.window, detection.delay) for slot, detection in result.detections]
    position = generate_cases.peak_position(plan, plan.terminals[0])
    check("planted preamble", generate_cases.matches(generate_cases.planned_detections(plan, 2), found),
          f"found {found}, expected slot 1 preamble 7 at delay {position:.2f}")


def end_fields(reports):
    return [(report >> 48 & 0xF, report & ~(0xF << 48)) for report in reports if report >> 62 == 2]


def test_end_mask():
    # Mask 0x9 with a planted preamble, ROOT_COUNT 0 with mask 0x6, and mask 0
    plan = generate_cases.Plan(terminals=[generate_cases.Terminal(139, 7, 3, (20, 0, 0, 12))],
                               roots=[129, 139], antenna_mask=0x9, seed=3, noise_shift=4)
    builder = generate_cases.Builder()
    occasion = builder.occasion(plan)
    capture = model.capture(occasion, builder.wave)
    wrong = []
    for label, engine, mask in [("mask 0x9", occasion, 0x9),
                                ("ROOT_COUNT 0, mask 0x6", dataclasses.replace(occasion, antenna_mask=0x6,
                                                                                root_count=0), 0x6),
                                ("mask 0", dataclasses.replace(occasion, antenna_mask=0), 0)]:
        old = model.process(engine, dict(capture), 5).reports
        new = model.process(engine, dict(capture), 5, end_mask=True).reports
        if end_fields(new) != [(mask, end) for _, end in end_fields(old)] or end_fields(old)[0][0] != 0:
            wrong.append(f"{label}: end reports {[hex(report) for report in new if report >> 62 == 2]}")
        if new[:-1] != old[:-1]:
            wrong.append(f"{label}: detection reports change")
    check("end report mask", not wrong, "; ".join(wrong) if wrong else
          "bits 51:48 hold the mask with the switch, 0 without it, detection reports unchanged")

    # The case of release 1.4 must not match without the switch
    case = generate_cases.CASES_FOLDER / "end_mask"
    reports = model.run_case(model.read_hex(case / "case.hex"), model.read_hex(case / "wave.hex"))
    expected = model.read_hex(case / "expected.hex")
    check("end_mask case needs the switch", expected[1:] != reports,
          f"{len(end_fields(expected[1:]))} end reports, {sum(mask != 0 for mask, _ in end_fields(expected[1:]))}"
          f" of them with a nonzero mask")


def test_cases():
    folder = generate_cases.CASES_FOLDER
    for name in generate_cases.CASES:
        case = folder / name
        paths = [case / "case.hex", case / "wave.hex", case / "expected.hex"]
        missing = [path.name for path in paths if not path.is_file()]
        if missing:
            check(f"case {name}", False, f"missing {' '.join(missing)}")
            continue
        reports = model.run_case(model.read_hex(paths[0]), model.read_hex(paths[1]),
                                 end_mask=name in generate_cases.END_MASK_CASES)
        expected = model.read_hex(paths[2])
        same = expected == [len(reports)] + reports
        check(f"case {name}", same, f"{len(reports)} reports {'match' if same else 'differ from'} expected.hex")


def main():
    started = time.monotonic()
    for test in [test_root_spectrum, test_transforms, test_noise, test_cic, test_windows,
                 test_sidelobe_rule, test_boundary_rule, test_planted_preamble, test_end_mask, test_cases]:
        test()
    elapsed = time.monotonic() - started
    if failures:
        print(f"model self-test: FAIL in {elapsed:.1f} s: {', '.join(failures)}")
    else:
        print(f"model self-test: every check holds ({elapsed:.1f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
