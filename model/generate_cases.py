#!/usr/bin/env python3
# Testbench case generator

import argparse
import dataclasses
import pathlib
import sys
import time

import numpy as np

import prach_model as model

CASES_FOLDER = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
CYCLIC_PREFIX = 132
WAVE_LENGTH = CYCLIC_PREFIX + model.POINTS
WAVE_RMS = 8192

# The decimator delays a held waveform by 1630.5 input samples (8.49
# decimated samples). With this offset a UE that starts at the strobe puts its
# sequence 0.49 bins into the capture, which keeps its peak in its own window.
ALIGNED_START_OFFSET = 140
CAPTURE_LAG = 1630.5 / model.DECIMATION - 8

# UE entries of an occasion in case.hex
MAX_UES = 4


@dataclasses.dataclass
class Terminal:
    root: int
    preamble: int
    delay: int
    gains: tuple

    # Input samples added to the start, 48 to a quarter sample
    offset: int = 0

    # False for a preamble that the sidelobe or the boundary rule removes, or
    # that is not the peak of its window
    reported: bool = True

    # Complex factor of the preamble in a shared waveform
    amplitude: complex = 1.0


@dataclasses.dataclass
class Plan:
    terminals: list
    roots: list

    # Least offset whose capture does not depend on samples before the strobe
    start_offset: int = 18
    antenna_mask: int = 0x1
    root_count: int = None
    cyclic_shift: int = 13
    threshold: int = 0x0A00
    scale: int = 0
    rotation: int = 0
    seed: int = 1
    noise_shift: int = 16

    # Expect reports from noise in every root slot instead of the planned UEs
    noise_reports: bool = False

    # Sum the preambles of terminals with the same offset and gains into one UE
    shared: bool = False


def sequence_samples(root, shift):
    n = np.arange(model.SUBCARRIERS)
    sequence = np.exp(-1j * np.pi * root * n * (n + 1) / model.SUBCARRIERS)
    bins = np.zeros(model.POINTS, complex)
    bins[model.SUBCARRIER_BINS] = np.fft.fft(sequence[(n + shift) % model.SUBCARRIERS])
    samples = np.fft.ifft(bins)
    samples *= WAVE_RMS / np.sqrt(np.mean(np.abs(samples) ** 2))
    return samples


def wave_words(samples):
    real = np.round(samples.real).astype(np.int64)
    imag = np.round(samples.imag).astype(np.int64)
    return [int(((q & 0xFFFF) << 16) | (i & 0xFFFF)) for i, q in zip(real, imag)]


def preamble(root, shift):
    samples = sequence_samples(root, shift)
    return wave_words(np.concatenate([samples[-CYCLIC_PREFIX:], samples]))


# Amplitude of each preamble in a shared waveform, so that a sum of a few
# stays inside 16 bits
SHARED_SCALE = 0.25


def shared_waveform(terminals, cyclic_shift, start_offset):
    # Place each preamble by its delay in one periodic waveform that starts
    # at the strobe, as the cyclic prefix would
    index = np.arange(WAVE_LENGTH)
    total = np.zeros(WAVE_LENGTH, complex)
    for terminal in terminals:
        samples = sequence_samples(terminal.root, terminal.preamble * cyclic_shift)
        advance = ALIGNED_START_OFFSET - CYCLIC_PREFIX - start_offset - terminal.delay
        total += terminal.amplitude * samples[(index + advance) % model.POINTS]
    total *= SHARED_SCALE
    largest = max(np.abs(total.real).max(), np.abs(total.imag).max())
    if largest > 32767:
        raise CaseError(f"a shared waveform of {len(terminals)} preambles reaches {largest:.0f}")
    return wave_words(total)


def placement(start_offset, delay):
    # Skip the part of the cyclic prefix that a short offset would leave
    # ahead of the strobe
    skip = max(0, ALIGNED_START_OFFSET - start_offset - delay)
    if skip > CYCLIC_PREFIX:
        raise ValueError(f"delay {delay} is beyond the cyclic prefix at START_OFFSET {start_offset}")
    return skip, model.DECIMATION * (start_offset - ALIGNED_START_OFFSET + skip + delay)


def same_root(slot_value, root):
    return model.root_inverse(slot_value) == model.root_inverse(root) != 0


def peak_position(plan, terminal):
    shift = terminal.preamble * plan.cyclic_shift
    rounding = model.rounded_shift(shift) - shift * model.POINTS / model.SUBCARRIERS
    return terminal.delay + terminal.offset / model.DECIMATION + CAPTURE_LAG + rounding


def window_of(cyclic_shift, peak):
    for window, (start, bins) in enumerate(model.windows(cyclic_shift)):
        if peak in bins:
            return window, (peak - start) % model.POINTS
    return None


def planned_detections(plan, root_count):
    # A preamble is reported at one of the two bins around its peak, in
    # whichever window holds that bin
    planned = []
    layout = model.windows(plan.cyclic_shift)
    for terminal in plan.terminals:
        slots = [slot for slot in range(root_count) if same_root(plan.roots[slot], terminal.root)]
        heard = any(terminal.gains[antenna] for antenna in range(4) if plan.antenna_mask >> antenna & 1)
        if slots and heard and terminal.reported and terminal.preamble < len(layout):
            position = layout[terminal.preamble][0] + peak_position(plan, terminal)
            places = [window_of(plan.cyclic_shift, int(np.floor(position)) % model.POINTS),
                      window_of(plan.cyclic_shift, int(np.ceil(position)) % model.POINTS)]
            planned.append((slots[0], terminal.preamble, position % model.POINTS, places))
    return planned


def matches(planned, found):
    if len(planned) != len(found):
        return False
    return all(any(slot == plan[0] and (window, delay) in plan[3] for plan in planned)
               for slot, window, delay in found)


class Builder:
    def __init__(self):
        self.wave = []
        self.offsets = {}

    def waveform(self, root, shift):
        key = (root, shift)
        if key not in self.offsets:
            self.offsets[key] = len(self.wave)
            self.wave += preamble(root, shift)
        return self.offsets[key]

    def shared(self, plan):
        groups = {}
        for terminal in plan.terminals:
            groups.setdefault((terminal.offset, tuple(terminal.gains)), []).append(terminal)
        ues = []
        for (offset, gains), members in groups.items():
            first = len(self.wave)
            self.wave += shared_waveform(members, plan.cyclic_shift, plan.start_offset)
            ues.append(model.UE(first, WAVE_LENGTH, offset, list(gains)))
        return ues

    def occasion(self, plan):
        length = model.DECIMATION * (plan.start_offset + model.POINTS)
        if plan.shared:
            ues = self.shared(plan)
        else:
            ues = []
            for terminal in plan.terminals:
                first = self.waveform(terminal.root, terminal.preamble * plan.cyclic_shift)
                skip, start = placement(plan.start_offset, terminal.delay)
                ues.append(model.UE(first + skip, WAVE_LENGTH - skip, start + terminal.offset,
                                    list(terminal.gains)))
        if len(ues) > MAX_UES:
            raise CaseError(f"{len(ues)} UEs in one occasion, the case format holds {MAX_UES}")
        return model.Occasion(
            nco_words=[plan.rotation] * 4,
            start_offset=plan.start_offset,
            antenna_mask=plan.antenna_mask,
            root_count=len(plan.roots) if plan.root_count is None else plan.root_count,
            cyclic_shift=plan.cyclic_shift,
            threshold=plan.threshold,
            scale=plan.scale,
            roots=list(plan.roots),
            seed=plan.seed,
            noise_shift=plan.noise_shift,
            rotation=plan.rotation,
            length=length,
            ues=ues,
        )


# Case checks

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)
    print(f"    ok: {message}")


def saturation_bits(result):
    return [report >> 58 & 1 for report in result.reports]


def peak_bin(occasion, detection):
    start, _ = model.windows(occasion.cyclic_shift)[detection.window]
    return (start + detection.delay) % model.POINTS


def check_sidelobe(run):
    # Occasion 0 leaves a sidelobe 1 or 2 bins from its peak, occasion 1 one 3 or 4 bins away
    for number, distances in enumerate([(1, 2), (3, 4)]):
        occasion = run.occasions[number]
        kept = [detection for _, detection in run.results[number].detections]
        plain = model.process(occasion, dict(run.captures[number]), number, sidelobe_rule=False,
                              boundary_rule=False)
        extra = [detection for _, detection in plain.detections if detection not in kept]
        edges = model.process(occasion, dict(run.captures[number]), number, sidelobe_rule=False)
        left = [detection for _, detection in edges.detections if detection not in kept]
        print(f"    occasion {number} without the sidelobe rule but with the boundary rule:"
              f" {len(left)} sidelobe reports")
        gaps = []
        for detection in extra:
            peak = max(kept, key=lambda item: item.power)
            offset = (peak_bin(occasion, detection) - peak_bin(occasion, peak)) % model.POINTS
            gaps.append(min(offset, model.POINTS - offset))
            print(f"    occasion {number} without the sidelobe rule: preamble {detection.window}"
                  f" delay {detection.delay} power {detection.power},"
                  f" {decibels(detection.power / detection.floor):.1f} dB over the floor,"
                  f" {gaps[-1]} bins from preamble {peak.window} and {decibels(peak.power / detection.power):.1f} dB"
                  f" under it")
        require(len(extra) == 1 and gaps[0] in distances,
                f"occasion {number} adds one sidelobe {distances[0]} or {distances[1]} bins away without the rule")
        signal = capture_power(dataclasses.replace(occasion, noise_shift=16), run.wave)
        noise = capture_power(dataclasses.replace(occasion, ues=[]), run.wave)
        print(f"    occasion {number}: SNR at the capture {decibels(signal / noise):.1f} dB")


def facing(occasion, detection, others):
    peak = peak_bin(occasion, detection)
    return [other for other in others
            if (peak_bin(occasion, other) - peak) % model.POINTS in (1, model.POINTS - 1)]


def check_boundary(run):
    # Without the boundary rule each split main lobe and each pair of
    # preambles at adjacent edge bins gives a second report
    lost_sides = set()
    extras = 0
    for number, occasion in enumerate(run.occasions):
        kept = run.results[number].detections
        plain = model.process(occasion, dict(run.captures[number]), number, boundary_rule=False)
        require(all(item in plain.detections for item in kept),
                f"occasion {number} reports nothing that it would not report without the rule")
        extra = [item for item in plain.detections if item not in kept]
        layout = model.windows(occasion.cyclic_shift)
        unpaired = 0
        for slot, detection in extra:
            partners = facing(occasion, detection, [other for other_slot, other in kept if other_slot == slot])
            bins = layout[detection.window][1]
            peak = peak_bin(occasion, detection)
            side = "first" if peak == bins[0] else "last" if peak == bins[-1] else "inner"
            lost_sides.add(side)
            if not partners or side == "inner":
                unpaired += 1
                print(f"    occasion {number} without the boundary rule: slot {slot} preamble {detection.window}"
                      f" delay {detection.delay} has no facing report")
                continue
            partner = partners[0]
            if {detection.window, partner.window} == {0, 1}:
                lost_sides.add("wrap")
            print(f"    occasion {number} without the boundary rule: slot {slot} preamble {detection.window}"
                  f" delay {detection.delay} power {detection.power} ({side} bin), facing preamble"
                  f" {partner.window} delay {partner.delay} power {partner.power}")
        require(extra and not unpaired,
                f"occasion {number} adds {len(extra)} reports without the rule, each an edge peak facing a kept one")
        extras += len(extra)
    require({"first", "last", "wrap"} <= lost_sides,
            "the rule removes first-bin and last-bin peaks and one across the wrap")
    print(f"    {extras} reports more without the boundary rule")


def removing_distances(profile, peak):
    power = int(profile[peak])
    return sorted({distance for distance, factor in model.SIDELOBE_FACTORS.items() for sign in (-1, 1)
                   if int(profile[(peak + sign * distance) % model.POINTS]) > factor * power})


def slot_profiles(occasion, capture):
    profiles = []
    detect = model.detect

    def keep(profile, *arguments, **options):
        profiles.append(profile.copy())
        return detect(profile, *arguments, **options)
    model.detect = keep
    try:
        model.process(occasion, dict(capture), 0)
    finally:
        model.detect = detect
    return profiles


def check_sidelobe_near(run):
    # The sidelobe rule alone removes the weak peak at one bin and at two bins,
    # and the boundary rule changes nothing
    occasion = run.occasions[0]
    kept = run.results[0].detections
    plain = model.process(occasion, dict(run.captures[0]), 0, boundary_rule=False)
    require(plain.detections == kept, "the boundary rule removes nothing")
    profiles = slot_profiles(occasion, run.captures[0])
    _, last = window_edges(occasion.cyclic_shift, 3)
    unruled = model.process(occasion, dict(run.captures[0]), 0, sidelobe_rule=False).detections
    extra = [(slot, detection) for slot, detection in unruled if (slot, detection) not in kept]
    for slot, detection in extra:
        peak = peak_bin(occasion, detection)
        print(f"    without the sidelobe rule: slot {slot} preamble {detection.window} delay {detection.delay},"
              f" {decibels(detection.power / detection.floor):.1f} dB over the floor, removed by the bound at"
              f" {removing_distances(profiles[slot], peak)} bins")
    removed = {slot: removing_distances(profiles[slot], peak_bin(occasion, detection)) for slot, detection in extra
               if peak_bin(occasion, detection) == last}
    require(removed == {0: [1], 2: [2]}, "the bound at one bin alone removes slot 0's peak, at two bins slot 2's")
    reported = {slot for slot, detection in kept if peak_bin(occasion, detection) == last}
    require(reported == {1, 3}, "slots 1 and 3 report the stronger peak in the last bin of window 3")
    require(int(profiles[1][last + 1]) > int(profiles[1][last]),
            "slot 1's reported peak has a greater neighbour in window 2")


def check_bound(run):
    # At N_cs 4 the rule would remove a peak of each facing pair, at N_cs 5 it
    # must, and each occasion depends on where the rule starts
    for number, occasion in enumerate(run.occasions):
        kept = run.results[number].detections
        plain = model.process(occasion, dict(run.captures[number]), number, boundary_rule=False).detections
        bound = model.BOUNDARY_MIN_SHIFT
        moved = []
        try:
            for start in (bound - 1, bound + 1):
                model.BOUNDARY_MIN_SHIFT = start
                moved.append(model.process(occasion, dict(run.captures[number]), number).detections)
        finally:
            model.BOUNDARY_MIN_SHIFT = bound
        changed = [start for start, detections in zip((bound - 1, bound + 1), moved) if detections != kept]
        print(f"    occasion {number}, N_cs {occasion.cyclic_shift}: {len(kept)} detections, {len(plain)} without"
              f" the rule, reports change with the rule from N_cs {changed}")
        if occasion.cyclic_shift < bound:
            require(plain == kept and changed == [bound - 1], f"occasion {number} reports both peaks of each facing pair")
        else:
            require(len(plain) > len(kept) and changed == [bound + 1],
                    f"occasion {number} reports one peak of each facing pair")

    # Each one-sided edge peak of occasion 1 has the greater bin across the boundary
    profiles = slot_profiles(run.occasions[1], run.captures[1])
    first, last = window_edges(run.occasions[1].cyclic_shift, 3)
    reported = {(slot, detection.window, detection.delay) for slot, detection in run.results[1].detections}
    require({(4, 3, 0), (5, 3, last - first)} <= reported
            and int(profiles[4][first - 1]) >= int(profiles[4][first]) and int(profiles[5][last + 1]) > int(profiles[5][last]),
            "occasion 1 reports window 3's edge peaks beside greater bins of windows that peak inside")

    # Both facing bins of the last occasion hold the same power
    tie = slot_profiles(run.occasions[2], run.captures[2])[0]
    _, last = window_edges(run.occasions[2].cyclic_shift, 5)
    require(int(tie[last]) == int(tie[last + 1]), f"occasion 2 ties at bins {last} and {last + 1}, power {tie[last]}")
    require([(slot, detection.window, detection.delay) for slot, detection in run.results[2].detections]
            == [(0, 5, last - window_edges(5, 5)[0])], "occasion 2 reports the last-bin peak alone")


def check_masked(run):
    leftover = run.buffers[0][0]
    buffer = {0: leftover, 1: run.captures[2][1]}
    occasion = dataclasses.replace(run.occasions[2], antenna_mask=0x3)
    result = model.process(occasion, buffer, 2)
    for slot, detection in result.detections:
        print(f"    with antenna 0's leftover transformed: slot {slot} preamble {detection.window}"
              f" delay {detection.delay} power {detection.power}")
    require(result.reports != run.results[2].reports, "the leftover spectrum would change occasion 2's reports")


def check_end_fields(run):
    # Each end report carries its own occasion's mask, and nothing else changes
    for number, (occasion, result) in enumerate(zip(run.occasions, run.results)):
        end = result.reports[-1]
        print(f"    occasion {number}: mask 0x{occasion.antenna_mask:x}, {occasion.roots_used} roots,"
              f" end report {end:016x}")
        require(end >> 62 == 2 and end >> 48 & 0xF == occasion.antenna_mask,
                f"occasion {number} ends with mask 0x{occasion.antenna_mask:x} in bits 51:48")
        plain = model.process(occasion, dict(run.captures[number]), number)
        cleared = result.reports[:-1] + [end & ~(0xF << 48)]
        require(plain.reports == cleared,
                f"occasion {number} gives the reports of release 1.3 but for bits 51:48 of its end report")
    return [occasion.antenna_mask for occasion in run.occasions]


def check_end_mask(run):
    # Release 1.4.1 splits the case of release 1.4 over two runs; this one keeps one antenna for each occasion
    # with work, so that the run stays short on the routed netlist
    masks = check_end_fields(run)
    counts = {bin(mask).count("1") for mask in masks}
    require({0, 1, 2} <= counts, "the masks enable none, one and two antennas")
    require(any(occasion.roots_used == 0 and occasion.antenna_mask for occasion in run.occasions),
            "an occasion with ROOT_COUNT 0 has a nonzero mask")
    require(all(first != second for first, second in zip(masks, masks[1:])),
            "each occasion's mask differs from the next one's")

    # A bit stuck either way, or two bits swapped, must change some end report
    levels = {(bit, mask >> bit & 1) for mask in masks for bit in range(4)}
    reversed_masks = [int(f"{mask:04b}"[::-1], 2) for mask in masks]
    require(len(levels) == 8 and reversed_masks != masks,
            "every mask bit is 0 in one occasion and 1 in another, and a mask changes with its bits reversed")

    # Occasion 2 has no detection, so that its end report heads the queue while rpt_ready is low
    require(not run.results[2].detections and run.occasions[2].antenna_mask == 0x8,
            "occasion 2 has mask 0x8 and no detection")

    # Zero-work occasions on one and two antennas
    zero_work = {occasion.antenna_mask for occasion in run.occasions if occasion.roots_used == 0}
    require({0x4, 0x5} <= zero_work, "occasions with ROOT_COUNT 0 have masks 0x4 and 0x5")


def check_end_mask_reset(run):
    # A zero-work occasion on four antennas, then one on antenna 3 alone
    masks = check_end_fields(run)
    require(masks == [0xF, 0x8] and all(occasion.roots_used == 0 for occasion in run.occasions),
            "occasions with ROOT_COUNT 0 have masks 0xF and then 0x8")


def check_end_mask_after_reset(run):
    # Bit 3 set with a detection, then clear
    masks = check_end_fields(run)
    require(masks[0] == 0x9 and run.results[0].detections, "the first occasion has mask 0x9 and a detection")
    require(all(mask >> 3 & 1 == 0 for mask in masks[1:]), "bit 3 is clear in every later occasion")


def slot_reports(occasion, capture, value):
    single = dataclasses.replace(occasion, roots=[value], root_count=1)
    return [(detection.window, detection.delay, detection.power)
            for _, detection in model.process(single, dict(capture), 0).detections]


def check_root_values(run):
    # Every single-bit change of a slot's root value must change that slot's reports
    for number, occasion in enumerate(run.occasions):
        unchanged = []
        for slot in range(occasion.roots_used):
            value = occasion.roots[slot]
            reports = slot_reports(occasion, run.captures[number], value)
            for bit in range(10):
                if slot_reports(occasion, run.captures[number], value ^ (1 << bit)) == reports:
                    unchanged.append((slot, bit))
        print(f"    occasion {number}: {occasion.roots_used * 10 - len(unchanged)} of"
              f" {occasion.roots_used * 10} root bits change their slot's reports")
        for slot, bit in unchanged:
            print(f"    occasion {number}: bit {bit} of slot {slot} leaves its reports as they are")
        require(not unchanged, f"occasion {number} shows every bit of every root value in its reports")

    # Each slot must see each bit at 0 and at 1, so that a bit stuck either way shows
    levels = {(slot, bit, occasion.roots[slot] >> bit & 1)
              for occasion in run.occasions for slot in range(occasion.roots_used) for bit in range(10)}
    require(len(levels) == 2 * 10 * model.ROOT_SLOTS,
            "every bit of every root slot is 0 in one occasion and 1 in the other")


def check_scaling(run):
    strong, scaled, weak = run.results
    bits = saturation_bits(strong)
    slots = [slot for slot, _ in strong.detections]
    require(slots.count(0) >= 1 and slots.count(1) >= 1, "occasion 0 reports both roots")
    require(all(bit == 0 for bit, slot in zip(bits, slots) if slot == 0), "root slot 0 reports clear bit 58")
    require(all(bit == 1 for bit, slot in zip(bits, slots) if slot == 1), "root slot 1 reports set bit 58")
    require(bits[-1] == 1, "occasion 0's end report sets bit 58")
    require(strong.clamped_bins > 0, f"the combiner clamps {strong.clamped_bins} bins of occasion 0")
    require(not any(saturation_bits(scaled)), "occasion 1 does not saturate")
    require(not any(saturation_bits(weak)) and weak.detections, "occasion 2 detects the weak preamble")
    signal = capture_power(dataclasses.replace(run.occasions[2], noise_shift=16), run.wave)
    noise = capture_power(dataclasses.replace(run.occasions[2], ues=[]), run.wave)
    print(f"    occasion 2: SNR at the capture {decibels(signal / noise):.1f} dB")


def decibels(ratio):
    return 10 * np.log10(ratio)


def capture_power(occasion, wave):
    samples = model.capture(occasion, wave)
    return np.mean([np.mean(real.astype(float) ** 2 + imag.astype(float) ** 2) for real, imag in samples.values()])


# Cases

ROOTS_16 = [129, 710, 1, 838, 22, 817, 25, 814, 34, 805, 64, 775, 120, 719, 139, 700]
ROOTS_16_COMPLEMENT = [1023 - value for value in ROOTS_16]

QUARTER = model.DECIMATION // 4


def quarter_sweep(roots, preamble, quarters, levels):
    # Step the delay by a quarter sample from the given number of quarter
    # samples on, each step on the next root, at the level of its offset
    terminals = []
    for step, root in enumerate(roots):
        delay, quarter = divmod(quarters + step, 4)
        terminals.append(Terminal(root, preamble, delay, (levels[quarter], 0, 0, 0), offset=QUARTER * quarter))
    return terminals


def edge(root, preamble, delay, quarter, levels, reported=True):
    return Terminal(root, preamble, delay, (levels[quarter], 0, 0, 0), offset=QUARTER * quarter,
                    reported=reported)


def at_bin(root, preamble, position, cyclic_shift, gain, level=0.0, phase=1, reported=True):
    # Place the peak at a profile position to the nearest quarter sample, at a
    # level in dB and a phase of the shared waveform
    start = model.windows(cyclic_shift)[preamble][0]
    shift = preamble * cyclic_shift
    rounding = model.rounded_shift(shift) - shift * model.POINTS / model.SUBCARRIERS
    delay, quarter = divmod(round(4 * (position - start - CAPTURE_LAG - rounding)), 4)
    return Terminal(root, preamble, delay, (gain, gain, 0, 0), offset=QUARTER * quarter, reported=reported,
                    amplitude=10 ** (level / 20) * phase)


def window_edges(cyclic_shift, window):
    bins = model.windows(cyclic_shift)[window][1]
    return int(bins[0]), int(bins[-1])


def near_sidelobes(cyclic_shift, gain):
    # A weak peak in the last bin of window 3 beside window 2, removed by the
    # bound at one bin (slot 0) and at two bins (slot 2), and reported once
    # it is stronger (slots 1 and 3). Window 2 peaks inside in every slot.
    first, _ = window_edges(cyclic_shift, 2)
    _, last = window_edges(cyclic_shift, 3)
    terminals = []
    for root, level, phase in ((129, -11, 1j), (710, -3, 1j)):
        terminals += [at_bin(root, 2, first, cyclic_shift, gain, reported=False),
                      at_bin(root, 2, first + 5, cyclic_shift, gain, 6),
                      at_bin(root, 3, last, cyclic_shift, gain, level, phase, reported=level > -6)]
    for root, level in ((22, -12), (817, -3)):
        terminals += [at_bin(root, 2, first + 1, cyclic_shift, gain),
                      at_bin(root, 3, last, cyclic_shift, gain, level, reported=level > -6)]
    return terminals


def facing_pairs(cyclic_shift, gain, ruled):
    # Edge peaks 2 to 4 dB apart at facing bins, the lower window stronger
    # (slot 0), the upper one stronger (slot 1), and across the wrap both ways
    # (slots 2 and 3). Without the boundary rule both of each pair are reported.
    _, last3 = window_edges(cyclic_shift, 3)
    _, last6 = window_edges(cyclic_shift, 6)
    pairs = [(129, 3, last3, 2), (129, 2, last3 + 1, 0), (710, 6, last6, 0), (710, 5, last6 + 1, 2),
             (22, 1, 1023, 0), (22, 0, 1024, 2), (817, 1, 1023, 4), (817, 0, 1024, 0)]
    return [at_bin(root, preamble, position, cyclic_shift, gain, level, reported=level > 0 or not ruled)
            for root, preamble, position, level in pairs]


def one_sided_edges(cyclic_shift, gain):
    # A first-bin peak of window 3 beside a greater bin of window 4, which
    # peaks inside (slot 4), and a last-bin peak of window 3 beside a greater
    # bin of window 2, which peaks inside (slot 5). Both are reported.
    first, last = window_edges(cyclic_shift, 3)
    return [at_bin(25, 3, first - 0.5, cyclic_shift, gain), at_bin(25, 4, first - 5, cyclic_shift, gain, 6),
            at_bin(814, 3, last + 0.75, cyclic_shift, gain), at_bin(814, 2, last + 6, cyclic_shift, gain, 6)]


def saturated_tie(cyclic_shift, gain):
    # Facing peaks of windows 5 and 4 that saturate the inverse transform,
    # turned so that both bins read (-32768, -32768) and tie. The last-bin
    # peak is kept.
    _, last = window_edges(cyclic_shift, 5)
    return [at_bin(34, 5, last, cyclic_shift, gain, phase=np.exp(1.25j * np.pi)),
            at_bin(34, 4, last + 1, cyclic_shift, gain, phase=np.exp(0.25j * np.pi), reported=False)]


# Levels by quarter-sample offset, the last or the first one stronger
RISING = (80, 88, 88, 100)
FALLING = (100, 88, 88, 80)
ROOTS_13 = [129, 710, 22, 817]
ROOTS_26 = [1, 64, 120, 719]
ROOTS_46 = [838, 25, 34, 805]

CASES = {
    "workload": [
        Plan(terminals=[Terminal(129, 0, 0, (24, 20, 16, 28)),
                        Terminal(838, 17, 6, (12, 26, 18, 10)),
                        Terminal(22, 40, 1, (20, 8, 30, 16)),
                        Terminal(700, 63, 3, (16, 22, 12, 24))],
             roots=ROOTS_16, antenna_mask=0xF, start_offset=ALIGNED_START_OFFSET,
             rotation=0x0B5A1C3F, seed=0x2468ACE1, noise_shift=3),
    ],
    "back_to_back": [
        Plan(terminals=[Terminal(710, 5, 8, (20, 0, 0, 0))],
             roots=[129, 710], rotation=0x01234567, seed=11, noise_shift=2),
        Plan(terminals=[Terminal(161, 0, 40, (0, 24, 12, 0))],
             roots=[1000], antenna_mask=0x6, cyclic_shift=0, threshold=0x0C00, scale=0x003,
             rotation=0xF0F0F0F1, seed=22, noise_shift=5),
        Plan(terminals=[Terminal(805, 10, 4, (0, 0, 0, 20)), Terminal(34, 31, 0, (0, 0, 0, 16))],
             roots=[34, 805], antenna_mask=0x8, cyclic_shift=26, scale=0x060, seed=33, noise_shift=4),
    ],
    "short": [
        Plan(terminals=[Terminal(710, 3, 2, (20, 0, 0, 0))],
             roots=[129, 710], rotation=0x00C49BA6, seed=5, noise_shift=4),
    ],
    "sidelobe": [
        Plan(terminals=[Terminal(129, 0, 0, (24, 0, 0, 0))],
             roots=[129], seed=7, noise_shift=5),
        Plan(terminals=[Terminal(129, 5, 2, (24, 0, 0, 0))],
             roots=[129], seed=8, noise_shift=5),
    ],
    "masked_antenna": [
        Plan(terminals=[Terminal(129, 2, 1, (28, 0, 0, 0)), Terminal(710, 20, 3, (12, 18, 0, 0))],
             roots=[129, 710], antenna_mask=0x1, seed=41, noise_shift=4),
        Plan(terminals=[], roots=[129, 710], antenna_mask=0x0),
        Plan(terminals=[Terminal(710, 45, 2, (20, 20, 0, 0))],
             roots=[129, 710], antenna_mask=0x2, seed=43, noise_shift=4),
    ],
    "scaling": [
        Plan(terminals=[Terminal(129, 4, 0, (18, 18, 0, 0)), Terminal(20, 9, 1, (108, 108, 0, 0))],
             roots=[129, 20], antenna_mask=0x3, seed=51, noise_shift=4),
        Plan(terminals=[Terminal(129, 4, 0, (18, 18, 0, 0)), Terminal(20, 9, 1, (108, 108, 0, 0))],
             roots=[129, 20], antenna_mask=0x3, scale=0x300, seed=51, noise_shift=4),
        Plan(terminals=[Terminal(129, 4, 2, (1, 0, 0, 0))],
             roots=[129, 20], seed=53, noise_shift=4),
    ],
    "config_limits": [
        Plan(terminals=[Terminal(129, 0, 0, (20, 0, 0, 0))],
             roots=[129], root_count=0, seed=61, noise_shift=4),
        Plan(terminals=[], roots=[129, 710], antenna_mask=0x0),
        Plan(terminals=[Terminal(129, 0, 0, (20, 0, 0, 0))],
             roots=[129], cyclic_shift=900, seed=63, noise_shift=4),
        Plan(terminals=[Terminal(184, 9, 1, (20, 0, 0, 0))],
             roots=[129, 710, 1, 838, 22, 817, 25, 814, 34, 805, 64, 775, 120, 839, 0, 1023],
             root_count=20, seed=64, noise_shift=4),
    ],
    "boundary": [
        Plan(terminals=quarter_sweep(ROOTS_13, 1, 58, RISING) + quarter_sweep(ROOTS_13, 45, 58, RISING)
             + [edge(129, 5, 14, 3, RISING), edge(129, 4, 0, 0, RISING, reported=False)],
             roots=ROOTS_13, seed=81, noise_shift=5, shared=True),
        Plan(terminals=quarter_sweep(ROOTS_46, 1, 219, RISING) + quarter_sweep(ROOTS_46, 7, 218, RISING)
             + quarter_sweep(ROOTS_46, 12, 217, RISING),
             roots=ROOTS_46, cyclic_shift=46, seed=82, noise_shift=5, shared=True),
    ],
    "boundary_b": [
        Plan(terminals=quarter_sweep(ROOTS_26, 1, 121, FALLING) + quarter_sweep(ROOTS_26, 19, 122, FALLING)
             + [edge(1, 7, 30, 3, FALLING, reported=False), edge(1, 6, 0, 0, FALLING),
                edge(1, 14, 29, 3, FALLING), edge(1, 13, 0, 0, FALLING)],
             roots=ROOTS_26, cyclic_shift=26, seed=83, noise_shift=5, shared=True),
    ],
    "sidelobe_near": [
        Plan(terminals=near_sidelobes(13, 60), roots=[129, 710, 22, 817], seed=91, noise_shift=6, shared=True),
    ],
    "boundary_five": [
        Plan(terminals=facing_pairs(4, 60, False) + [at_bin(25, 8, window_edges(4, 8)[1], 4, 60),
                                                     at_bin(25, 7, window_edges(4, 8)[1] + 1, 4, 60, -9,
                                                            reported=False)],
             roots=[129, 710, 22, 817, 25], cyclic_shift=4, seed=92, noise_shift=6, shared=True),
        Plan(terminals=facing_pairs(5, 60, True) + one_sided_edges(5, 60),
             roots=[129, 710, 22, 817, 25, 814], cyclic_shift=5, seed=93, noise_shift=6, shared=True),
        Plan(terminals=saturated_tie(5, 240), roots=[34], cyclic_shift=5, seed=94, noise_shift=6, shared=True),
    ],
    "end_mask": [
        Plan(terminals=[Terminal(129, 3, 2, (20, 0, 0, 0))],
             roots=[129, 710], antenna_mask=0x1, seed=101, noise_shift=4),
        Plan(terminals=[Terminal(22, 10, 1, (0, 22, 0, 0))],
             roots=[22], antenna_mask=0x2, seed=102, noise_shift=4),
        Plan(terminals=[], roots=[817], antenna_mask=0x8, seed=103, noise_shift=4),
        Plan(terminals=[], roots=[129], antenna_mask=0x0),
        Plan(terminals=[Terminal(129, 0, 0, (0, 0, 20, 0))],
             roots=[129], root_count=0, antenna_mask=0x4, seed=105, noise_shift=4),
        Plan(terminals=[], roots=[129], root_count=0, antenna_mask=0x5, seed=106, noise_shift=4),
    ],
    "end_mask/reset": [
        Plan(terminals=[], roots=[129], root_count=0, antenna_mask=0xF, seed=107, noise_shift=4),
        Plan(terminals=[], roots=[129], root_count=0, antenna_mask=0x8, seed=108, noise_shift=4),
    ],
    "end_mask/after_reset": [
        Plan(terminals=[Terminal(139, 7, 3, (20, 0, 0, 12))],
             roots=[129, 139], antenna_mask=0x9, seed=111, noise_shift=4),
        Plan(terminals=[], roots=[129], antenna_mask=0x0),
    ],
    "root_values": [
        Plan(terminals=[], roots=ROOTS_16, root_count=20, threshold=0x0700, seed=71, noise_shift=4,
             noise_reports=True),
        Plan(terminals=[], roots=ROOTS_16_COMPLEMENT, threshold=0x0700, seed=73, noise_shift=4,
             noise_reports=True),
    ],
}

CHECKS = {
    "sidelobe": check_sidelobe,
    "masked_antenna": check_masked,
    "scaling": check_scaling,
    "root_values": check_root_values,
    "boundary": check_boundary,
    "boundary_b": check_boundary,
    "sidelobe_near": check_sidelobe_near,
    "boundary_five": check_bound,
    "end_mask": check_end_mask,
    "end_mask/reset": check_end_mask_reset,
    "end_mask/after_reset": check_end_mask_after_reset,
}

# Cases of release 1.4 and later, whose end reports carry the occasion's antenna mask
END_MASK_CASES = {"end_mask", "end_mask/reset", "end_mask/after_reset"}


@dataclasses.dataclass
class Run:
    wave: list
    occasions: list
    captures: list
    buffers: list
    results: list


def build(name, plans):
    builder = Builder()
    occasions = [builder.occasion(plan) for plan in plans]
    run = Run(builder.wave, occasions, [], [], [])
    for number, (plan, occasion) in enumerate(zip(plans, occasions)):
        samples = model.capture(occasion, run.wave)
        buffer = dict(samples)
        result = model.process(occasion, buffer, number, end_mask=name in END_MASK_CASES)
        run.captures.append(samples)
        run.buffers.append(buffer)
        run.results.append(result)

        # Compare the detections with the plan
        found = sorted((slot, detection.window, detection.delay) for slot, detection in result.detections)
        print(f"  occasion {number}: mask 0x{occasion.antenna_mask:x}, {occasion.roots_used} roots,"
              f" {len(result.reports)} reports")
        for slot, detection in result.detections:
            print(f"    slot {slot} preamble {detection.window} delay {detection.delay}"
                  f" power {detection.power}, {decibels(detection.power / detection.floor):.1f} dB over the floor")
        if plan.noise_reports:
            slots = sorted({slot for slot, _ in result.detections})
            require(slots == list(range(occasion.roots_used)), f"occasion {number} reports noise in every root slot")
        else:
            planned = planned_detections(plan, occasion.roots_used)
            require(matches(planned, found), f"occasion {number} detects {found}, planned {planned}")
    if name in CHECKS:
        CHECKS[name](run)
    return run


def write(folder, run, end_mask=False):
    folder.mkdir(parents=True, exist_ok=True)
    case_words = [len(run.occasions)]
    for occasion in run.occasions:
        case_words += model.encode_occasion(occasion)
    reports = [report for result in run.results for report in result.reports]

    # Write the files and read them back through the model
    (folder / "case.hex").write_text("".join(f"{word:08x}\n" for word in case_words))
    (folder / "wave.hex").write_text("".join(f"{word:08x}\n" for word in run.wave))
    (folder / "expected.hex").write_text("".join(f"{word:016x}\n" for word in [len(reports)] + reports))
    rerun = model.run_case(model.read_hex(folder / "case.hex"), model.read_hex(folder / "wave.hex"),
                           end_mask=end_mask)
    require(rerun == reports, f"the model reads back {folder.name} with the same {len(reports)} reports")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected reports.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_FOLDER, help="folder of the cases")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown case: {' '.join(unknown)}")
        return 2

    failures = 0
    for name in names:
        started = time.monotonic()
        print(f"case {name}")
        try:
            run = build(name, CASES[name])
            write(arguments.output / name, run, name in END_MASK_CASES)
        except CaseError as error:
            print(f"    FAIL: {error}")
            failures += 1
        print(f"  {name}: {time.monotonic() - started:.1f} s")
    print("all cases written" if not failures else f"{failures} cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
