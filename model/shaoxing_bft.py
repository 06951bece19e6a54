# Shaoxing-BFT reference model

from dataclasses import dataclass, field

import numpy as np

BEAMS = 3
MIN_BEAMS = 3
MAX_BEAMS = 5
ANTENNAS = 8
GROUPS = 8
BINS = 64
PAIRS = ANTENNAS * GROUPS
SLOTS = 4
SLOT_BUSY_EDGES = 64
OLD_BLOCKS = 4
FIFO_DEPTH = 4
COUNTER_MASK = 0xFFFF
NOISE_MASK = (1 << 29) - 1

# A block's word enters the FIFO at edge 74 after its last beat, so trig_valid
# is high from the cycle after.
WORD_EDGE = 74

QUARTER_TABLE = (1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 14, 15, 15, 15)

ADDRESS_CONTROL = 0x0010
ADDRESS_REQUANT = 0x0011
ADDRESS_THRESHOLD = 0x0020
ADDRESS_PHASE = 0x0100

COUNTER_NAMES = (
    "BLOCKS_COMPLETE",
    "BEATS_REPEATED",
    "BLOCKS_ABANDONED",
    "BEATS_OLD",
    "BEATS_BUSY",
    "BLOCKS_LATE",
    "TRIGGERS_SENT",
    "TRIGGERS_LOST",
)


# Setting

def check_beams(beams):
    if not MIN_BEAMS <= beams <= MAX_BEAMS:
        raise ValueError(f"BEAMS = {beams} is outside {MIN_BEAMS} to {MAX_BEAMS}")


@dataclass(frozen=True)
class Setting:
    beams: int = BEAMS
    enable: int = 0
    noise_shift: int = 0
    median_step: int = 0
    mask_multiple: int = 0
    shifts: tuple = (0,) * ANTENNAS
    thresholds: tuple = None
    starts: tuple = None
    increments: tuple = None

    def __post_init__(self):
        check_beams(self.beams)

        # fill per-beam fields left out
        zeros = ((0,) * ANTENNAS,) * self.beams
        if self.thresholds is None:
            object.__setattr__(self, "thresholds", (0,) * self.beams)
        if self.starts is None:
            object.__setattr__(self, "starts", zeros)
        if self.increments is None:
            object.__setattr__(self, "increments", zeros)

        # check one entry per beam
        for name in ("thresholds", "starts", "increments"):
            if len(getattr(self, name)) != self.beams:
                raise ValueError(f"{name} has {len(getattr(self, name))} beams, not {self.beams}")

    def control(self):
        return ((self.enable & ((1 << self.beams) - 1))
                | (self.noise_shift & 0xF) << 8
                | (self.median_step & 0xFF) << 16
                | (self.mask_multiple & 0xFF) << 24)

    def requant(self):
        value = 0
        for antenna, shift in enumerate(self.shifts):
            value |= (shift & 0xF) << (4 * antenna)
        return value

    def writes(self):
        registers = [(ADDRESS_CONTROL, self.control()), (ADDRESS_REQUANT, self.requant())]
        for beam in range(self.beams):
            registers.append((ADDRESS_THRESHOLD + beam, self.thresholds[beam] & 0xFF))
        for beam in range(self.beams):
            for antenna in range(ANTENNAS):
                data = (self.starts[beam][antenna] & 0xFFF) | (self.increments[beam][antenna] & 0xFFF) << 16
                registers.append((ADDRESS_PHASE + 8 * beam + antenna, data))
        return registers

    @classmethod
    def from_writes(cls, writes, beams=BEAMS):
        values = {address: data for address, data in writes}
        control = values.get(ADDRESS_CONTROL, 0)
        requant = values.get(ADDRESS_REQUANT, 0)
        phases = [[values.get(ADDRESS_PHASE + 8 * b + a, 0) for a in range(ANTENNAS)] for b in range(beams)]
        return cls(
            beams=beams,
            enable=control & ((1 << beams) - 1),
            noise_shift=(control >> 8) & 0xF,
            median_step=(control >> 16) & 0xFF,
            mask_multiple=(control >> 24) & 0xFF,
            shifts=tuple((requant >> (4 * a)) & 0xF for a in range(ANTENNAS)),
            thresholds=tuple(values.get(ADDRESS_THRESHOLD + b, 0) & 0xFF for b in range(beams)),
            starts=tuple(tuple(p & 0xFFF for p in row) for row in phases),
            increments=tuple(tuple((p >> 16) & 0xFFF for p in row) for row in phases),
        )

    def restart_fields(self):
        return (self.shifts, self.starts, self.increments, self.thresholds,
                self.noise_shift, self.mask_multiple)


# Requantizer

def requantize(values, shift):
    values = np.asarray(values, dtype=np.int64)
    if shift > 0:
        values = (values + (1 << (shift - 1))) >> shift
    return np.clip(values, -7, 7)


# Weights

def sine(phase):
    quadrant, index = divmod(phase % 64, 16)
    magnitude = QUARTER_TABLE[index if quadrant in (0, 2) else 15 - index]
    return magnitude if quadrant < 2 else -magnitude


def weight(phase):
    return sine((phase + 16) % 64), sine(phase)


WEIGHT_REAL = np.array([weight(p)[0] for p in range(64)], dtype=np.int64)
WEIGHT_IMAG = np.array([weight(p)[1] for p in range(64)], dtype=np.int64)


def table_phases(setting):
    """Table phase p[beam][antenna][bin] of every weight of a block."""
    starts = np.array(setting.starts, dtype=np.int64)[:, :, None]
    increments = np.array(setting.increments, dtype=np.int64)[:, :, None]
    bins = np.arange(BINS, dtype=np.int64)[None, None, :]
    return ((starts + bins * increments) % 4096) >> 6


# Beams and power

def beam_sums(sample_real, sample_imag, phases):
    weight_real = WEIGHT_REAL[phases]
    weight_imag = WEIGHT_IMAG[phases]
    real = (sample_real[None] * weight_real - sample_imag[None] * weight_imag).sum(axis=1)
    imag = (sample_real[None] * weight_imag + sample_imag[None] * weight_real).sum(axis=1)
    return real, imag


# Bin mask

def median_update(medians, values, step):
    scaled = 16 * np.asarray(values, dtype=np.int64)
    rising = medians + step
    falling = np.maximum(medians - step, 0)
    return np.where(scaled > medians, rising, np.where(scaled < medians, falling, medians))


def bin_mask(medians, multiple):
    return 256 * medians > multiple * int(medians.sum())


# Block result

@dataclass
class BlockResult:
    block: int
    energies: list
    masked: int
    crossing: int
    strongest: int
    restart: bool
    edge: int = 0
    requantized: tuple = None
    sums: tuple = None
    powers: np.ndarray = None
    antenna_power: np.ndarray = None
    medians: np.ndarray = None
    mask: np.ndarray = None
    noise: list = None

    @property
    def triggered(self):
        return self.crossing != 0

    def word(self, lost=False):
        if not self.triggered:
            return 0
        return ((self.block & 0xFFFF)
                | self.crossing << 16
                | self.strongest << 21
                | (self.energies[self.strongest] & NOISE_MASK) << 24
                | self.masked << 53
                | int(lost) << 63)


def word_fields(word):
    return {
        "block": word & 0xFFFF,
        "crossing": (word >> 16) & ((1 << MAX_BEAMS) - 1),
        "strongest": (word >> 21) & 0x7,
        "power": (word >> 24) & NOISE_MASK,
        "masked": (word >> 53) & 0x7F,
        "reserved": (word >> 60) & 0x7,
        "lost": word >> 63,
    }


# Block processing

class Processor:
    """Arithmetic of complete blocks, with the state that spans blocks."""

    def __init__(self, beams=BEAMS, restart_on_change=True):
        check_beams(beams)
        self.beams = beams
        self.restart_on_change = restart_on_change
        self.reset()

    def reset(self):
        self.medians = np.zeros(BINS, dtype=np.int64)
        self.noise = [0] * self.beams
        self.warmup = 0
        self.active = Setting(beams=self.beams)
        self.restart_pending = True

    def activate(self, setting):
        if setting.beams != self.beams:
            raise ValueError(f"setting for {setting.beams} beams on a {self.beams}-beam build")
        changed = setting.restart_fields() != self.active.restart_fields()
        if changed and self.restart_on_change:
            self.restart_pending = True
        self.active = setting

    def compare(self, energies, setting):
        """Crossing bits, strongest beam and restart flag; updates the noise levels."""

        # restart or compare, then average
        crossing = 0
        restart = self.restart_pending
        if restart:
            self.noise = list(energies)
            self.warmup = 1
        else:
            warm = self.warmup >= (1 << setting.noise_shift)
            for beam in range(self.beams):
                enabled = (setting.enable >> beam) & 1
                above = 16 * energies[beam] > setting.thresholds[beam] * self.noise[beam]
                if enabled and warm and above:
                    crossing |= 1 << beam
                self.noise[beam] += (energies[beam] - self.noise[beam]) >> setting.noise_shift
            self.warmup = min(self.warmup + 1, 1 << setting.noise_shift)
        self.restart_pending = False

        # pick the strongest crossing beam
        strongest = 0
        best = -1
        for beam in range(self.beams):
            if (crossing >> beam) & 1 and energies[beam] > best:
                strongest = beam
                best = energies[beam]
        return crossing, strongest, restart

    def process(self, block, real, imag):
        setting = self.active

        # requantize every antenna
        sample_real = np.stack([requantize(real[a], setting.shifts[a]) for a in range(ANTENNAS)])
        sample_imag = np.stack([requantize(imag[a], setting.shifts[a]) for a in range(ANTENNAS)])

        # form beams
        beam_real, beam_imag = beam_sums(sample_real, sample_imag, table_phases(setting))
        powers = beam_real ** 2 + beam_imag ** 2

        # mask from the medians before this block
        previous = self.medians
        mask = bin_mask(previous, setting.mask_multiple)
        summed = (sample_real ** 2 + sample_imag ** 2).sum(axis=0)
        self.medians = median_update(previous, summed, setting.median_step)

        # accumulate unmasked power
        energies = [int(e) for e in (powers * ~mask[None, :]).sum(axis=1)]

        # compare and track noise
        crossing, strongest, restart = self.compare(energies, setting)
        return BlockResult(
            block=block & 0xFFFF,
            energies=energies,
            masked=int(mask.sum()),
            crossing=crossing,
            strongest=strongest,
            restart=restart,
            requantized=(sample_real, sample_imag),
            sums=(beam_real, beam_imag),
            powers=powers,
            antenna_power=summed,
            medians=self.medians,
            mask=mask,
            noise=list(self.noise),
        )


# Beat packing

def pack_beat(real, imag):
    data = 0
    for k in range(8):
        data |= ((int(real[k]) & 0xFFFF) | (int(imag[k]) & 0xFFFF) << 16) << (32 * k)
    return data


def unpack_beat(data):
    real = []
    imag = []
    for k in range(8):
        word = (data >> (32 * k)) & 0xFFFFFFFF
        real.append(((word & 0xFFFF) ^ 0x8000) - 0x8000)
        imag.append(((word >> 16) ^ 0x8000) - 0x8000)
    return real, imag


@dataclass
class Beat:
    gap: int
    block: int
    antenna: int
    group: int
    data: int

    def record(self):
        return (self.gap << 288 | (self.block & 0xFFFF) << 272 | self.antenna << 264
                | self.group << 256 | self.data)


# Block tracking

WRITTEN, REPEATED, OLD, BUSY, STARTED = "written", "repeated", "old", "busy", "started"


@dataclass
class CompletedBlock:
    block: int
    edge: int
    words: dict


class BlockTracker:
    """Beat cases of the spectrum port, with slot timing in clk edges."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.filling = None
        self.last = None
        self.words = {}
        self.busy_until = [None] * SLOTS
        self.counters = dict.fromkeys(COUNTER_NAMES[:6], 0)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def slot_busy(self, slot, edge):
        until = self.busy_until[slot]
        return until is not None and edge <= until

    def take(self, edge, block, antenna, group, data):
        """Take one beat at a clk edge; return its case and any completed block."""
        block &= 0xFFFF
        pair = (antenna, group)

        # cases 1 and 2, the filling block
        if self.filling is not None and block == self.filling:
            outcome = REPEATED if pair in self.words else WRITTEN
            if outcome == REPEATED:
                self.count("BEATS_REPEATED")
            self.words[pair] = data
            return outcome, self.complete(edge)

        # case 3, the last started block or one of the four before it
        if self.last is not None and (self.last - block) % 65536 <= OLD_BLOCKS:
            self.count("BEATS_OLD")
            return OLD, None

        # case 4, slot still being read
        if self.slot_busy(block % SLOTS, edge):
            self.count("BEATS_BUSY")
            return BUSY, None

        # case 5, a new block
        if self.filling is not None:
            self.count("BLOCKS_ABANDONED")
        self.filling = block
        self.last = block
        self.words = {pair: data}
        return STARTED, self.complete(edge)

    def complete(self, edge):
        if len(self.words) < PAIRS:
            return None
        done = CompletedBlock(self.filling, edge, self.words)
        self.busy_until[self.filling % SLOTS] = edge + SLOT_BUSY_EDGES
        self.filling = None
        self.words = {}
        self.count("BLOCKS_COMPLETE")
        return done


def block_samples(words):
    """Spectra real[a][m], imag[a][m] of a complete block."""
    real = np.zeros((ANTENNAS, BINS), dtype=np.int64)
    imag = np.zeros((ANTENNAS, BINS), dtype=np.int64)
    for (antenna, group), data in words.items():
        part_real, part_imag = unpack_beat(data)
        real[antenna, 8 * group:8 * group + 8] = part_real
        imag[antenna, 8 * group:8 * group + 8] = part_imag
    return real, imag


# Trigger FIFO

@dataclass
class FifoResult:
    entered: list = field(default_factory=list)
    transferred: list = field(default_factory=list)
    lost_blocks: list = field(default_factory=list)
    sent: int = 0
    lost: int = 0


def run_fifo(pushes, ready=None, drain_edges=4096):
    """Play (edge, BlockResult) words through the FIFO; ready(edge) gives trig_ready."""
    if ready is None:
        ready = lambda edge: True
    result = FifoResult()
    if not pushes:
        return result
    queue = []
    lost_pending = False
    pending = sorted(pushes, key=lambda item: item[0])
    index = 0
    edge = pending[0][0]
    last_edge = pending[-1][0] + drain_edges
    while edge <= last_edge and (index < len(pending) or queue):
        leaving = bool(queue) and ready(edge)
        if leaving:
            result.transferred.append((edge, queue.pop(0)))
        while index < len(pending) and pending[index][0] == edge:
            block_result = pending[index][1]
            index += 1
            if len(queue) >= FIFO_DEPTH:
                lost_pending = True
                result.lost = (result.lost + 1) & COUNTER_MASK
                result.lost_blocks.append(block_result.block)
                continue
            word = block_result.word(lost=lost_pending)
            lost_pending = False
            queue.append(word)
            result.entered.append((edge, word))
            result.sent = (result.sent + 1) & COUNTER_MASK
        edge += 1
    return result


# Whole stream

@dataclass
class StreamResult:
    results: list
    counters: dict
    noise: list
    fifo: FifoResult
    outcomes: list
    length: int


def beat_edges(beats):
    edges = []
    edge = -1
    for beat in beats:
        edge += beat.gap + 1
        edges.append(edge)
    return edges


def run_stream(beats, schedule, ready=None, restart_on_change=True):
    """Run a beat stream after a core reset.

    schedule maps a completed-block index to the setting that is active from
    that block on; index 0 gives the setting committed before the stream.
    """
    beams = {setting.beams for setting in schedule.values()}
    if len(beams) != 1:
        raise ValueError(f"schedule mixes beam counts {sorted(beams)}")
    tracker = BlockTracker()
    processor = Processor(beams=beams.pop(), restart_on_change=restart_on_change)
    results = []
    outcomes = []
    for edge, beat in zip(beat_edges(beats), beats):
        outcome, done = tracker.take(edge, beat.block, beat.antenna, beat.group, beat.data)
        outcomes.append(outcome)
        if done is None:
            continue
        index = len(results)
        if index in schedule:
            processor.activate(schedule[index])
        real, imag = block_samples(done.words)
        result = processor.process(done.block, real, imag)
        result.edge = done.edge
        results.append(result)

    pushes = [(r.edge + WORD_EDGE, r) for r in results if r.triggered]
    fifo = run_fifo(pushes, ready)
    counters = dict(tracker.counters)
    counters["TRIGGERS_SENT"] = fifo.sent
    counters["TRIGGERS_LOST"] = fifo.lost
    length = sum(beat.gap + 1 for beat in beats)
    return StreamResult(results, counters, list(processor.noise), fifo, outcomes, length)


def holding_registers(stream):
    values = [stream.counters[name] & COUNTER_MASK for name in COUNTER_NAMES]
    values += [level & NOISE_MASK for level in stream.noise]
    return values


def block_record(result):
    value = result.word(lost=False)
    value = value << 8 | int(result.triggered)
    value = value << 16 | result.block
    value = value << 8 | result.masked

    # pad to five E fields, so the fields above them keep their bit positions
    energies = list(result.energies) + [0] * (MAX_BEAMS - len(result.energies))
    for energy in energies:
        value = value << 32 | energy
    return value
