#!/usr/bin/env python3
# Gutteron-SRAD reference model

import argparse
import sys
from dataclasses import dataclass

SIDE = 32
BEATS_PER_PLANE = 256
VOXEL_MAX = 4095
COND_MAX = 255
SCALE_MAX = 65535
NT_MAX = (1 << 20) - 1
MAX_PLANES = 512

NORMAL = 0
ABANDONED = 1
CUT_SHORT = 2


# Pass 1

def conductance_terms(center, nbrs, k1, k2):
    """Return (Nq, D, sh, Dt, Nt, num, den, c) for one voxel."""
    g2 = 0
    total = 0
    for value in nbrs:
        diff = value - center
        g2 += diff * diff
        total += value
    laplacian = total - 6 * center
    nq = max(0, 18 * g2 - laplacian * laplacian)
    d = total * total
    sh = max(0, d.bit_length() - 12)
    dt = d >> sh
    nt = min(nq >> sh, NT_MAX)
    num = k1 * dt * 256
    den = nt * 32768 + k2 * dt
    if den == 0:
        c = COND_MAX
    else:
        c = min(COND_MAX, num // den)
    return nq, d, sh, dt, nt, num, den, c


def conductance(center, nbrs, k1, k2):
    return conductance_terms(center, nbrs, k1, k2)[7]


# Pass 2

def divergence(center, nbrs, c_center, c_east, c_south, c_up):
    west, east, north, south, down, up = nbrs
    return (c_east * (east - center)
            + c_center * (west - center)
            + c_south * (south - center)
            + c_center * (north - center)
            + c_up * (up - center)
            + c_center * (down - center))


def update(center, nbrs, c_center, c_east, c_south, c_up, step):
    p = step * divergence(center, nbrs, c_center, c_east, c_south, c_up)
    return min(VOXEL_MAX, max(0, center + ((p + 32768) >> 16)))


# Whole volume

def neighbours(volume, x, y, z):
    """Return (W, E, N, S, D, U) of voxel (x, y, z) with face replication."""
    last = len(volume) - 1
    plane = volume[z]
    row = plane[y]
    return (row[max(x - 1, 0)],
            row[min(x + 1, SIDE - 1)],
            plane[max(y - 1, 0)][x],
            plane[min(y + 1, SIDE - 1)][x],
            volume[max(z - 1, 0)][y][x],
            volume[min(z + 1, last)][y][x])


def conductance_volume(volume, k1, k2, coverage=None):
    result = []
    for z in range(len(volume)):
        plane = []
        for y in range(SIDE):
            row = []
            for x in range(SIDE):
                nbrs = neighbours(volume, x, y, z)
                terms = conductance_terms(volume[z][y][x], nbrs, k1, k2)
                if coverage is not None:
                    _count_conductance(coverage, terms)
                row.append(terms[7])
            plane.append(row)
        result.append(plane)
    return result


def iteration(volume, k1, k2, step, coverage=None):
    cond = conductance_volume(volume, k1, k2, coverage)
    last = len(volume) - 1
    result = []
    for z in range(len(volume)):
        plane = []
        for y in range(SIDE):
            row = []
            for x in range(SIDE):
                c_center = cond[z][y][x]
                c_east = cond[z][y][min(x + 1, SIDE - 1)]
                c_south = cond[z][min(y + 1, SIDE - 1)][x]
                c_up = cond[min(z + 1, last)][y][x]
                center = volume[z][y][x]
                nbrs = neighbours(volume, x, y, z)
                value = update(center, nbrs, c_center, c_east, c_south,
                               c_up, step)
                if coverage is not None:
                    _count_update(coverage, center, nbrs, c_center, c_east,
                                  c_south, c_up, step, value)
                row.append(value)
            plane.append(row)
        result.append(plane)
    return result


def _count_conductance(coverage, terms):
    nq, d, sh, dt, nt, num, den, c = terms
    coverage["voxels"] = coverage.get("voxels", 0) + 1
    if den == 0:
        coverage["den_zero"] = coverage.get("den_zero", 0) + 1
    elif c == COND_MAX and num // den > COND_MAX:
        coverage["c_saturated"] = coverage.get("c_saturated", 0) + 1
    if c == 0:
        coverage["c_zero"] = coverage.get("c_zero", 0) + 1
    if nq >> sh > NT_MAX:
        coverage["nt_saturated"] = coverage.get("nt_saturated", 0) + 1
    if 0 < c < COND_MAX:
        coverage["c_between"] = coverage.get("c_between", 0) + 1


def _count_update(coverage, center, nbrs, c_center, c_east, c_south, c_up,
                  step, value):
    p = step * divergence(center, nbrs, c_center, c_east, c_south, c_up)
    raw = center + ((p + 32768) >> 16)
    if raw < 0:
        coverage["clamp_low"] = coverage.get("clamp_low", 0) + 1
    if raw > VOXEL_MAX:
        coverage["clamp_high"] = coverage.get("clamp_high", 0) + 1
    if value != center:
        coverage["changed"] = coverage.get("changed", 0) + 1


# Scale and schedule

def schedule(s, sched4):
    pairs = []
    for factor in sched4:
        s_i = min(SCALE_MAX, (s * factor) >> 7)
        k2 = (s_i * s_i) >> 15
        pairs.append((s_i + k2, k2))
    return pairs


def measure(volume, box):
    """Return the measured scale over box (x0, x1, y0, y1, z0, z1), or None."""
    x0, x1, y0, y1, z0, z1 = box
    count = 0
    s1 = 0
    s2 = 0
    for z in range(z0, min(z1, len(volume) - 1) + 1):
        for y in range(y0, y1 + 1):
            row = volume[z][y]
            for x in range(x0, x1 + 1):
                value = row[x]
                count += 1
                s1 += value
                s2 += value * value
    if count == 0 or s1 == 0:
        return None
    return min(SCALE_MAX, 32768 * (count * s2 - s1 * s1) // (s1 * s1))


# Stream beats

def volume_to_beats(volume):
    beats = []
    for plane in volume:
        for b in range(BEATS_PER_PLANE):
            row = plane[b // 8]
            word = 0
            for i in range(4):
                word |= row[4 * (b % 8) + i] << (16 * i)
            beats.append(word)
    return beats


def beats_to_volume(beats, planes):
    """Unpack beats into planes, ignoring slot bits 15:12 and padding with zero beats."""
    volume = []
    for z in range(planes):
        plane = [[0] * SIDE for _ in range(SIDE)]
        for b in range(BEATS_PER_PLANE):
            index = z * BEATS_PER_PLANE + b
            word = beats[index] if index < len(beats) else 0
            row = plane[b // 8]
            for i in range(4):
                row[4 * (b % 8) + i] = (word >> (16 * i)) & VOXEL_MAX
        volume.append(plane)
    return volume


def flat_volume(planes, value):
    return [[[value] * SIDE for _ in range(SIDE)] for _ in range(planes)]


# Volume sequences

@dataclass
class VolumeRecord:
    data: list
    step: int = 32
    scale_init: int = 0x2000
    fixed_scale: int = 0
    sched: tuple = (0x80, 0x80, 0x80, 0x80)
    box: tuple = (0, 31, 0, 31, 0, 511)
    kind: int = NORMAL
    reset_before: int = 0
    beats_sent: int = None

    @property
    def planes(self):
        return len(self.data)

    def sent(self):
        if self.beats_sent is None:
            return self.planes * BEATS_PER_PLANE
        return self.beats_sent


@dataclass
class VolumeResult:
    output: list
    base_scale: int
    pairs: list
    measured: int
    scale_meas: int


def received_volume(record):
    """Return the volume that the engine processes for this record."""
    if record.kind != CUT_SHORT:
        return record.data
    beats = volume_to_beats(record.data)[:record.sent()]
    return beats_to_volume(beats, record.planes)


def process(records, coverage=None):
    measured = None
    results = []
    for index, record in enumerate(records):
        assert 1 <= record.planes <= MAX_PLANES, f"{record.planes} planes"
        assert 0 <= record.sent() <= record.planes * BEATS_PER_PLANE
        if index == 0 or record.reset_before:
            measured = None

        # Pick the base scale
        if record.fixed_scale or measured is None:
            base = record.scale_init
        else:
            base = measured
        pairs = schedule(base, record.sched)

        # Run four iterations
        volume = received_volume(record)
        output = volume
        for k1, k2 in pairs:
            output = iteration(output, k1, k2, record.step, coverage)

        # Update the scale from whole volumes only
        sm = measure(volume, record.box)
        if record.kind == NORMAL and sm is not None:
            measured = sm
        results.append(VolumeResult(output, base, pairs, sm,
                                    0 if measured is None else measured))
    return results


def run(records):
    return [result.output for result in process(records)]


# Self test

def _self_test(checks):
    def check(name, got, expected):
        assert got == expected, f"{name}: got {got}, expected {expected}"
        checks.append(name)
        print(f"  ok  {name}: {got}")

    print("srad_model self-test")
    k1, k2 = 10240, 2048

    # Check the schedule
    check("schedule of 0x2000", schedule(0x2000, (0x80, 0x40, 0xff, 0x00)),
          [(10240, 2048), (4608, 512), (24448, 8128), (0, 0)])
    check("schedule saturates at 65535", schedule(0xffff, (0xff,) * 4)[0],
          (196603, 131068))

    # Check pass 1 on hand-computed neighbourhoods
    check("flat terms", conductance_terms(1000, (1000,) * 6, k1, k2),
          (0, 36000000, 14, 2197, 0, 5759303680, 4499456, 255))
    check("bright voxel in zeros", conductance_terms(1000, (0,) * 6, k1, k2),
          (72000000, 0, 0, 0, NT_MAX, 0, NT_MAX * 32768, 0))
    check("east of a bright voxel",
          conductance_terms(0, (1000, 0, 0, 0, 0, 0), k1, k2),
          (17000000, 1000000, 8, 3906, 66406, 10239344640, 2183991296, 4))
    check("den = 0 gives 255", conductance(0, (0,) * 6, k1, k2), 255)
    check("den = 0 with zero scale", conductance(0, (0,) * 6, 0, 0), 255)
    check("q below scale saturates", conductance(1000, (990, 1010, 1000,
          1000, 1000, 1000), k1, k2), 255)
    check("zero scale stops diffusion", conductance(1000, (0,) * 6, 0, 0), 0)

    # Check pass 2 and its clamps
    check("bright voxel loses", update(1000, (0,) * 6, 0, 4, 4, 4, 32), 994)
    check("east neighbour gains", update(0, (1000, 0, 0, 0, 0, 0), 4, 255,
          4, 4, 32), 2)
    check("west neighbour sees cE = 0", update(0, (0, 1000, 0, 0, 0, 0), 4,
          0, 4, 4, 32), 0)
    check("clamp at 0", update(5, (0,) * 6, 255, 255, 255, 255, 255), 0)
    check("clamp at 4095", update(4090, (4095,) * 6, 255, 255, 255, 255,
          255), 4095)
    check("round 0.5 up", update(100, (102, 100, 100, 100, 100, 100), 128,
          0, 0, 0, 128), 101)
    check("round -0.5 up", update(100, (98, 100, 100, 100, 100, 100), 128,
          0, 0, 0, 128), 100)
    check("round -0.75 down", update(100, (100, 100, 100, 100, 100, 97), 0,
          0, 0, 128, 128), 99)

    # Check a flat volume and a bright voxel in whole iterations
    flat = flat_volume(3, 1000)
    check("flat volume kept", iteration(flat, k1, k2, 32) == flat, True)
    volume = flat_volume(3, 0)
    volume[1][5][5] = 1000
    cond = conductance_volume(volume, k1, k2)
    check("conductance around the bright voxel",
          (cond[1][5][5], cond[1][5][6], cond[1][6][5], cond[2][5][5],
           cond[1][5][4], cond[1][5][7]), (0, 4, 4, 4, 4, 255))
    result = iteration(volume, k1, k2, 32)
    check("bright voxel after one iteration",
          (result[1][5][5], result[1][5][6], result[1][6][5],
           result[2][5][5], result[1][5][4], result[1][4][5],
           result[0][5][5]), (994, 2, 2, 2, 0, 0, 0))

    # Check face replication
    volume = [[[x + 32 * y + 1024 * z for x in range(SIDE)]
               for y in range(SIDE)] for z in range(3)]
    check("corner neighbours", neighbours(volume, 0, 0, 0),
          (0, 1, 0, 32, 0, 1024))
    check("far corner neighbours", neighbours(volume, 31, 31, 2),
          (3070, 3071, 3039, 3071, 2047, 3071))
    plane = [[0] * SIDE for _ in range(SIDE)]
    plane[0][31] = 800
    cond = conductance_volume([plane], k1, k2)
    check("corner conductance", (cond[0][0][31],
          conductance(800, (0, 800, 800, 0, 800, 800), k1, k2)), (38, 38))

    # Check a one-plane volume
    plane = [[0] * SIDE for _ in range(SIDE)]
    plane[5][5] = 1000
    cond = conductance_volume([plane], k1, k2)
    check("one plane: conductance", (cond[0][5][5], cond[0][5][6]), (5, 4))
    result = iteration([plane], k1, k2, 32)
    check("one plane: update", (result[0][5][5], result[0][5][6],
          result[0][5][4]), (991, 2, 2))

    # Check the measured scale
    plane = [[0] * SIDE for _ in range(SIDE)]
    plane[2][2], plane[2][3], plane[3][2], plane[3][3] = 100, 200, 300, 400
    check("measured scale", measure([plane], (2, 3, 2, 3, 0, 511)), 6553)
    check("box beyond the last plane", measure([plane], (2, 3, 2, 3, 1, 5)),
          None)
    check("zero sum keeps the scale", measure([plane], (10, 12, 2, 3, 0, 0)),
          None)
    check("flat box", measure(flat_volume(2, 700), (0, 31, 0, 31, 0, 1)), 0)

    # Check beat packing
    volume = [[[x + 32 * y + 1024 * z for x in range(SIDE)]
               for y in range(SIDE)] for z in range(2)]
    beats = volume_to_beats(volume)
    check("beat 9 of plane 1", f"{beats[256 + 9]:016x}", "0427042604250424")
    beats[3] |= 0xf000f000f000f000
    check("slot bits 15:12 ignored", beats_to_volume(beats, 2) == volume,
          True)

    # Check the scale carried through a sequence
    plane = [[0] * SIDE for _ in range(SIDE)]
    plane[2][2], plane[2][3], plane[3][2], plane[3][3] = 100, 200, 300, 400
    box = (2, 3, 2, 3, 0, 511)
    records = [
        VolumeRecord([plane], box=box, scale_init=0x1000),
        VolumeRecord([plane, plane], box=box, kind=CUT_SHORT,
                     beats_sent=20, scale_init=0x1234),
        VolumeRecord([plane], box=(2, 2, 2, 2, 0, 0), kind=ABANDONED),
        VolumeRecord([plane], box=(2, 2, 2, 2, 0, 0), sched=(0x40,) * 4),
        VolumeRecord([plane], box=box, fixed_scale=1, scale_init=0x0777),
        VolumeRecord([plane], box=box, reset_before=1, scale_init=0x0555),
        VolumeRecord([plane], box=box),
    ]
    results = process(records)
    check("base scales",
          [result.base_scale for result in results],
          [0x1000, 6553, 6553, 6553, 0x0777, 0x0555, 6553])
    check("SCALE_MEAS after each volume",
          [result.scale_meas for result in results],
          [6553, 6553, 6553, 0, 6553, 6553, 6553])
    cut = [[0] * SIDE for _ in range(SIDE)]
    cut[2][2], cut[2][3] = 100, 200
    padded = [cut, [[0] * SIDE for _ in range(SIDE)]]
    check("cut-short volume padded", results[1].output == run(
          [VolumeRecord(padded, box=box, scale_init=6553)])[0], True)
    check("quarter schedule", results[3].pairs[0], (3603, 327))

    print(f"{len(checks)} passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(description="Gutteron-SRAD reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check hand-computed cases")
    args = parser.parse_args()
    if args.self_test:
        checks = []
        try:
            _self_test(checks)
        except AssertionError as error:
            print(f"FAIL {error}")
            print(f"{len(checks)} passed, 1 failed")
            return 1
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
