# Testbench case generator

import argparse
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model.shaoxing_bft import (
    ANTENNAS, BEAMS, BINS, GROUPS, MAX_BEAMS, MIN_BEAMS, PAIRS, SLOT_BUSY_EDGES, WORD_EDGE,
    BUSY, OLD, REPEATED, STARTED, WRITTEN,
    WEIGHT_IMAG, WEIGHT_REAL, Beat, Setting, block_record, holding_registers, pack_beat, run_fifo,
    run_stream, table_phases, word_fields,
)

COMMAND = "python3 -m model.make_cases"


@dataclass
class Case:
    name: str
    summary: str
    config: Setting
    beats: list
    config2: Setting = None
    switch_block: int = None
    switches: range = None
    ready: object = None
    notes: list = field(default_factory=list)
    first: object = None
    second: object = None
    final: list = None


# Signals

def noise(rng, sigma):
    sigma = np.broadcast_to(np.asarray(sigma, dtype=float).reshape(-1, 1), (ANTENNAS, BINS))
    return (rng.normal(size=(ANTENNAS, BINS)) + 1j * rng.normal(size=(ANTENNAS, BINS))) * sigma


def beam_weights(setting, beam):
    phases = table_phases(setting)[beam]
    return np.exp(1j * (phases + 0.5) * 2 * np.pi / 64)


def pulse(rng, setting, beam, amplitude):
    """Broadband pulse that adds up in phase in one beam."""
    common = np.exp(1j * rng.uniform(0, 2 * np.pi, BINS))[None, :]
    amplitude = np.asarray(amplitude, dtype=float).reshape(-1, 1)
    return amplitude * np.conj(beam_weights(setting, beam)) * common


def carrier(rng, bins, amplitude, directions):
    """Steady carriers in fixed bins, each with a fixed antenna phase pattern."""
    spectrum = np.zeros((ANTENNAS, BINS), dtype=complex)
    common = np.exp(1j * rng.uniform(0, 2 * np.pi))
    for bin_index, direction in zip(bins, directions):
        spectrum[:, bin_index] = np.asarray(amplitude).reshape(-1) * direction * common
    return spectrum


def to_int16(spectrum):
    real = np.clip(np.rint(spectrum.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(spectrum.imag), -32768, 32767).astype(np.int64)
    return real, imag


def random_phases(rng, beams):
    starts = tuple(tuple(int(v) for v in rng.integers(0, 4096, ANTENNAS)) for _ in range(beams))
    increments = tuple(tuple(int(v) for v in rng.integers(0, 4096, ANTENNAS)) for _ in range(beams))
    return starts, increments


def all_beams(beams):
    return (1 << beams) - 1


def scale(shifts):
    return np.array([1 << s for s in shifts], dtype=float)


# Beats

def block_words(real, imag):
    words = {}
    for antenna in range(ANTENNAS):
        for group in range(GROUPS):
            part = slice(8 * group, 8 * group + 8)
            words[(antenna, group)] = pack_beat(real[antenna, part], imag[antenna, part])
    return words


def shuffled_pairs(rng):
    pairs = [(a, g) for a in range(ANTENNAS) for g in range(GROUPS)]
    return [pairs[i] for i in rng.permutation(PAIRS)]


def block_beats(rng, number, real, imag, gaps=0):
    words = block_words(real, imag)
    beats = []
    for antenna, group in shuffled_pairs(rng):
        gap = int(gaps(rng)) if callable(gaps) else gaps
        beats.append(Beat(gap, number & 0xFFFF, antenna, group, words[(antenna, group)]))
    return beats


def junk_word(rng):
    return int.from_bytes(rng.bytes(32), "little")


class BeatScript:
    """Beat list with clk edge tracking and the expected case of every beat."""

    def __init__(self):
        self.beats = []
        self.expected = []
        self.edge = -1

    def add(self, gap, block, pair, data, expect):
        self.beats.append(Beat(gap, block & 0xFFFF, pair[0], pair[1], data))
        self.expected.append(expect)
        self.edge += gap + 1
        return self.edge

    def at(self, edge, block, pair, data, expect):
        return self.add(edge - self.edge - 1, block, pair, data, expect)


# Run and check

def run_case(case):
    case.first = run_stream(case.beats, {0: case.config})
    if case.ready is not None:
        pushes = [(r.edge + WORD_EDGE, r) for r in case.first.results if r.triggered]
        case.first.fifo = run_fifo(pushes, case.ready(case.first))
        case.first.counters["TRIGGERS_SENT"] = case.first.fifo.sent
        case.first.counters["TRIGGERS_LOST"] = case.first.fifo.lost
    if case.config2 is None:
        case.final = holding_registers(case.first)
        return
    require(all(beat.gap == 0 for beat in case.beats), f"{case.name}: gaps in a commit case")
    case.second = run_stream(case.beats, {0: case.config2})
    mixed = run_stream(case.beats, {0: case.config, case.switch_block: case.config2})
    case.final = holding_registers(mixed)


def merged_records(first, second, switch):
    """Records of a run whose first block of the second setting is switch."""
    records = []
    for index, (one, two) in enumerate(zip(first.results, second.results)):
        if index < switch:
            records.append(block_record(one))
        elif index == switch:
            records.append(block_record(two) & ~(((1 << 72) - 1) << 184))
        else:
            records.append(block_record(two))
    return records


def check_switch(case, switches):
    """Check that blocks2.hex holds after any first block of the second setting."""
    case.switches = switches
    for switch in switches:
        mixed = run_stream(case.beats, {0: case.config, switch: case.config2})
        actual = [block_record(r) for r in mixed.results]
        require(actual == merged_records(case.first, case.second, switch),
                f"{case.name}: records differ from the rule for J = {switch}")


def triggers(stream):
    return sum(r.triggered for r in stream.results)


def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


# Case 1, workload

def make_workload(rng, beams):
    shifts = (6, 7, 8, 7, 6, 8, 7, 7)
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=3, median_step=192,
                     mask_multiple=12, shifts=shifts, thresholds=(40, 44, 40, 48, 44)[:beams],
                     starts=starts, increments=increments)
    gain = scale(shifts)
    carrier_bins = (9, 37, 52)
    directions = [np.exp(1j * rng.uniform(0, 2 * np.pi, ANTENNAS)) for _ in carrier_bins]
    beats = []
    first_block = 65500
    for index in range(120):
        spectrum = noise(rng, 1.8 * gain)
        spectrum += carrier(rng, carrier_bins, 6.0 * gain, directions)
        if index >= 10 and rng.random() < 0.3:
            spectrum += pulse(rng, config, int(rng.integers(beams)), rng.uniform(1.0, 3.5) * gain)
        real, imag = to_int16(spectrum)
        beats += block_beats(rng, first_block + index, real, imag)
    case = Case("workload", "Back-to-back blocks at one beat per cycle with noise, three steady "
                "carriers and pulses steered at single beams", config, beats)
    run_case(case)
    results = case.first.results
    crossed = triggers(case.first)
    require(0 < crossed < len(results) // 2, f"workload crosses in {crossed} blocks")
    require(all(r.masked >= 3 for r in results[-40:]), "workload carriers not masked at the end")
    require(results[0].masked == 0, "workload masks the first block")
    case.notes.append(f"Blocks follow one another every 64 cycles, numbered from {first_block} "
                      "through the wrap to 0. "
                      f"{crossed} of {len(results)} blocks trigger. The carriers (bins "
                      f"{', '.join(map(str, carrier_bins))}) are masked from block "
                      f"{next(i for i, r in enumerate(results) if r.masked >= 3)} on.")
    return case


# Case 2, beat cases

def make_beats(rng, beams):
    shifts = (7,) * ANTENNAS
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=1, median_step=64,
                     mask_multiple=32, shifts=shifts, thresholds=(32,) * beams, starts=starts,
                     increments=increments)
    gain = scale(shifts)

    def spectrum_words(with_pulse):
        spectrum = noise(rng, 1.8 * gain)
        if with_pulse:
            spectrum += pulse(rng, config, int(rng.integers(beams)), 3.0 * gain)
        return block_words(*to_int16(spectrum))

    def gap():
        return int(rng.integers(0, 4))

    script = BeatScript()
    notes = []

    def full_block(number, gaps=None, with_pulse=False, extra=None):
        words = spectrum_words(with_pulse)
        for position, pair in enumerate(shuffled_pairs(rng)):
            expect = STARTED if position == 0 else WRITTEN
            script.add(gap() if gaps is None else gaps, number, pair, words[pair], expect)
            if extra is not None:
                extra(position, pair)
        return script.edge

    # start after reset
    full_block(100)
    notes.append("Block 100 is started by the first beat after reset.")

    # repeat five pairs with junk first
    words = spectrum_words(False)
    pairs = shuffled_pairs(rng)
    repeated = set(pairs[i] for i in rng.choice(range(1, 60), 5, replace=False))
    for position, pair in enumerate(pairs):
        if pair in repeated:
            script.add(gap(), 101, pair, junk_word(rng), STARTED if position == 0 else WRITTEN)
            script.add(gap(), 101, pair, words[pair], REPEATED)
        else:
            script.add(gap(), 101, pair, words[pair], STARTED if position == 0 else WRITTEN)
    notes.append("Block 101 repeats five pairs. The first word of each is junk, and the second is "
                 "the one kept.")

    # late beats of older blocks
    def late(position, pair):
        if position in (10, 30, 50):
            number = {10: 101, 30: 100, 50: 98}[position]
            script.add(gap(), number, pair, junk_word(rng), OLD)
    done = full_block(102, with_pulse=True, extra=late)
    script.add(0, 102, (3, 3), junk_word(rng), OLD)
    notes.append("Beats of blocks 101, 100 and 98 arrive while 102 fills, and a beat of 102 "
                 "follows its completion at once. All four are old, the last one although its "
                 "slot is busy.")

    # lost beats, then a jump back by five
    words = spectrum_words(False)
    pairs = shuffled_pairs(rng)
    for position, pair in enumerate(pairs[:60]):
        script.add(gap() + 1, 103, pair, words[pair], STARTED if position == 0 else WRITTEN)
    require(script.edge > done + SLOT_BUSY_EDGES, "beats: slot of 98 still busy")
    full_block(98, with_pulse=True)
    notes.append("Block 103 loses four beats and is abandoned by a beat of block 98 (five "
                 "behind), which starts and completes.")

    # jump of exactly four into a busy slot
    done = full_block(104, gaps=0)
    words = spectrum_words(False)
    pairs = shuffled_pairs(rng)
    script.at(done + 1, 108, pairs[63], junk_word(rng), BUSY)
    script.at(done + 30, 108, pairs[62], junk_word(rng), BUSY)
    script.at(done + SLOT_BUSY_EDGES, 108, pairs[61], junk_word(rng), BUSY)
    script.at(done + SLOT_BUSY_EDGES + 1, 108, pairs[0], words[pairs[0]], STARTED)
    for pair in pairs[1:]:
        script.add(gap(), 108, pair, words[pair], WRITTEN)
    notes.append("Beats of block 108 arrive 1, 30 and 64 edges after block 104 completes and "
                 "find its slot busy. The beat 65 edges after starts block 108.")

    # busy slot while another block fills
    done = full_block(109, gaps=0)
    words = spectrum_words(True)
    pairs = shuffled_pairs(rng)
    script.at(done + 1, 110, pairs[0], words[pairs[0]], STARTED)
    script.at(done + 5, 113, pairs[5], junk_word(rng), BUSY)
    for pair in pairs[1:]:
        script.add(gap(), 110, pair, words[pair], WRITTEN)
    notes.append("A beat of block 113 lands in the busy slot of 109 while 110 fills, and 110 "
                 "still completes.")

    # jump of more than four abandons the filling block
    words = spectrum_words(False)
    for position, pair in enumerate(shuffled_pairs(rng)[:30]):
        script.add(gap(), 111, pair, words[pair], STARTED if position == 0 else WRITTEN)
    full_block(200)
    notes.append("Block 111 is abandoned after 30 beats by a jump to block 200.")

    # restart from a high number
    full_block(40001, with_pulse=True)
    full_block(0)
    full_block(1)
    notes.append("Blocks 40001, 0 and 1 follow, as after a channelizer restart.")

    # wrap through 65535
    full_block(65532)
    full_block(65533)
    full_block(65534, with_pulse=True)
    full_block(65535)

    def late_wrap(position, pair):
        if position == 20:
            script.add(gap(), 65535, pair, junk_word(rng), OLD)
    full_block(0, extra=late_wrap)

    def late_four(position, pair):
        if position == 20:
            script.add(gap(), 65533, pair, junk_word(rng), OLD)
    full_block(1, extra=late_four)
    full_block(2, with_pulse=True)
    notes.append("Blocks 65532 to 65535 and 0 to 2 wrap the number. Block 65532 is five behind "
                 "block 1, so it starts. A beat of 65535 during block 0 and one of 65533 during "
                 "block 1 (four behind) are old.")

    case = Case("beats", "Beat cases of block tracking with varied gaps", config, script.beats)
    run_case(case)
    require(case.first.outcomes == script.expected, "beats: a beat falls into an unplanned case")
    case.notes += notes
    counters = case.first.counters
    case.notes.append(f"The counters end at {counters['BLOCKS_COMPLETE']} complete, "
                      f"{counters['BEATS_REPEATED']} repeated, {counters['BLOCKS_ABANDONED']} "
                      f"abandoned, {counters['BEATS_OLD']} old and {counters['BEATS_BUSY']} busy. "
                      "Every dropped beat carries junk data.")
    return case


# Case 3, commit

def make_commit(rng, beams):
    shifts = (7,) * ANTENNAS
    starts, increments = random_phases(rng, beams)
    starts2, increments2 = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=0, median_step=64,
                     mask_multiple=32, shifts=shifts, thresholds=(40,) * beams, starts=starts,
                     increments=increments)
    config2 = Setting(beams=beams, enable=all_beams(beams), noise_shift=0, median_step=64,
                      mask_multiple=32, shifts=shifts, thresholds=(48, 32, 56, 40, 36)[:beams],
                      starts=starts2, increments=increments2)
    gain = scale(shifts)
    switch = 15
    beats = []
    for index in range(30):
        spectrum = noise(rng, 1.8 * gain)
        if index % 3 == 2:
            setting = config if index < switch else config2
            spectrum += pulse(rng, setting, int(rng.integers(beams)), rng.uniform(2.0, 3.0) * gain)
        beats += block_beats(rng, 500 + index, *to_int16(spectrum))
    case = Case("commit", "Second setting committed mid-stream, with new thresholds and phases",
                config, beats, config2=config2, switch_block=switch)
    run_case(case)
    check_switch(case, range(1, 30))
    require(triggers(case.first) > 3 and triggers(case.second) > 3, "commit: too few triggers")
    case.notes.append(f"Every third block carries a pulse, steered at a beam of config.hex before "
                      f"block {switch} and at a beam of config2.hex from then on. "
                      f"{triggers(case.first)} blocks trigger under config.hex and "
                      f"{triggers(case.second)} under config2.hex.")
    return case


# Case 4, gain

def make_gain(rng, beams):
    shifts = (7,) * ANTENNAS
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=3, median_step=32,
                     mask_multiple=64, shifts=shifts, thresholds=(28,) * beams, starts=starts,
                     increments=increments)
    config2 = Setting(beams=beams, enable=all_beams(beams), noise_shift=3, median_step=32,
                      mask_multiple=64, shifts=tuple(s - 1 for s in shifts),
                      thresholds=config.thresholds, starts=starts, increments=increments)
    gain = scale(shifts)
    switch = 14
    beats = []
    for index in range(32):
        beats += block_beats(rng, 1000 + index, *to_int16(noise(rng, 1.5 * gain)))
    case = Case("gain", "Noise only, then every requantizer shift lowered by one", config, beats,
                config2=config2, switch_block=switch)
    run_case(case)
    switches = range(9, 32)
    check_switch(case, switches)
    require(triggers(case.first) == 0 and triggers(case.second) == 0, "gain: a block triggers")
    require(all(r.masked == 0 for r in case.first.results + case.second.results), "gain: masked bins")
    ratio = np.mean([r.energies for r in case.second.results[8:]]) / np.mean(
        [r.energies for r in case.first.results[8:]])
    unguarded = run_stream(beats, {0: config, switch: config2}, restart_on_change=False)
    held = [i for i, r in enumerate(unguarded.results) if r.triggered]
    require(held, "gain: no trigger even without the restart rule")
    for other in switches:
        alternative = run_stream(beats, {0: config, other: config2}, restart_on_change=False)
        require(triggers(alternative) > 0, f"gain: no trigger without restart at block {other}")
    case.notes.append(f"Block power rises by {ratio:.2f} times. Without the restart rule, blocks "
                      f"{', '.join(map(str, held))} would trigger after a switch at block {switch}, "
                      f"and some block would trigger for any switch from block 9 on.")
    return case


# Case 5, mask

def make_mask(rng, beams):
    shifts = (7,) * ANTENNAS
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=3, median_step=255,
                     mask_multiple=32, shifts=shifts, thresholds=(24,) * beams, starts=starts,
                     increments=increments)
    config2 = Setting(beams=beams, enable=all_beams(beams), noise_shift=3, median_step=255,
                      mask_multiple=128, shifts=shifts, thresholds=config.thresholds,
                      starts=starts, increments=increments)
    gain = scale(shifts)
    carrier_bin = 21
    direction = np.conj(beam_weights(config, 0)[:, carrier_bin])
    switch = 32
    blocks = 48
    beats = []
    for index in range(blocks):
        spectrum = noise(rng, 1.2 * gain) + carrier(rng, [carrier_bin], 6.5 * gain, [direction])
        beats += block_beats(rng, 2000 + index, *to_int16(spectrum))
    case = Case("mask", "Steady carrier masked at mask_multiple 32, then mask_multiple raised to 128",
                config, beats, config2=config2, switch_block=switch)
    run_case(case)
    switches = range(24, blocks)
    check_switch(case, switches)
    first_masked = blocks
    while first_masked > 0 and case.first.results[first_masked - 1].mask[carrier_bin]:
        first_masked -= 1
    require(first_masked < 24, f"mask: carrier masked only from block {first_masked}")
    require(all(r.masked == 1 for r in case.first.results[first_masked:]), "mask: noise bins masked")
    require(all(r.masked == 0 for r in case.second.results), "mask: bins masked at 128")
    require(triggers(case.first) == 0 and triggers(case.second) == 0, "mask: a block triggers")
    unguarded = run_stream(beats, {0: config, switch: config2}, restart_on_change=False)
    held = [i for i, r in enumerate(unguarded.results) if r.triggered]
    require(held, "mask: no trigger even without the restart rule")
    for other in switches:
        alternative = run_stream(beats, {0: config, other: config2}, restart_on_change=False)
        require(triggers(alternative) > 0, f"mask: no trigger without restart at block {other}")
    ratio = case.second.results[-1].energies[0] / case.first.results[-1].energies[0]
    case.notes.append(f"The carrier in bin {carrier_bin} is steered at beam 0 and is masked for good from "
                      f"block {first_masked} on under config.hex. Unmasking it raises beam 0's block "
                      f"power by {ratio:.1f} times. Without the restart rule, blocks "
                      f"{', '.join(map(str, held))} would trigger after a switch at block {switch}, "
                      f"and some block would trigger for any switch from block 24 on.")
    return case


# Case 6, phases

def covering_phases(rng, beams):
    """Starts and increments whose 64 bins visit every table phase."""
    starts = []
    increments = []
    for _ in range(beams):
        row_starts = []
        row_increments = []
        for _ in range(ANTENNAS):
            while True:
                start = int(rng.integers(0, 4096))
                increment = int(rng.integers(0, 64)) * 64 + int(rng.integers(1, 64))
                phases = ((start + np.arange(BINS) * increment) % 4096) >> 6
                if len(set(phases.tolist())) == 64:
                    break
            row_starts.append(start)
            row_increments.append(increment)
        starts.append(tuple(row_starts))
        increments.append(tuple(row_increments))
    return tuple(starts), tuple(increments)


def wrong_weights(phase):
    real = int(WEIGHT_REAL[phase])
    imag = int(WEIGHT_IMAG[phase])
    candidates = {(int(WEIGHT_REAL[p]), int(WEIGHT_IMAG[p])) for p in range(64)}
    candidates |= {(-real, imag), (real, -imag), (imag, real), (-imag, -real)}
    candidates |= {(real + d, imag) for d in (-1, 1)} | {(real, imag + d) for d in (-1, 1)}
    candidates.discard((real, imag))
    return sorted(candidates)


def undetected_weights(setting, results):
    """(beam, antenna, phase, weight) whose change leaves every block power as it is."""
    phases = table_phases(setting)
    missed = []
    for beam in range(setting.beams):
        for antenna in range(ANTENNAS):
            for phase in range(64):
                bin_index = int(np.nonzero(phases[beam, antenna] == phase)[0][0])
                right = (int(WEIGHT_REAL[phase]), int(WEIGHT_IMAG[phase]))
                for wrong in wrong_weights(phase):
                    if not any(power_changes(r, beam, antenna, bin_index, right, wrong)
                               for r in results):
                        missed.append((beam, antenna, phase, wrong))
    return missed


def power_changes(result, beam, antenna, bin_index, right, wrong):
    sample_real = int(result.requantized[0][antenna, bin_index])
    sample_imag = int(result.requantized[1][antenna, bin_index])
    delta_real = wrong[0] - right[0]
    delta_imag = wrong[1] - right[1]
    sum_real = int(result.sums[0][beam, bin_index])
    sum_imag = int(result.sums[1][beam, bin_index])
    after_real = sum_real + sample_real * delta_real - sample_imag * delta_imag
    after_imag = sum_imag + sample_real * delta_imag + sample_imag * delta_real
    return after_real ** 2 + after_imag ** 2 != sum_real ** 2 + sum_imag ** 2


def make_phases(rng, beams):
    shift = 4
    starts, increments = covering_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=0, median_step=16,
                     mask_multiple=255, shifts=(shift,) * ANTENNAS, thresholds=(0,) * beams,
                     starts=starts, increments=increments)
    gap = 1500
    beats = []
    for index in range(4):
        values = rng.integers(-7, 8, size=(2, ANTENNAS, BINS)) * (1 << shift)
        values += rng.integers(-(1 << (shift - 1)), 1 << (shift - 1), size=values.shape)
        block = block_beats(rng, 3000 + index, values[0], values[1])
        if index > 0:
            block[0].gap = gap
        beats += block
    case = Case("phases", "Every (beam, antenna) weight at all 64 table phases, block powers read "
                "through NOISE_LEVEL", config, beats)
    run_case(case)
    for result in case.first.results:
        require(result.masked == 0, "phases: masked bins")
    missed = undetected_weights(config, case.first.results)
    require(not missed, f"phases: {len(missed)} wrong weights leave every block power unchanged")
    case.notes.append(f"Each block after the first is preceded by {gap} idle cycles. With "
                      "noise_shift 0, NOISE_LEVEL[b] holds E[b] of the last block (the first block "
                      "too, as it restarts the noise levels). After each block's trigger decision "
                      "(75 cycles after its last beat), write SNAPSHOT, wait until "
                      f"STATUS.snapshot_open clears and read 0x0210 to {0x0210 + beams - 1:#06x} "
                      f"to get every beam's block power, and compare them with E0 to E{beams - 1} "
                      "of the record. With threshold 0 every block after the first triggers.")
    case.notes.append("A wrong weight (any other table weight, a sign or swap of its parts, or a "
                      "part off by one) at any (beam, antenna, phase) changes some block power.")
    return case


# Case 7, limits

def make_limits(rng, beams):
    shifts = (0, 15, 0, 0, 0, 15, 0, 0)
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=0, median_step=255,
                     mask_multiple=0, shifts=shifts, thresholds=(0, 255, 0, 255, 128)[:beams],
                     starts=starts, increments=increments)
    edges = np.array([-32768, 32767, -32767, 16383, 16384, -16384, -16385, 8, -8, 7])
    every = range(0, BINS)
    none = range(0, 0)
    plan = [("edges", range(0, 8)), ("tiny", range(8, 9)), ("edges", range(9, 41)),
            ("edges", range(41, 64)), ("edges", none), ("full", every), ("full", every),
            ("edges", range(20, 44)), ("edges", none), ("edges", none), ("edges", none),
            ("steered", every), ("steered", every)]
    beats = []
    for index, (kind, active) in enumerate(plan):
        real = np.zeros((ANTENNAS, BINS), dtype=np.int64)
        imag = np.zeros((ANTENNAS, BINS), dtype=np.int64)
        if kind == "tiny":
            real[0, active] = 1
        elif kind == "edges":
            for bin_index in active:
                real[:, bin_index] = rng.choice(edges, ANTENNAS)
                imag[:, bin_index] = rng.choice(edges, ANTENNAS)
        elif kind == "full":
            real = np.where(rng.random((ANTENNAS, BINS)) < 0.5, -32768, 32767)
            imag = np.where(rng.random((ANTENNAS, BINS)) < 0.5, -32768, 32767)
        else:
            real, imag = to_int16(pulse(rng, config, 2, np.full(ANTENNAS, 46341.0)))
        beats += block_beats(rng, 4000 + index, real, imag, gaps=lambda r: r.integers(0, 2))
    case = Case("limits", "Full-scale inputs at shifts 0 and 15, threshold multiples 0 and 255, "
                "mask_multiple 0, noise_shift 0", config, beats)
    run_case(case)
    results = case.first.results
    crossed = [r.crossing for r in results]
    highest = sum(1 << b for b, h in enumerate(config.thresholds) if h == 255)
    lowest = sum(1 << b for b, h in enumerate(config.thresholds) if h == 0)
    require(any(c & highest for c in crossed), "limits: no crossing at threshold 255")
    require(any(c & lowest and not c & highest for c in crossed), "limits: 255 never holds off")
    require(any(r.energies[0] == 0 and not r.restart for r in results), "limits: no block with E = 0")
    require(max(max(r.energies) for r in results) >= 1 << 25, "limits: block power below 2^25")
    case.notes.append("Blocks switch groups of bins on from zero, so that with mask_multiple 0 "
                      "only bins whose median is still 0 count. The last two blocks are steered "
                      "at beam 2 at full scale after three empty blocks, for the largest block "
                      f"power of the set ({max(max(r.energies) for r in results)}).")
    case.notes.append(f"Crossing bits per block, beam {beams - 1} first: " +
                      ", ".join(f"{c:0{beams}b}" for c in crossed) + ".")
    case.notes.append("Masked bins per block: " + ", ".join(str(r.masked) for r in results) + ".")
    return case


# Case 8, fifo

def make_fifo(rng, beams):
    shifts = (7,) * ANTENNAS
    starts, increments = random_phases(rng, beams)
    config = Setting(beams=beams, enable=all_beams(beams), noise_shift=0, median_step=64,
                     mask_multiple=255, shifts=shifts, thresholds=(0,) * beams, starts=starts,
                     increments=increments)
    gain = scale(shifts)
    beats = []
    for index in range(16):
        beats += block_beats(rng, 5000 + index, *to_int16(noise(rng, 1.8 * gain)))
    hold = 8

    def ready(stream):
        release = stream.results[hold].edge + 80
        return lambda edge: edge >= release

    case = Case("fifo", "Trigger FIFO overflow with trig_ready held low", config, beats, ready=ready)
    run_case(case)
    require(all(r.triggered for r in case.first.results[1:]), "fifo: a block does not cross")
    fifo = case.first.fifo
    lost_words = [fields["block"] for fields in map(word_fields, (w for _, w in fifo.entered))
                  if fields["lost"]]
    case.notes.append(f"trig_ready is low from reset until 80 edges after the edge that takes the "
                      f"last beat of block index {hold} (block {results_block(case, hold)}) and high "
                      f"from then on. Block index 0 restarts the noise levels, and blocks 1 to "
                      f"{hold} form their words while trig_ready is low. The first four fill the "
                      f"FIFO.")
    case.notes.append(f"Expected: TRIGGERS_SENT {fifo.sent}, TRIGGERS_LOST {fifo.lost}, words of "
                      f"blocks {', '.join(map(str, fifo.lost_blocks))} lost, and the lost bit set in "
                      f"the word of block {', '.join(map(str, lost_words))} only. final.hex assumes "
                      f"this pattern.")
    return case


def results_block(case, index):
    return case.first.results[index].block


# Files

def write_hex(path, records, width):
    digits = width // 4
    lines = [f"{len(records):0{digits}x}"] + [f"{value:0{digits}x}" for value in records]
    path.write_text("\n".join(lines) + "\n")


def write_case(root, case):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    write_hex(folder / "config.hex", [a << 32 | d for a, d in case.config.writes()], 48)
    write_hex(folder / "beats.hex", [beat.record() for beat in case.beats], 304)
    write_hex(folder / "blocks.hex", [block_record(r) for r in case.first.results], 256)
    if case.config2 is not None:
        write_hex(folder / "config2.hex", [a << 32 | d for a, d in case.config2.writes()], 48)
        write_hex(folder / "blocks2.hex", [block_record(r) for r in case.second.results], 256)
    write_hex(folder / "final.hex", case.final, 32)


# Case list

def introduction(beams):
    return (
        f"These files are generated by ``{COMMAND}`` (``make cases``) from the reference "
        "model in model/. Do not edit them. Change the generator and run it again. The seeds "
        "are fixed, so every run writes the same files, and the model's self-test fails when "
        "the committed files differ from a fresh run.",
        f"Each folder holds one case for the BEAMS = {beams} build and is played by the bench "
        "run named after it (``+test=workload`` for example). The bench must be built with the "
        "same BEAMS. Cycles are clk cycles of beats.hex, gaps included.",
    )


FORMATS = """\
Files
-----

Every file is read with ``$readmemh``. Values are hex, one record per line,
most significant bits first. Line 0 holds the number of records that follow,
zero-extended to the line width.

+-------------+-------+-------------------------------------------------------+
| File        | Width | Record                                                |
+=============+=======+=======================================================+
| config.hex  | 48    | {address[15:0], data[31:0]}, the register writes to   |
|             |       | send before the first commit                          |
+-------------+-------+-------------------------------------------------------+
| config2.hex | 48    | The writes of the second setting                      |
+-------------+-------+-------------------------------------------------------+
| beats.hex   | 304   | {gap[15:0], block[15:0], antenna[7:0], group[7:0],    |
|             |       | data[255:0]}, gap idle cycles with spec_valid low     |
|             |       | followed by one beat                                  |
+-------------+-------+-------------------------------------------------------+
| blocks.hex  | 256   | {word[63:0], triggered[7:0], block[15:0],             |
|             |       | masked[7:0], E0[31:0], E1[31:0], E2[31:0], E3[31:0],  |
|             |       | E4[31:0]}, one record for each block that completes,  |
|             |       | in order                                              |
+-------------+-------+-------------------------------------------------------+
| blocks2.hex | 256   | The same under the second setting                     |
+-------------+-------+-------------------------------------------------------+
| final.hex   | 32    | Holding registers after a snapshot at the end of the  |
|             |       | run, 0x0200 to 0x0207 then NOISE_LEVEL[0] to          |
|             |       | NOISE_LEVEL[BEAMS-1]                                  |
+-------------+-------+-------------------------------------------------------+

The word in blocks.hex has its lost bit at 0 and is 0 when triggered is 0.
The E fields of beams at and above BEAMS are 0, so a record has the same
layout at every BEAMS. config.hex and config2.hex write THRESHOLD[b] and
PHASE[b][a] only for b below BEAMS, because the other addresses are not
mapped.

Playing a case
--------------

Reset both domains, write config.hex over the ring, commit it and wait until
STATUS shows no request open. For a case with config2.hex, write config2.hex
next. It stays in the programmed setting until the commit in the stream.
Then play beats.hex from its first record. Keep trig_ready high unless the
case says otherwise, so that no word is lost.

Every trigger word must match the next triggered record in order. The model
puts a word into the FIFO at edge 74, counted from the edge that takes the
block's last beat, so with trig_ready high every word leaves at edge 75.
After the last word, take a snapshot and compare the holding registers with
final.hex.

Second setting
--------------

blocks2.hex is the run of the whole stream under config2.hex, as if that
setting had been committed before the first beat. If block J (counted from 0
in blocks.hex order) is the first block of the second setting, you expect the
records of blocks.hex before J and those of blocks2.hex from J on, except
that block J restarts the noise levels and forms no word. Its E and masked
fields are still those of blocks2.hex.

The rule is exact because the settings are chosen for it. The commit case
has noise_shift 0 in both settings, so the noise levels after block J do not
depend on earlier blocks. In the gain and mask cases no block triggers on
either side of J. The medians evolve the same under both settings in the
commit and mask cases (same REQUANT and median_step), and no bin is masked
in the gain case. The generator checks the rule against the model for every
J in the range given in the case table.

final.hex assumes the J given in the table. For another J, TRIGGERS_SENT is
the number of triggered records that the rule gives. These cases run back to
back from their first beat (every gap 0), so block i takes its last beat at
edge 64i + 63 counted from the edge that takes the first beat, and its read
starts at edge 64i + 65. Block J is the first block of the second setting
when the staging copy is kept at an edge from 64J + 1 to 64J + 64.
"""


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


def case_table(cases):
    rows = [("Case", "Blocks", "Beats", "Cycles", "J", "J checked")]
    for case in cases:
        switch = checked = "-"
        if case.config2 is not None:
            switch = str(case.switch_block)
            checked = f"{min(case.switches)} to {max(case.switches)}"
        rows.append((case.name, str(len(case.first.results)), str(len(case.beats)),
                     str(case.first.length), switch, checked))
    total = sum(case.first.length for case in cases)
    rows.append(("total", "", "", str(total), "", ""))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip()
    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def setting_text(name, setting):
    return (f"{name} sets enable {setting.enable:0{setting.beams}b}, "
            f"noise_shift {setting.noise_shift}, "
            f"median_step {setting.median_step}, mask_multiple {setting.mask_multiple}, "
            f"shifts {' '.join(map(str, setting.shifts))} and thresholds "
            f"{' '.join(map(str, setting.thresholds))}.")


def write_readme(root, cases, beams):
    parts = ["Testbench cases", "===============", ""]
    for text in introduction(beams):
        parts += [paragraph(text), ""]
    parts += [case_table(cases), "", FORMATS, "Cases", "-----", ""]
    for case in cases:
        parts += [case.name, "~" * len(case.name), "", paragraph(case.summary + "."), ""]
        parts += [paragraph(setting_text("config.hex", case.config)), ""]
        if case.config2 is not None:
            parts += [paragraph(setting_text("config2.hex", case.config2)), ""]
        for note in case.notes:
            parts += [paragraph(note), ""]
    (root / "README.rst").write_text("\n".join(parts).rstrip() + "\n")


# Main

MAKERS = (make_workload, make_beats, make_commit, make_gain, make_mask, make_phases,
          make_limits, make_fifo)
SEED = 20250601
CYCLE_BUDGET = 60000


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--beams", type=int, default=BEAMS, choices=range(MIN_BEAMS, MAX_BEAMS + 1),
                        help=f"beam count of the build (default {BEAMS})")
    args = parser.parse_args(argv)

    print(f"make_cases: BEAMS = {args.beams}", flush=True)
    cases = []
    for number, maker in enumerate(MAKERS):
        rng = np.random.default_rng([SEED, number])
        case = maker(rng, args.beams)
        write_case(args.output, case)
        cases.append(case)
        print(f"make_cases: {case.name:9s} {len(case.first.results):4d} blocks "
              f"{case.first.length:6d} cycles", flush=True)

    total = sum(case.first.length for case in cases)
    require(total <= CYCLE_BUDGET, f"{total} cycles in all, above {CYCLE_BUDGET}")
    write_readme(args.output, cases, args.beams)
    print(f"make_cases: {len(cases)} cases, {total} cycles, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
