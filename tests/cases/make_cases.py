#!/usr/bin/env python3
"""OGU test case generator"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from ogu_model import (  # noqa: E402
    EVIDENCE_BEATS, LOG_ODDS_LIMIT, PRIOR, Params, Particle, Tile, bits, pack, signed, unpack,
)

EMPTY_LINE = "0" * 32


def uniform_particle(rng, weight_low=1):
    return Particle(
        cell_x=rng.randrange(64),
        cell_y=rng.randrange(32),
        sub_x=rng.randrange(16),
        sub_y=rng.randrange(16),
        vel_x=rng.randrange(-16, 16),
        vel_y=rng.randrange(-8, 8),
        weight=rng.randrange(weight_low, 16),
    ).encode()


def beats_of(words):
    assert len(words) % 4 == 0
    return [pack(words[i:i + 4], 32) for i in range(0, len(words), 4)]


def evidence_beats(rng):
    # Keep most values small so that clamped and unclamped records both occur.
    values = []
    for _ in range(16 * EVIDENCE_BEATS):
        if rng.random() < 0.8:
            values.append(rng.randrange(-24, 25))
        else:
            values.append(rng.randrange(-128, 128))
    return beats_of([pack(values[i:i + 4], 8) for i in range(0, len(values), 4)])


def random_seeds(rng):
    return tuple(rng.randrange(1, 0x10000) for _ in range(4))


# case builders

def smoke():
    rng = random.Random(101)
    words = [uniform_particle(rng) for _ in range(64)]

    # Leave stale fields in the empty slots, which must neither move nor scatter.
    for slot in (5, 18, 19, 40, 63):
        words[slot] &= 0x0FFFFFFF
    params = Params(interval=0x10, ego_x=3, ego_y=-2)
    return words, [(params, evidence_beats(rng))]


def workload_a():
    rng = random.Random(202)
    words = [uniform_particle(rng) for _ in range(4096)]
    params = Params(interval=0x14, ego_x=5, ego_y=-3, seeds=random_seeds(rng))
    return words, [(params, evidence_beats(rng))]


def workload_b():
    rng = random.Random(303)
    words = [uniform_particle(rng) for _ in range(4096)]
    first = Params(interval=0x0C, ego_x=-4, ego_y=2, seeds=random_seeds(rng))
    second = Params(interval=0x1A, ego_x=7, ego_y=-6, seeds=random_seeds(rng))
    return words, [(first, evidence_beats(rng)), (second, evidence_beats(rng))]


def hits():
    rng = random.Random(404)

    # Cells on two words of bank 0, one word of bank 2 and one of bank 3.
    word_cells = {
        "a": [0x000 + 4 * field for field in range(4)],
        "b": [0x7F0 + 4 * field for field in range(4)],
        "c": [0x352 + 4 * field for field in range(4)],
        "d": [0x1A3 + 4 * field for field in range(4)],
    }
    patterns = [
        ["a0", "a0"],
        ["a0", "a0", "a0"],
        ["a0", "a1", "a2", "a3"],
        ["a1", "a1", "a2", "a2", "a2"],
        ["b3", "b3", "b0", "b1", "b1", "b1"],
        ["a2", "c2", "a2", "c2"],
        ["c0", "c0", "c0", "c1", "d0", "d0"],
        ["b2", "a2", "b2", "a2", "b2"],
        ["d3", "d2", "d1", "d0"],
        ["a3", "empty", "a3", "a3"],
    ]
    sequence = []
    while len(sequence) < 1024:
        sequence += rng.choice(patterns)
    sequence = sequence[:1024]

    words = []
    for name in sequence:
        if name == "empty":
            words.append(Particle(5, 5, 3, 3, 0, 0, 0).encode())
            continue
        cell = word_cells[name[0]][int(name[1])]
        weight = 15 if name[0] in "ab" else rng.randrange(1, 16)
        particle = Particle(cell % 64, cell // 64, rng.randrange(16), rng.randrange(16), 0, 0, weight)
        words.append(particle.encode())

    # Evidence at the clamp limits and one short of them on the heavy cells.
    evidence = evidence_beats(rng)
    values = [value for beat in evidence for value in [bits(beat, 8 * i, 8) for i in range(16)]]
    values[word_cells["a"][0]] = 64
    values[word_cells["a"][1]] = 63
    values[word_cells["b"][0]] = 127
    values[word_cells["b"][3]] = -128
    values[0x001] = -64
    values[0x002] = -65
    evidence = beats_of([pack(values[i:i + 4], 8) for i in range(0, len(values), 4)])

    check_repeat_hits(words)
    params = Params(interval=0x10, ego_x=0, ego_y=0, seeds=(0, 0, 0, 0))
    return words, [(params, evidence)]


def check_repeat_hits(words):
    # Look at each SRAM in slot order, which is the order in which one lane reads it.
    runs = {"same cell twice": 0, "same cell three times": 0, "other cell of the word": 0}
    for sram in range(4):
        cells = [
            Particle.decode(words[slot]).cell if words[slot] >> 28 else None
            for slot in range(len(words)) if bits(slot, 2, 2) == sram
        ]
        for first, second, third in zip(cells, cells[1:], cells[2:] + [None]):
            if first is None or second is None:
                continue
            if first == second:
                runs["same cell twice"] += 1
                runs["same cell three times"] += first == third
            elif first & 0x7F3 == second & 0x7F3:
                runs["other cell of the word"] += 1
    missing = [name for name, count in runs.items() if count == 0]
    assert not missing, f"hits: no {missing}"


def edges():
    rng = random.Random(505)

    def near(limit, side):
        return rng.randrange(0, 24) if side == 0 else limit - rng.randrange(0, 24)

    words = []
    for index in range(1024):
        kind = index % 8
        if kind < 2:
            px, py = near(1023, kind), rng.randrange(512)
        elif kind < 4:
            px, py = rng.randrange(1024), near(511, kind - 2)
        else:
            px, py = near(1023, kind & 1), near(511, (kind >> 1) & 1)
        weight = 0 if rng.random() < 0.03 else rng.randrange(1, 16)
        particle = Particle(
            px >> 4, py >> 4, px & 15, py & 15, rng.randrange(-16, 16), rng.randrange(-8, 8), weight
        )
        words.append(particle.encode())

    # A rate of 1.5 makes negative velocity terms round down.
    params = Params(interval=0x18, ego_x=1, ego_y=-1, seeds=random_seeds(rng))
    return words, [(params, evidence_beats(rng))]


def exit_all():
    rng = random.Random(606)
    words = []
    for _ in range(4096):
        particle = Particle.decode(uniform_particle(rng))
        particle.cell_x = rng.randrange(42, 64)
        particle.vel_x = 15
        words.append(particle.encode())
    params = Params(interval=0xFF, ego_x=127, ego_y=0, seeds=random_seeds(rng))
    return words, [(params, evidence_beats(rng))]


def reload_a():
    rng = random.Random(707)
    words = [uniform_particle(rng) for _ in range(4096)]
    params = Params(interval=0x10, ego_x=-2, ego_y=4, seeds=random_seeds(rng))
    return words, [(params, evidence_beats(rng))]


def reload_b():
    rng = random.Random(808)
    words = [uniform_particle(rng, weight_low=0) for _ in range(1000)]
    params = Params(interval=0x20, ego_x=6, ego_y=1, seeds=random_seeds(rng))
    return words, [(params, evidence_beats(rng))]


CASES = [smoke, workload_a, workload_b, hits, edges, exit_all, reload_a, reload_b]


# output

def write_hex(path, values, digits):
    lines = [f"{value:0{digits}X}" for value in values] or [EMPTY_LINE]
    path.write_text("\n".join(lines) + "\n")


def tile_steps(payload):
    return signed(bits(payload, 32, 2), 2), signed(bits(payload, 34, 2), 2)


def write_case(name, words, frames, totals):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    # load and run
    tile = Tile()
    particle_beats = beats_of(words)
    for beat in particle_beats:
        tile.load(beat)
    assert tile.loaded == len(words), f"{name}: particles dropped"

    exit_counts = []
    largest_mass = 0
    clamped = 0
    saturated = 0
    steps = set()
    for number, (params, evidence) in enumerate(frames):
        result = tile.run_frame(params, evidence)
        write_hex(folder / f"frame{number}_params.hex", params.registers(), 8)
        write_hex(folder / f"frame{number}_evidence.hex", evidence, 32)
        write_hex(folder / f"frame{number}_records.hex", result.records, 32)
        write_hex(folder / f"frame{number}_exits.hex", result.exits, 32)
        write_hex(folder / f"frame{number}_status.hex", [result.status], 32)
        exit_counts.append(len(result.exits))

        # coverage figures
        largest_mass = max(largest_mass, max(result.mass))
        saturated += sum(1 for mass in result.mass if mass > 255)
        values = [signed(value, 8) for beat in evidence for value in unpack(beat, 8, 16)]
        for mass, value in zip(result.mass, values):
            total = PRIOR[min(mass, 255)] + (value << 7)
            if abs(total) > LOG_ODDS_LIMIT:
                clamped += 1
                totals["limits"].add(LOG_ODDS_LIMIT if total > 0 else -LOG_ODDS_LIMIT)
        steps |= {tile_steps(payload) for payload in result.exits}

    write_hex(folder / "meta.hex", [len(frames), len(particle_beats)] + exit_counts, 8)
    write_hex(folder / "particles.hex", particle_beats, 32)
    write_hex(folder / "unload.hex", tile.unload(), 32)

    totals["saturated"] += saturated
    totals["steps"] |= steps
    print(
        f"{name}: frames {len(frames)}, particles {len(words)}, exits {exit_counts}, "
        f"largest mass {largest_mass}, clamped {clamped}, saturated {saturated}, "
        f"tile steps {len(steps)}"
    )
    return steps, exit_counts


def main():
    totals = {"limits": set(), "saturated": 0, "steps": set()}
    for builder in CASES:
        words, frames = builder()
        steps, exit_counts = write_case(builder.__name__, words, frames, totals)
        if builder is edges:
            every_direction = {(x, y) for x in (-1, 0, 1) for y in (-1, 0, 1)} - {(0, 0)}
            missing = every_direction - steps
            assert not missing, f"edges: no exit through {sorted(missing)}"
        if builder is exit_all:
            assert exit_counts == [len(words)], "exit_all: a particle stays"
        if builder is hits:
            assert exit_counts == [0], "hits: a particle exits"

    # check the coverage that the cases promise
    assert totals["limits"] == {-LOG_ODDS_LIMIT, LOG_ODDS_LIMIT}, "a clamp limit is never reached"
    assert totals["saturated"] > 0, "the prior index never saturates"
    every_sign = {-1, 1}
    assert {x for x, _ in totals["steps"]} >= every_sign, "a tile step in x is missing"
    assert {y for _, y in totals["steps"]} >= every_sign, "a tile step in y is missing"
    print(f"all cases: clamp limits {sorted(totals['limits'])}, saturated cells {totals['saturated']}")


if __name__ == "__main__":
    main()
