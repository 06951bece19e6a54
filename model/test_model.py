# Reference model self-test

import filecmp
import math

import numpy as np
import pytest

from model import make_cases
from model.shaoxing_bft import (
    BEAMS, BINS, BUSY, MAX_BEAMS, MIN_BEAMS, OLD, REPEATED, STARTED, WRITTEN,
    BlockResult, BlockTracker, Processor, Setting, WEIGHT_IMAG, WEIGHT_REAL,
    bin_mask, block_record, median_update, pack_beat, requantize, run_fifo, sine,
    unpack_beat, weight, word_fields,
)

# The build's BEAMS and the widest one, which sets the record layout
BEAM_COUNTS = sorted({BEAMS, MAX_BEAMS})


def random_phases(rng, beams):
    starts = tuple(tuple(int(v) for v in rng.integers(0, 4096, 8)) for _ in range(beams))
    increments = tuple(tuple(int(v) for v in rng.integers(0, 4096, 8)) for _ in range(beams))
    return starts, increments


# Weights

def test_quarter_table():
    table = [sine(i) for i in range(16)]
    assert table == [1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 14, 15, 15, 15]
    assert table == [round(15 * math.sin((i + 0.5) * 2 * math.pi / 64)) for i in range(16)]


def test_quadrant_mirrors_are_exact():
    for phase in range(64):
        angle = (phase + 0.5) * 2 * math.pi / 64
        assert weight(phase)[0] == weight((phase + 16) % 64)[1]
        assert sine(phase) == round(15 * math.sin(angle))
        assert weight(phase)[0] == round(15 * math.cos(angle))
        assert sine(phase + 32) == -sine(phase)


def test_weight_range():
    assert WEIGHT_REAL.min() == -15 and WEIGHT_REAL.max() == 15
    assert WEIGHT_IMAG.min() == -15 and WEIGHT_IMAG.max() == 15


# Requantizer

@pytest.mark.parametrize("value, shift, expected", [
    (0, 0, 0), (7, 0, 7), (8, 0, 7), (-7, 0, -7), (-8, 0, -7),
    (32767, 0, 7), (-32768, 0, -7),
    (1, 1, 1), (-1, 1, 0), (-2, 1, -1), (-3, 1, -1), (3, 1, 2), (14, 1, 7), (15, 1, 7),
    (-15, 1, -7), (-16, 1, -7), (-17, 1, -7),
    (31, 6, 0), (32, 6, 1), (-32, 6, 0), (-33, 6, -1), (479, 6, 7), (480, 6, 7), (-480, 6, -7),
    (416, 6, 7), (415, 6, 6), (-416, 6, -6), (-417, 6, -7),
    (16383, 15, 0), (16384, 15, 1), (-16384, 15, 0), (-16385, 15, -1),
    (32767, 15, 1), (-32768, 15, -1),
])
def test_requantizer_edges(value, shift, expected):
    assert int(requantize(value, shift)) == expected


def test_requantizer_matches_rounding_rule():
    values = np.arange(-32768, 32768)
    for shift in range(16):
        exact = np.floor(values / 2.0 ** shift + 0.5) if shift else values
        assert np.array_equal(requantize(values, shift), np.clip(exact, -7, 7))


# Arithmetic bounds

def test_beam_sum_bounds():
    samples = np.arange(-7, 8)
    real, imag = np.meshgrid(samples, samples, indexing="ij")
    largest = 0
    for phase in range(64):
        product_real = real * WEIGHT_REAL[phase] - imag * WEIGHT_IMAG[phase]
        product_imag = real * WEIGHT_IMAG[phase] + imag * WEIGHT_REAL[phase]
        largest = max(largest, np.abs(product_real).max(), np.abs(product_imag).max())
    assert 8 * largest <= 1680
    assert 2 * 1680 ** 2 < 2 ** 23
    assert 64 * 2 * 1680 ** 2 < 2 ** 29


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_block_bounds_at_full_scale(beams):
    rng = np.random.default_rng(1)
    for _ in range(20):
        starts, increments = random_phases(rng, beams)
        setting = Setting(beams=beams, mask_multiple=255, starts=starts, increments=increments)
        processor = Processor(beams)
        processor.activate(setting)
        real = np.where(rng.random((8, BINS)) < 0.5, -32768, 32767)
        imag = np.where(rng.random((8, BINS)) < 0.5, -32768, 32767)
        result = processor.process(0, real, imag)
        assert np.abs(result.sums[0]).max() <= 1680
        assert np.abs(result.sums[1]).max() <= 1680
        assert result.powers.max() < 2 ** 23
        assert max(result.energies) < 2 ** 29


def test_median_bound():
    medians = np.arange(0, 12799)
    for value in (0, 1, 783, 784):
        for step in (0, 1, 255):
            updated = median_update(medians, np.full(medians.shape, value), step)
            assert updated.min() >= 0
            assert updated.max() <= 12798
    assert median_update(np.array([12543]), np.array([784]), 255)[0] == 12798


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_block_matches_scalar_formulas(beams):
    rng = np.random.default_rng(3)
    starts, increments = random_phases(rng, beams)
    shifts = tuple(int(v) for v in rng.integers(0, 16, 8))
    setting = Setting(beams=beams, mask_multiple=6, median_step=40, shifts=shifts, starts=starts,
                      increments=increments)
    processor = Processor(beams)
    processor.activate(setting)
    processor.medians = rng.integers(0, 12799, BINS)
    medians = [int(v) for v in processor.medians]
    real = rng.integers(-32768, 32768, (8, BINS))
    imag = rng.integers(-32768, 32768, (8, BINS))
    result = processor.process(7, real, imag)

    # recompute every bin from the formulas
    total = sum(medians)
    energies = [0] * beams
    for m in range(BINS):
        samples = [(int(requantize(real[a, m], shifts[a])), int(requantize(imag[a, m], shifts[a])))
                   for a in range(8)]
        masked = 256 * medians[m] > 6 * total
        assert bool(result.mask[m]) == masked
        assert result.antenna_power[m] == sum(x * x + y * y for x, y in samples)
        for b in range(beams):
            re = im = 0
            for a, (x, y) in enumerate(samples):
                p = ((starts[b][a] + m * increments[b][a]) % 4096) >> 6
                wr, wi = weight(p)
                re += x * wr - y * wi
                im += x * wi + y * wr
            assert result.powers[b, m] == re * re + im * im
            if not masked:
                energies[b] += re * re + im * im
    assert result.energies == energies


# Bin mask

def test_median_update_rules():
    medians = np.array([0, 100, 160, 160, 5, 300])
    values = np.array([1, 5, 10, 20, 0, 18])
    assert median_update(medians, values, 7).tolist() == [7, 93, 160, 167, 0, 293]
    assert median_update(medians, values, 0).tolist() == medians.tolist()


def test_mask_compare():
    medians = np.zeros(BINS, dtype=np.int64)
    assert not bin_mask(medians, 0).any()
    medians[3] = 1
    medians[10] = 40
    assert np.nonzero(bin_mask(medians, 0))[0].tolist() == [3, 10]

    # a median equal to the multiple of the mean stays unmasked
    medians = np.ones(BINS, dtype=np.int64)
    assert 256 * 1 == 4 * int(medians.sum())
    assert not bin_mask(medians, 4).any()
    medians[0] = 2
    assert np.nonzero(bin_mask(medians, 4))[0].tolist() == [0]


def test_mask_uses_medians_before_update():
    processor = Processor()
    processor.activate(Setting(median_step=16, mask_multiple=0))
    real = np.zeros((8, BINS), dtype=np.int64)
    imag = np.zeros((8, BINS), dtype=np.int64)
    real[0, 7] = 1
    first = processor.process(0, real, imag)
    second = processor.process(1, real, imag)
    assert first.masked == 0
    assert second.masked == 1 and bool(second.mask[7])


# Noise level and compare

def track(processor, setting, energies):
    return [processor.compare([energy] * setting.beams, setting) for energy in energies]


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_noise_shift_zero(beams):
    every = (1 << beams) - 1
    setting = Setting(beams=beams, enable=every, noise_shift=0, thresholds=(32,) * beams)
    processor = Processor(beams)
    results = track(processor, setting, [100, 201, 200, 100, 0, 1])
    crossings = [crossing for crossing, _, _ in results]
    assert results[0][2] and crossings[0] == 0
    assert crossings[1:] == [every, 0, 0, 0, every]
    assert processor.noise == [1] * beams
    assert processor.warmup == 1


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_noise_shift_three_warmup(beams):
    every = (1 << beams) - 1
    setting = Setting(beams=beams, enable=every, noise_shift=3, thresholds=(0,) * beams)
    processor = Processor(beams)
    results = track(processor, setting, [100] * 10)
    crossings = [crossing for crossing, _, _ in results]
    assert crossings == [0] * 8 + [every, every]
    assert processor.warmup == 8

    # average rounds towards minus infinity
    processor = Processor(beams)
    track(processor, setting, [100, 0, 0, 107])
    assert processor.noise[0] == ((100 - 13) - 11) + 3


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_restart_fields(beams):
    base = Setting(beams=beams, enable=1, noise_shift=2, median_step=4, mask_multiple=8)
    processor = Processor(beams)
    processor.activate(base)
    track(processor, base, [10, 10])
    processor.activate(Setting(beams=beams, enable=3, noise_shift=2, median_step=9,
                               mask_multiple=8))
    assert not processor.restart_pending
    last_threshold = (0,) * (beams - 1) + (1,)
    for changed in (Setting(beams=beams, enable=1, noise_shift=3, median_step=4, mask_multiple=8),
                    Setting(beams=beams, enable=1, noise_shift=2, median_step=4, mask_multiple=9),
                    Setting(beams=beams, enable=1, noise_shift=2, median_step=4, mask_multiple=8,
                            thresholds=last_threshold)):
        processor = Processor(beams)
        processor.activate(base)
        track(processor, base, [10])
        processor.activate(changed)
        assert processor.restart_pending


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_strongest_lowest_index_wins_tie(beams):
    setting = Setting(beams=beams, enable=(1 << beams) - 2, thresholds=(0,) * beams)
    processor = Processor(beams)
    processor.compare([1] * beams, setting)
    crossing, strongest, _ = processor.compare([9, 5] + [7] * (beams - 2), setting)
    assert crossing == (1 << beams) - 2 and strongest == 2
    crossing, strongest, _ = processor.compare([9] + [7] * (beams - 1), setting)
    assert crossing == (1 << beams) - 2 and strongest == 1


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_crossing_bits_above_beams_stay_clear(beams):
    setting = Setting(beams=beams, enable=0xFF, thresholds=(0,) * beams)
    assert setting.control() & 0xFF == (1 << beams) - 1
    processor = Processor(beams)
    processor.compare([1] * beams, setting)
    crossing, _, _ = processor.compare([2] * beams, setting)
    assert crossing == (1 << beams) - 1


def test_beam_count_limits():
    for beams in (MIN_BEAMS - 1, MAX_BEAMS + 1):
        with pytest.raises(ValueError):
            Setting(beams=beams)
        with pytest.raises(ValueError):
            Processor(beams)
    with pytest.raises(ValueError):
        Setting(beams=3, thresholds=(0,) * 5)
    with pytest.raises(ValueError):
        Processor(3).activate(Setting(beams=5))


def test_word_layout():
    result = BlockResult(block=0xBEEF, energies=[0, 0, (1 << 29) - 1, 0, 0], masked=64,
                         crossing=0b10100, strongest=2, restart=False)
    word = result.word(lost=True)
    assert word_fields(word) == {"block": 0xBEEF, "crossing": 0b10100, "strongest": 2,
                                 "power": (1 << 29) - 1, "masked": 64, "reserved": 0, "lost": 1}
    record = block_record(result)
    assert record >> 192 == result.word(lost=False)
    assert (record >> 184) & 0xFF == 1
    assert (record >> 168) & 0xFFFF == 0xBEEF
    assert (record >> 160) & 0xFF == 64
    assert (record >> 64) & 0xFFFFFFFF == (1 << 29) - 1


@pytest.mark.parametrize("beams", range(MIN_BEAMS, MAX_BEAMS + 1))
def test_record_keeps_five_energy_fields(beams):
    energies = [0x1000001 * (b + 1) for b in range(beams)]
    result = BlockResult(block=0x1234, energies=energies, masked=7, crossing=1 << (beams - 1),
                         strongest=beams - 1, restart=False)
    record = block_record(result)
    assert record < 1 << 256
    assert record >> 192 == result.word(lost=False)
    assert (record >> 184) & 0xFF == 1
    assert (record >> 168) & 0xFFFF == 0x1234
    assert (record >> 160) & 0xFF == 7
    fields = [(record >> (128 - 32 * b)) & 0xFFFFFFFF for b in range(MAX_BEAMS)]
    assert fields == energies + [0] * (MAX_BEAMS - beams)


# Registers and beats

@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_register_round_trip(beams):
    rng = np.random.default_rng(2)
    starts, increments = random_phases(rng, beams)
    enable = 0b10110 & ((1 << beams) - 1)
    setting = Setting(beams=beams, enable=enable, noise_shift=9, median_step=200,
                      mask_multiple=17, shifts=(0, 1, 2, 3, 12, 13, 14, 15),
                      thresholds=(0, 1, 128, 254, 255)[:beams], starts=starts,
                      increments=increments)
    assert Setting.from_writes(setting.writes(), beams) == setting
    assert dict(setting.writes())[0x0010] == 0x11C80900 | enable
    assert dict(setting.writes())[0x0011] == 0xFEDC3210


@pytest.mark.parametrize("beams", BEAM_COUNTS)
def test_writes_stay_in_the_register_map(beams):
    addresses = [address for address, _ in Setting(beams=beams).writes()]
    expected = ([0x0010, 0x0011] + [0x0020 + b for b in range(beams)]
                + [0x0100 + 8 * b + a for b in range(beams) for a in range(8)])
    assert addresses == expected


def test_beat_packing():
    real = [-32768, 32767, -1, 0, 1, 100, -100, 7]
    imag = [5, -5, 32767, -32768, 0, -1, 2, -3]
    data = pack_beat(real, imag)
    assert data & 0xFFFF == 0x8000 and (data >> 16) & 0xFFFF == 5
    assert unpack_beat(data) == (real, imag)


# Block tracking

def play(tracker, beats):
    """Take (edge, block, pair) beats; return outcomes and completed block numbers."""
    outcomes = []
    completed = []
    for edge, block, pair in beats:
        outcome, done = tracker.take(edge, block, pair[0], pair[1], edge)
        outcomes.append(outcome)
        if done is not None:
            completed.append((done.block, done.edge))
    return outcomes, completed


def whole_block(block, first_edge):
    return [(first_edge + i, block, divmod(i, 8)) for i in range(64)]


def test_first_beat_starts_block_and_completes():
    tracker = BlockTracker()
    outcomes, completed = play(tracker, whole_block(3, 10))
    assert outcomes == [STARTED] + [WRITTEN] * 63
    assert completed == [(3, 73)]
    assert tracker.counters["BLOCKS_COMPLETE"] == 1


def test_first_beat_after_reset_ignores_old_rule():
    tracker = BlockTracker()
    play(tracker, whole_block(10, 0))
    tracker.reset()
    outcomes, _ = play(tracker, [(200, 9, (0, 0))])
    assert outcomes == [STARTED]


def test_repeated_pair_overwrites():
    tracker = BlockTracker()
    beats = whole_block(5, 0)
    beats.insert(10, (1000, 5, (0, 3)))
    edges = [(i, block, pair) for i, (_, block, pair) in enumerate(beats)]
    outcomes = []
    for edge, block, pair in edges:
        outcome, done = tracker.take(edge, block, pair[0], pair[1], "late" if edge == 10 else "early")
        outcomes.append(outcome)
    assert outcomes.count(REPEATED) == 1 and outcomes[10] == REPEATED
    assert done.words[(0, 3)] == "late"
    assert tracker.counters["BEATS_REPEATED"] == 1


@pytest.mark.parametrize("age, expected", [(1, OLD), (2, OLD), (4, OLD), (5, STARTED)])
def test_old_blocks(age, expected):
    tracker = BlockTracker()
    play(tracker, whole_block(100, 0))
    play(tracker, whole_block(101, 64)[:10])
    outcomes, _ = play(tracker, [(500, (101 - age) % 65536, (7, 7))])
    assert outcomes == [expected]
    assert tracker.counters["BLOCKS_ABANDONED"] == int(expected == STARTED)


def test_old_after_completion_comes_before_busy():
    tracker = BlockTracker()
    play(tracker, whole_block(8, 0))
    outcomes, _ = play(tracker, [(64, 8, (0, 0))])
    assert outcomes == [OLD]
    assert tracker.counters["BEATS_OLD"] == 1 and tracker.counters["BEATS_BUSY"] == 0


def test_busy_slot_for_64_edges():
    tracker = BlockTracker()
    _, completed = play(tracker, whole_block(104, 0))
    done = completed[0][1]
    outcomes, _ = play(tracker, [(done + 1, 108, (0, 0)), (done + 64, 108, (0, 1)),
                                 (done + 65, 108, (0, 2))])
    assert outcomes == [BUSY, BUSY, STARTED]
    assert tracker.counters["BEATS_BUSY"] == 2


def test_busy_beat_does_not_abandon():
    tracker = BlockTracker()
    _, completed = play(tracker, whole_block(109, 0))
    done = completed[0][1]
    beats = whole_block(110, done + 1)
    beats.insert(5, (done + 5, 113, (0, 0)))
    beats = [(done + 1 + i, block, pair) for i, (_, block, pair) in enumerate(beats)]
    outcomes, completed = play(tracker, beats)
    assert outcomes.count(BUSY) == 1
    assert completed[-1][0] == 110
    assert tracker.counters["BLOCKS_ABANDONED"] == 0


def test_jump_abandons_filling_block():
    tracker = BlockTracker()
    play(tracker, whole_block(111, 0)[:30])
    outcomes, _ = play(tracker, [(100, 200, (0, 0))])
    assert outcomes == [STARTED]
    assert tracker.counters["BLOCKS_ABANDONED"] == 1
    outcomes, _ = play(tracker, [(101, 111, (1, 1))])
    assert outcomes == [STARTED]
    assert tracker.counters["BLOCKS_ABANDONED"] == 2


def test_wrap_and_restart():
    tracker = BlockTracker()
    play(tracker, whole_block(65535, 0))
    outcomes, completed = play(tracker, whole_block(0, 100))
    assert outcomes[0] == STARTED and completed == [(0, 163)]
    outcomes, _ = play(tracker, [(200, 65535, (0, 0)), (201, 65532, (0, 0))])
    assert outcomes == [OLD, OLD]
    play(tracker, whole_block(40001, 300))
    outcomes, _ = play(tracker, [(500, 0, (0, 0))])
    assert outcomes == [STARTED]


def test_counters_wrap():
    tracker = BlockTracker()
    play(tracker, whole_block(1, 0))
    tracker.counters["BEATS_OLD"] = 0xFFFF
    play(tracker, [(100, 1, (0, 0))])
    assert tracker.counters["BEATS_OLD"] == 0


# Trigger FIFO

def crossing_block(number):
    return BlockResult(block=number, energies=[5] + [0] * (BEAMS - 1), masked=0, crossing=1,
                       strongest=0, restart=False)


def test_fifo_loses_words_when_full():
    pushes = [(10 * i, crossing_block(i)) for i in range(9)]
    result = run_fifo(pushes, ready=lambda edge: edge >= 75)
    assert result.sent == 5 and result.lost == 4
    assert result.lost_blocks == [4, 5, 6, 7]
    lost_bits = [word_fields(word)["lost"] for _, word in result.entered]
    assert lost_bits == [0, 0, 0, 0, 1]
    assert [word_fields(word)["block"] for _, word in result.transferred] == [0, 1, 2, 3, 8]


def test_fifo_transfer_makes_room():
    pushes = [(i, crossing_block(i)) for i in range(4)] + [(10, crossing_block(9))]
    result = run_fifo(pushes, ready=lambda edge: edge == 10)
    assert result.lost == 0 and result.sent == 5


# Generated cases

@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    make_cases.main(["--output", str(folder)])
    return folder


def test_cases_are_current(fresh_cases, pytestconfig):
    committed = pytestconfig.getoption("cases").resolve()
    assert committed.is_dir(), f"{committed} is missing"
    generated = sorted(p.relative_to(fresh_cases) for p in fresh_cases.rglob("*") if p.is_file())
    present = sorted(p.relative_to(committed) for p in committed.rglob("*") if p.is_file())
    assert generated == present
    for name in generated:
        assert filecmp.cmp(fresh_cases / name, committed / name, shallow=False), name


def read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    assert values[0] == len(values) - 1, path
    return values[1:]


def test_case_files_follow_beams(fresh_cases):
    folders = [p for p in sorted(fresh_cases.iterdir()) if p.is_dir()]
    assert len(folders) == len(make_cases.MAKERS)
    for folder in folders:
        print(f"checking {folder.name}")
        assert len(read_hex(folder / "final.hex")) == 8 + BEAMS
        for name in ("config.hex", "config2.hex"):
            if (folder / name).exists():
                writes = read_hex(folder / name)
                assert len(writes) == 2 + 9 * BEAMS
                setting = Setting.from_writes([(w >> 32, w & 0xFFFFFFFF) for w in writes])
                assert [w >> 32 for w in writes] == [a for a, _ in setting.writes()]
        for name in ("blocks.hex", "blocks2.hex"):
            if not (folder / name).exists():
                continue
            for record in read_hex(folder / name):
                assert record >> 256 == 0
                assert record >> (192 + 16 + BEAMS) & ((1 << (MAX_BEAMS - BEAMS)) - 1) == 0
                assert record & ((1 << (32 * (MAX_BEAMS - BEAMS))) - 1) == 0


# run every generator check at the other beam counts, with no files to compare
@pytest.mark.parametrize("beams", [b for b in range(MIN_BEAMS, MAX_BEAMS + 1) if b != BEAMS])
def test_cases_build_at_other_beams(beams, tmp_path):
    assert make_cases.main(["--beams", str(beams), "--output", str(tmp_path)]) == 0
    assert len(read_hex(tmp_path / "workload" / "final.hex")) == 8 + beams
