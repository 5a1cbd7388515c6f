#!/usr/bin/env python3
"""OGU model self-checks"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ogu_model import (  # noqa: E402
    CELLS, EVIDENCE_BEATS, Params, Particle, Tile, bits, fuse, lfsr_step, pack, predict, signed,
)

NO_NOISE = (0, 0, 0, 0)
ZERO_EVIDENCE = [0] * EVIDENCE_BEATS


def random_word(rng, weight_low=0):
    return Particle(
        rng.randrange(64), rng.randrange(32), rng.randrange(16), rng.randrange(16),
        rng.randrange(-16, 16), rng.randrange(-8, 8), rng.randrange(weight_low, 16),
    ).encode()


def loaded_tile(words):
    tile = Tile()
    for n in range(0, len(words), 4):
        tile.load(pack(words[n:n + 4], 32))
    return tile


def random_evidence(rng):
    return [rng.randrange(1 << 128) for _ in range(EVIDENCE_BEATS)]


class PredictTest(unittest.TestCase):

    def test_hand_computed_stay(self):
        # cell (10, 5), sub (3, 7), velocity (-3, 2), weight 9, noise (-2, +1)
        params = Params(interval=0x18, ego_x=4, ego_y=-2)
        word, exit_payload = predict(0x92EB994A, params, 0x6)
        self.assertIsNone(exit_payload)
        self.assertEqual(word, 0x92EC814A)

    def test_hand_computed_exits(self):
        params = Params(interval=0x10, seeds=NO_NOISE)
        tile = loaded_tile([0, 0, 0, 0, 0, 0x408108C0, 0x170787E0, 0])
        frame = tile.run_frame(params, ZERO_EVIDENCE)
        self.assertEqual(frame.exits, [0x3408108FF | 5 << 36, 0x417030020 | 6 << 36])
        self.assertEqual(tile.slots[5:7], [0, 0])
        self.assertEqual(bits(frame.status, 48, 16), 2)

    def test_empty_slot_unchanged(self):
        word = 0x0FFFFFFF
        self.assertEqual(predict(word, Params(ego_x=-128), 0xF), (word, None))

    def test_velocity_rounds_down(self):
        params = Params(interval=0x18, seeds=NO_NOISE)
        moved, _ = predict(Particle(20, 10, 0, 0, -1, -1, 1).encode(), params, 0)
        particle = Particle.decode(moved)
        self.assertEqual((particle.px, particle.py), (320 - 2, 160 - 2))


class NoiseTest(unittest.TestCase):

    def test_known_sequence(self):
        states = [0xACE1]
        for _ in range(4):
            states.append(lfsr_step(states[-1]))
        self.assertEqual(states, [0xACE1, 0x59C3, 0xB387, 0x670F, 0xCE1E])

    def test_period_and_zero_seed(self):
        state = lfsr_step(0xACE1)
        period = 1
        while state != 0xACE1:
            state = lfsr_step(state)
            period += 1
        self.assertEqual(period, 65535)
        self.assertEqual(lfsr_step(0), 0)

    def test_slot_takes_state_of_its_sram(self):
        seeds = (0x1234, 0xBEEF, 0x0F0F, 0x8001)
        words = [Particle(32, 16, 8, 8, 0, 0, 1).encode() for _ in range(40)]
        words[1] = Particle(32, 16, 8, 8, 0, 0, 0).encode()
        tile = loaded_tile(words)
        tile.run_frame(Params(seeds=seeds), ZERO_EVIDENCE)

        # slot 4n + i is the (4 * (n // 4) + i)-th slot of SRAM n % 4
        for slot in range(40):
            if slot == 1:
                continue
            state = seeds[(slot >> 2) & 3]
            for _ in range((slot >> 4) * 4 + (slot & 3)):
                state = lfsr_step(state)
            particle = Particle.decode(tile.slots[slot])
            offset = (particle.px - 520, particle.py - 264)
            self.assertEqual(offset, (signed(state & 3, 2), signed(state >> 2 & 3, 2)), f"slot {slot}")


class FrameTest(unittest.TestCase):

    def test_mass_sum_is_weight_of_stayers(self):
        rng = random.Random(1)
        words = [random_word(rng) for _ in range(4096)]
        tile = loaded_tile(words)
        params = Params(interval=0x40, ego_x=-20, ego_y=9, seeds=(1, 2, 3, 4))
        frame = tile.run_frame(params, random_evidence(rng))
        self.assertGreater(len(frame.exits), 100)

        exited = sum(bits(payload, 28, 4) for payload in frame.exits)
        stayed = sum(word >> 28 for word in tile.slots)
        self.assertEqual(sum(frame.mass), stayed)
        self.assertEqual(sum(frame.mass) + exited, sum(word >> 28 for word in words))

        records = [bits(beat, 32 * i, 32) for beat in frame.records for i in range(4)]
        self.assertEqual([record & 0xFFFF for record in records], frame.mass)

    def test_clamp_and_saturation(self):
        self.assertEqual(fuse(300, 127), 0x3000012C)
        self.assertEqual(fuse(255, 64), 0x300000FF)
        self.assertEqual(fuse(0, 0x80), 0xD0000000)
        self.assertEqual(fuse(0, 0xC0), 0xD0000000)
        self.assertEqual(fuse(0, 0xC1), 0xD0800000)
        self.assertEqual(fuse(0, 0), 0xF0000000)
        self.assertEqual(fuse(15, 0), 0x0000000F)
        for evidence in (0x00, 0x17, 0xE9):
            self.assertEqual(fuse(61440, evidence) >> 16, fuse(255, evidence) >> 16)
            self.assertNotEqual(fuse(254, evidence) >> 16, fuse(255, evidence) >> 16)

    def test_unload_and_status(self):
        words = [0x0ABCDEF1, Particle(1, 1, 0, 0, 0, 0, 3).encode(), 0, 0]
        tile = loaded_tile(words + [Particle(0, 0, 0, 0, -16, 0, 2).encode(), 0, 0, 0])
        frame = tile.run_frame(Params(seeds=NO_NOISE), ZERO_EVIDENCE)
        self.assertEqual(tile.unload(), [words[1] << 32, 0])
        self.assertEqual(frame.status, 1 | 8 << 16 | 1 << 32 | 1 << 48)
        self.assertEqual(frame.mass[65], 3)

    def test_particle_limit(self):
        tile = Tile()
        for _ in range(3):
            tile.load(pack([0x10000000] * 4, 32), limit=8)
        self.assertEqual(tile.loaded, 8)
        self.assertEqual(tile.errors, 1 << 2)


class LaneTest(unittest.TestCase):
    """Replay a frame as a lane schedule would and compare with the model."""

    def schedule(self, lanes, loaded, rng):
        # Lane l owns SRAMs l, l + lanes, ... and takes its slots in slot order.
        queues = [[slot for slot in range(loaded) if ((slot >> 2) & 3) % lanes == lane] for lane in range(lanes)]
        order = []
        while any(queues):
            for queue in queues:
                if queue and rng.random() < 0.7:
                    order.append(queue.pop(0))
        return order

    def test_results_do_not_depend_on_lanes(self):
        rng = random.Random(7)
        words = [random_word(rng) for _ in range(2000)]
        params = Params(interval=0x23, ego_x=-9, ego_y=5, seeds=(0xACE1, 0x1D2B, 0x7F4A, 0x3C95))
        evidence = random_evidence(rng)
        expected = loaded_tile(words).run_frame(params, evidence)
        values = [bits(beat, 8 * i, 8) for beat in evidence for i in range(16)]

        for lanes in (2, 3, 4):
            states = list(params.seeds)
            mass = [0] * CELLS
            exits = []
            for slot in self.schedule(lanes, len(words), rng):
                sram = (slot >> 2) & 3
                word, exit_payload = predict(words[slot], params, states[sram])
                states[sram] = lfsr_step(states[sram])
                if exit_payload is not None:
                    exits.append(exit_payload | slot << 36)
                elif word >> 28:
                    mass[Particle.decode(word).cell] += word >> 28
            records = [fuse(mass[cell], values[cell]) for cell in range(CELLS)]
            beats = [pack(records[r:r + 4], 32) for r in range(0, CELLS, 4)]
            self.assertEqual(sorted(exits), expected.exits, f"{lanes} lanes")
            self.assertEqual(beats, expected.records, f"{lanes} lanes")


if __name__ == "__main__":
    unittest.main(verbosity=2)
