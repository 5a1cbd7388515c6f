"""HORTENSIA-OGU reference model"""

from dataclasses import dataclass

from prior_table import TABLE as PRIOR

SLOTS = 4096
CELLS = 2048
EVIDENCE_BEATS = 128
RECORD_BEATS = 512
LOG_ODDS_LIMIT = 12288
RESET_SEEDS = (0xACE1, 0x1D2B, 0x7F4A, 0x3C95)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def unpack(word, width, count):
    return [bits(word, width * i, width) for i in range(count)]


@dataclass
class Particle:
    cell_x: int
    cell_y: int
    sub_x: int
    sub_y: int
    vel_x: int
    vel_y: int
    weight: int

    @classmethod
    def decode(cls, word):
        return cls(
            cell_x=bits(word, 0, 6),
            cell_y=bits(word, 6, 5),
            sub_x=bits(word, 11, 4),
            sub_y=bits(word, 15, 4),
            vel_x=signed(bits(word, 19, 5), 5),
            vel_y=signed(bits(word, 24, 4), 4),
            weight=bits(word, 28, 4),
        )

    def encode(self):
        return (
            (self.cell_x & 0x3F)
            | (self.cell_y & 0x1F) << 6
            | (self.sub_x & 0xF) << 11
            | (self.sub_y & 0xF) << 15
            | (self.vel_x & 0x1F) << 19
            | (self.vel_y & 0xF) << 24
            | (self.weight & 0xF) << 28
        )

    @property
    def px(self):
        return self.cell_x << 4 | self.sub_x

    @property
    def py(self):
        return self.cell_y << 4 | self.sub_y

    @property
    def cell(self):
        return self.cell_y * 64 + self.cell_x


@dataclass
class Params:
    interval: int = 0x10
    ego_x: int = 0
    ego_y: int = 0
    particle_limit: int = 0x1000
    cycle_limit: int = 0xFFFF
    seeds: tuple = RESET_SEEDS

    def registers(self):
        """Register values in the order INTERVAL, EGO_X, ..., SEED3."""
        return [
            self.interval & 0xFF,
            self.ego_x & 0xFF,
            self.ego_y & 0xFF,
            self.particle_limit & 0x1FFF,
            self.cycle_limit & 0xFFFF,
        ] + [seed & 0xFFFF for seed in self.seeds]


@dataclass
class Frame:
    exits: list
    records: list
    status: int
    mass: list


def lfsr_step(state):
    feedback = bits(state, 15, 1) ^ bits(state, 13, 1) ^ bits(state, 12, 1) ^ bits(state, 10, 1)
    return (state << 1 | feedback) & 0xFFFF


def predict(word, params, noise):
    """Move one particle. Return the word written back and the exit payload or None."""
    particle = Particle.decode(word)
    if particle.weight == 0:
        return word, None

    # offset, velocity term and noise
    dx = (particle.vel_x * (params.interval & 0xFF)) >> 4
    dy = (particle.vel_y * (params.interval & 0xFF)) >> 4
    nx = signed(bits(noise, 0, 2), 2)
    ny = signed(bits(noise, 2, 2), 2)
    qx = particle.px + signed(params.ego_x, 8) + dx + nx
    qy = particle.py + signed(params.ego_y, 8) + dy + ny

    # new position, wrapped to the tile
    particle.cell_x = bits(qx, 4, 6)
    particle.sub_x = bits(qx, 0, 4)
    particle.cell_y = bits(qy, 4, 5)
    particle.sub_y = bits(qy, 0, 4)
    moved = particle.encode()

    if 0 <= qx <= 1023 and 0 <= qy <= 511:
        return moved, None
    return 0, moved | ((qx >> 10) & 3) << 32 | ((qy >> 9) & 3) << 34


def fuse(mass, evidence):
    """Return the record of one cell from its mass and its raw 8-bit evidence."""
    prior = PRIOR[min(mass, 255)]
    total = prior + (signed(evidence, 8) << 7)
    log_odds = min(max(total, -LOG_ODDS_LIMIT), LOG_ODDS_LIMIT)
    return (log_odds & 0xFFFF) << 16 | (mass & 0xFFFF)


class Tile:
    """Particle store and frame state of one instance."""

    def __init__(self):
        self.frames = 0
        self.clear()

    def clear(self):
        self.slots = [0] * SLOTS
        self.loaded = 0
        self.errors = 0

    def load(self, payload, limit=SLOTS):
        if self.loaded + 4 > min(limit, SLOTS):
            self.errors |= 1 << 2
            return
        self.slots[self.loaded:self.loaded + 4] = unpack(payload, 32, 4)
        self.loaded += 4

    def run_frame(self, params, evidence_beats):
        assert len(evidence_beats) == EVIDENCE_BEATS
        evidence = [value for beat in evidence_beats for value in unpack(beat, 8, 16)]

        # predict every loaded slot with the noise state of its SRAM
        states = list(params.seeds)
        mass = [0] * CELLS
        exits = []
        for slot in range(self.loaded):
            sram = bits(slot, 2, 2)
            word, exit_payload = predict(self.slots[slot], params, states[sram])
            states[sram] = lfsr_step(states[sram])
            self.slots[slot] = word
            if exit_payload is not None:
                exits.append(exit_payload | slot << 36)
            elif word >> 28:
                particle = Particle.decode(word)
                mass[particle.cell] += particle.weight

        # fuse and pack four records a beat
        records = [fuse(mass[cell], evidence[cell]) for cell in range(CELLS)]
        record_beats = [pack(records[4 * r:4 * r + 4], 32) for r in range(RECORD_BEATS)]

        # frame status
        self.frames += 1
        live = sum(1 for word in self.slots[:self.loaded] if word >> 28)
        status = (
            (self.frames & 0xFFFF)
            | (self.loaded & 0xFFFF) << 16
            | (live & 0xFFFF) << 32
            | (len(exits) & 0xFFFF) << 48
            | (self.errors & 0x1F) << 64
        )
        return Frame(sorted(exits), record_beats, status, mass)

    def unload(self):
        words = [word if word >> 28 else 0 for word in self.slots[:self.loaded]]
        return [pack(words[4 * n:4 * n + 4], 32) for n in range(self.loaded // 4)]
