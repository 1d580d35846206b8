#!/usr/bin/env python3
# Gutteron-SRAD reference model checks

import argparse
import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srad_model as model  # noqa: E402

SIDE = model.SIDE
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTREME_K = (196603, 131068)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function):
        print(f"{name} ...", flush=True)
        try:
            note = function()
        except Exception as error:
            self.failed += 1
            print(f"  FAIL {type(error).__name__}: {error}")
            return
        self.passed += 1
        print(f"  ok  {note}" if note else "  ok")


def random_volume(rng, planes, low=0, high=4095):
    return [[[rng.randint(low, high) for _ in range(SIDE)]
             for _ in range(SIDE)] for _ in range(planes)]


def random_neighbourhood(rng):
    center = rng.choice((0, rng.randrange(4096), rng.randrange(200, 3000)))
    spread = rng.choice((0, 2, 20, 200, 1000, 4095))
    nbrs = tuple(min(4095, max(0, center + rng.randint(-spread, spread)))
                 for _ in range(6))
    return center, nbrs


def random_scale(rng):
    return rng.choice((0, 1, 181, 182, rng.randrange(65536),
                       rng.randrange(1000, 20000), 65535))


# Pass 1 against the closed form

def check_conductance_float():
    rng = random.Random(11)
    worst = 0.0
    worst_fine = 0.0
    samples = 0
    for _ in range(40000):
        center, nbrs = random_neighbourhood(rng)
        s = random_scale(rng)
        k1, k2 = model.schedule(s, (0x80,))[0]
        nq, d, sh, dt, nt, num, den, c = model.conductance_terms(center, nbrs,
                                                                 k1, k2)
        total = sum(nbrs)
        if total == 0:
            expected = 255 if all(value == 0 for value in nbrs) and center == 0 else 0
            assert c == expected, f"S = 0 at {center} {nbrs}: c = {c}"
            continue

        # Form q**2 from the textbook expression
        g2 = sum((value - center) ** 2 for value in nbrs)
        laplacian = total - 6 * center
        q2 = (g2 / 2 - laplacian ** 2 / 36) / (center + laplacian / 6) ** 2
        if q2 + k2 == 0:
            reference = 255.0
        else:
            reference = min(255.0, 256 * (k1 / 32768) / (q2 + k2 / 32768))

        # Bound the effect of the specified shifts and the Nt limit
        def ideal(n, dd):
            bottom = n * 32768 + k2 * dd
            return 255.0 if bottom == 0 else min(255.0, 256 * k1 * dd / bottom)
        shift = max(0, (total * total).bit_length() - 12)
        d_short = (total * total) >> shift
        n_short = (18 * g2 - laplacian * laplacian) >> shift
        width = (ideal(min(n_short, model.NT_MAX), d_short + 1)
                 - ideal(n_short + 1, d_short))
        error = abs(c - reference)
        assert error <= width + 1 + 1e-9, (
            f"c = {c}, closed form {reference:.3f}, quantisation {width:.3f} "
            f"at I = {center}, {nbrs}, s = {s}")
        worst = max(worst, error - width)
        if shift > 0 and 2048 <= n_short <= model.NT_MAX:
            worst_fine = max(worst_fine, error)
        samples += 1
    return (f"{samples} neighbourhoods, error within quantisation + 1 "
            f"(largest excess {worst:.3f}), largest error with Dt and Nt "
            f"of 12 bits or more {worst_fine:.3f}")


def check_conductance_order():
    rng = random.Random(12)
    for _ in range(5000):
        center, nbrs = random_neighbourhood(rng)
        k1, k2 = model.schedule(random_scale(rng), (0x80,))[0]
        shuffled = list(nbrs)
        rng.shuffle(shuffled)
        assert (model.conductance(center, nbrs, k1, k2)
                == model.conductance(center, tuple(shuffled), k1, k2)), (
            f"order matters at {center} {nbrs}")
    return "5000 neighbourhoods, c independent of neighbour order"


# Widths of the specification

def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def extreme_neighbourhoods():
    for mask in range(128):
        center = 4095 if mask & 64 else 0
        yield center, tuple(4095 if mask >> k & 1 else 0 for k in range(6))


def check_widths():
    rng = random.Random(13)
    cases = list(extreme_neighbourhoods())
    cases += [random_neighbourhood(rng) for _ in range(20000)]
    largest = {}
    for center, nbrs in cases:
        for k1, k2 in (EXTREME_K, (1, 0), (10240, 2048)):
            nq, d, sh, dt, nt, num, den, c = model.conductance_terms(
                center, nbrs, k1, k2)
            g2 = sum((value - center) ** 2 for value in nbrs)
            total = sum(nbrs)
            laplacian = total - 6 * center
            fields = dict(g2=(g2, 27), s=(total, 15), nq=(nq, 31),
                          nq18=(18 * g2, 31), d=(d, 30), sh=(sh, 5),
                          dt=(dt, 12), nt=(nt, 20), num=(num, 38),
                          den=(den, 36), c=(c, 8))
            for name, (value, bits) in fields.items():
                assert fits_unsigned(value, bits), f"{name} = {value} > {bits} bits"
                largest[name] = max(largest.get(name, 0), value)
            assert fits_signed(laplacian, 16), f"L = {laplacian}"
            assert all(fits_signed(value - center, 13) for value in nbrs)

    # Update with every corner of its inputs
    for center, nbrs in extreme_neighbourhoods():
        for mask in range(16):
            cs = tuple(255 if mask >> k & 1 else 0 for k in range(4))
            v = model.divergence(center, nbrs, *cs)
            assert fits_signed(v, 24), f"V = {v}"
            assert fits_signed(255 * v, 32), f"P = {255 * v}"
            largest["v"] = max(largest.get("v", 0), abs(v))
    return ", ".join(f"{name} {value.bit_length()}b"
                     for name, value in largest.items())


def check_k_widths():
    for s_i in range(65536):
        k2 = (s_i * s_i) >> 15
        assert fits_unsigned(s_i + k2, 18), f"K1 at s_i = {s_i}"
    pairs = model.schedule(65535, (255,) * 4)
    assert pairs[0] == EXTREME_K, pairs
    return f"K1 at most {pairs[0][0]} for every scale, 18 bits"


# Whole iterations

def check_constant_volumes():
    count = 0
    for value in (0, 1, 2047, 4095):
        for planes in (1, 2, 5):
            for k1, k2 in ((10240, 2048), (0, 0), EXTREME_K):
                for step in (0, 32, 255):
                    volume = model.flat_volume(planes, value)
                    assert model.iteration(volume, k1, k2, step) == volume, (
                        f"flat {value}, {planes} planes, K {k1} {k2}, step {step}")
                    count += 1
    return f"{count} flat volumes unchanged"


def conductance_sum(volume, k1, k2):
    cond = model.conductance_volume(volume, k1, k2)
    last = len(volume) - 1
    total = 0
    for z in range(len(volume)):
        for y in range(SIDE):
            for x in range(SIDE):
                total += model.divergence(
                    volume[z][y][x], model.neighbours(volume, x, y, z),
                    cond[z][y][x], cond[z][y][min(x + 1, SIDE - 1)],
                    cond[z][min(y + 1, SIDE - 1)][x],
                    cond[min(z + 1, last)][y][x])
    return total


def check_conservation():
    rng = random.Random(14)
    volumes = [random_volume(rng, planes) for planes in (1, 2, 4)]
    volumes.append(random_volume(rng, 3, 900, 1300))
    for volume in volumes:
        for k1, k2 in ((10240, 2048), (196603, 131068), (300, 2)):
            total = conductance_sum(volume, k1, k2)
            assert total == 0, f"sum of V = {total} over {len(volume)} planes"
    return f"sum of V is 0 over {len(volumes)} volumes and 3 scales"


def transpose_xy(volume):
    return [[[plane[x][y] for x in range(SIDE)] for y in range(SIDE)]
            for plane in volume]


def swap_xz(volume):
    return [[[volume[x][y][z] for x in range(SIDE)] for y in range(SIDE)]
            for z in range(SIDE)]


def check_symmetry():
    rng = random.Random(15)
    volume = random_volume(rng, 3)
    assert (model.iteration(transpose_xy(volume), 10240, 2048, 32)
            == transpose_xy(model.iteration(volume, 10240, 2048, 32))), "x, y"
    volume = random_volume(rng, SIDE, 500, 2500)
    assert (model.iteration(swap_xz(volume), 5000, 800, 40)
            == swap_xz(model.iteration(volume, 5000, 800, 40))), "x, z"
    return "iteration commutes with swapping x and y, and x and z"


def check_step_zero():
    rng = random.Random(16)
    volume = random_volume(rng, 3)
    assert model.iteration(volume, 10240, 2048, 0) == volume
    return "STEP = 0 leaves a random volume unchanged"


# Sequences

def check_cut_short():
    rng = random.Random(17)
    count = 0
    for sent in (1, 255, 256, 300, 2 * 256 + 100, 3 * 256 - 1):
        data = random_volume(rng, 3, 200, 3000)
        after = random_volume(rng, 2, 200, 3000)
        box = (0, 31, 0, 31, 0, 511)
        records = [
            model.VolumeRecord(random_volume(rng, 1, 1000, 1100), box=box),
            model.VolumeRecord(data, kind=model.CUT_SHORT, beats_sent=sent,
                               box=box),
            model.VolumeRecord(after, box=box),
        ]
        results = model.process(records)
        beats = model.volume_to_beats(data)[:sent]
        beats += [0] * (3 * 256 - sent)
        padded = model.beats_to_volume(beats, 3)
        alone = model.process([model.VolumeRecord(
            padded, scale_init=results[0].scale_meas, box=box)])[0]
        assert results[1].output == alone.output, f"{sent} beats"
        assert results[2].base_scale == results[0].scale_meas, f"{sent} beats"
        count += 1
    return f"{count} cut-short volumes equal their padded volumes"


def check_measure():
    rng = random.Random(18)
    for _ in range(200):
        planes = rng.randint(1, 3)
        volume = random_volume(rng, planes, 0, rng.choice((1, 30, 4095)))
        x0, y0, z0 = rng.randrange(32), rng.randrange(32), rng.randrange(4)
        box = (x0, rng.randrange(x0, 32), y0, rng.randrange(y0, 32), z0,
               rng.randrange(z0, 6))
        values = [volume[z][y][x]
                  for z in range(box[4], min(box[5], planes - 1) + 1)
                  for y in range(box[2], box[3] + 1)
                  for x in range(box[0], box[1] + 1)]
        got = model.measure(volume, box)
        if not values or sum(values) == 0:
            assert got is None, f"{got} for an empty or zero box"
            continue
        mean = Fraction(sum(values), len(values))
        variance = sum((value - mean) ** 2 for value in values) / len(values)
        expected = min(65535, int(32768 * variance / (mean * mean)))
        assert got == expected, f"{got} against {expected}"
    return "200 boxes match the two-pass variance over mean squared"


def check_beats():
    rng = random.Random(19)
    volume = random_volume(rng, 2)
    beats = model.volume_to_beats(volume)
    noisy = [word | rng.getrandbits(4) << 12 | rng.getrandbits(4) << 60
             for word in beats]
    assert model.beats_to_volume(noisy, 2) == volume
    for b in (0, 7, 8, 255):
        for i in range(4):
            assert beats[b] >> (16 * i) & 0xFFF == volume[0][b // 8][4 * (b % 8) + i]
    return "beats round trip, bits 15:12 ignored"


# Case files

def read_words(path):
    words = []
    with open(path) as source:
        first = source.readline()
        assert first.startswith("// Generated by model/gen_cases.py"), (
            f"{path}: first line {first!r}")
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def check_case(name, directory):
    path = os.path.join(directory, name)
    fields = read_words(path + ".vol.hex")
    inputs = read_words(path + ".in.hex")
    outputs = read_words(path + ".out.hex")
    counts = read_words(path + ".count.hex")
    scales = read_words(path + ".scale.hex")

    # Rebuild the volume records
    records = []
    position = 0
    first = 0
    while position < len(fields) and fields[position] != 0xFFFFFFFF:
        (planes_m1, step, scale_init, fixed, s0, s1, s2, s3, x0, x1, y0, y1,
         z0, z1, sent, kind, reset) = fields[position:position + 17]
        position += 17
        planes = planes_m1 + 1
        beats = inputs[first:first + sent]
        first += sent
        assert kind in (0, 1, 2), f"kind {kind}"
        assert kind != 0 or sent == 256 * planes, "normal volume not whole"
        assert kind == 0 or sent < 256 * planes, "short volume sent whole"
        records.append(model.VolumeRecord(
            model.beats_to_volume(beats, planes), step=step,
            scale_init=scale_init, fixed_scale=fixed, sched=(s0, s1, s2, s3),
            box=(x0, x1, y0, y1, z0, z1), kind=kind, reset_before=reset,
            beats_sent=sent))
    assert first == len(inputs), f"{len(inputs) - first} extra input beats"
    assert counts == [len(records), len(inputs), len(outputs)], counts

    # Compare the model with the expected beats
    results = model.process(records)
    checked = 0
    first = 0
    for index, (record, result) in enumerate(zip(records, results)):
        expected = outputs[first:first + 256 * record.planes]
        first += 256 * record.planes
        assert all(word & 0xF000F000F000F000 == 0 for word in expected)
        got = model.volume_to_beats(result.output)
        if record.kind == model.ABANDONED:
            # Output plane z needs input up to plane z + 8, two planes an iteration
            known = max(0, record.sent() // 256 - 8)
            got = got[:256 * known]
            expected = expected[:256 * known]
        if got != expected:
            beat = next(b for b in range(len(got)) if got[b] != expected[b])
            raise AssertionError(f"volume {index} differs from beat {beat}: "
                                 f"{got[beat]:016x} against {expected[beat]:016x}")
        assert scales[2 * index:2 * index + 2] == [
            result.base_scale, result.scale_meas], f"volume {index} scales"
        checked += len(got)
    assert first == len(outputs)
    return f"{len(records)} volumes, {checked} of {len(outputs)} output beats"


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    checker = Checker()
    checker.run("conductance against the closed form", check_conductance_float)
    checker.run("conductance and neighbour order", check_conductance_order)
    checker.run("widths of pass 1 and pass 2", check_widths)
    checker.run("widths of K1 and K2", check_k_widths)
    checker.run("flat volumes", check_constant_volumes)
    checker.run("conservation of the divergence", check_conservation)
    checker.run("axis symmetry", check_symmetry)
    checker.run("zero time step", check_step_zero)
    checker.run("cut-short volumes", check_cut_short)
    checker.run("measured scale", check_measure)
    checker.run("beat packing", check_beats)
    names = sorted(entry[:-len(".vol.hex")] for entry in os.listdir(args.cases)
                   if entry.endswith(".vol.hex"))
    if not names:
        checker.run("case files", lambda: _fail(f"no cases in {args.cases}"))
    for name in names:
        checker.run(f"case {name}", lambda name=name: check_case(name, args.cases))
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def _fail(message):
    raise AssertionError(message)


if __name__ == "__main__":
    sys.exit(main())
