#!/usr/bin/env python3
"""Bit-exact model of the pnc data path and chirp control."""

import argparse
import math
import sys
from dataclasses import dataclass, field

import fir_coeffs

TURN = 1 << 16
LANES = 4
CHANNELS = 4
SAMPLES = 256
WORDS = SAMPLES * CHANNELS
ESTIMATES = 64
CLOSE_TIMEOUT = 1200
OPENING_TIMEOUT = 1279
MISSED_LIMIT = CLOSE_TIMEOUT - WORDS
DEFAULT_TAPS = 16

MEAN_SCALE = (None, 65536, 32768, 21845, 16384)
CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
SLOPE_SCALE = 786624

REG_CTRL = 0x0004
REG_DESIG = 0x0008
REG_ALIGN = 0x000C
REG_SMOOTH = 0x0010
REG_TUNE = 0x0020
RESET_VALUES = {REG_CTRL: 0x000000F0, REG_DESIG: 0, REG_ALIGN: 0x00000010, REG_SMOOTH: 0x00000022,
                REG_TUNE: 0, REG_TUNE + 4: 0, REG_TUNE + 8: 0, REG_TUNE + 12: 0}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_word(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


# quarter-wave table

TABLE = [round(16383 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def sincos(p):
    quadrant = p >> 8 & 3
    i = p & 255
    low = TABLE[i]
    high = TABLE[255 - i]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


# reference extractor

def designated_samples(words, channel):
    return [split_word(words[CHANNELS * m + channel]) for m in range(SAMPLES)]


def mix(samples, tune):
    mixed = []
    for m, (xi, xq) in enumerate(samples):
        p = (m * tune) % (1 << 32) >> 22
        s, c = sincos(p)
        yi = (xi * c + xq * s + (1 << 13)) >> 14
        yq = (xq * c - xi * s + (1 << 13)) >> 14
        assert fits(yi, 17) and fits(yq, 17)
        mixed.append((yi, yq))
    return mixed


def reference_filter(mixed, taps):
    h = fir_coeffs.coefficients(taps)
    filtered = []
    for j in range(ESTIMATES):
        newest = 4 * j + 1 + taps // 2
        zi = 0
        zq = 0
        for k in range(taps):
            m = newest - k

            # taps that hold another chirp's samples count as zero
            if 0 <= m < SAMPLES:
                zi += h[k] * mixed[m][0]
                zq += h[k] * mixed[m][1]

        filtered.append((saturate((zi + (1 << 14)) >> 15, 18), saturate((zq + (1 << 14)) >> 15, 18)))
    return filtered


def cordic(vi, vq):
    if vi < 0:
        x, y, z = -vi, -vq, 32768
    else:
        x, y, z = vi, vq, 0
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        assert fits(x, 21) and fits(y, 21)
    return z % TURN


def unwrap(phases):
    unwrapped = [signed(phases[0], 16)]
    for j in range(1, len(phases)):
        unwrapped.append(unwrapped[-1] + signed(phases[j] - phases[j - 1], 16))
    assert all(fits(u, 24) for u in unwrapped)
    return unwrapped


def fit_sums(unwrapped):
    s1 = sum(unwrapped)
    s2 = sum((2 * j - 63) * u for j, u in enumerate(unwrapped))
    return s1, s2


def detrend(unwrapped, s1, s2):
    slope = (s2 * SLOPE_SCALE + (1 << 19)) >> 20
    residual = []
    for j, u in enumerate(unwrapped):
        line = ((s1 << 10) + slope * (2 * j - 63) + (1 << 15)) >> 16
        residual.append(saturate(u - line, 18))
    return slope, residual


def extract(words, channel, tune, taps):
    x = designated_samples(words, channel)
    y = mix(x, tune)
    v = reference_filter(y, taps)
    phi = [cordic(vi, vq) for vi, vq in v]
    u = unwrap(phi)
    s1, s2 = fit_sums(u)
    slope, r = detrend(u, s1, s2)
    return {"x": x, "y": y, "v": v, "phi": phi, "u": u, "S1": s1, "S2": s2, "slope": slope, "r": r}


# cross-chip estimator

def smooth(values, weight):
    last = len(values) - 1
    out = []
    for j, centre in enumerate(values):
        before = values[max(j - 1, 0)]
        after = values[min(j + 1, last)]
        out.append(centre + (((before - 2 * centre + after) * weight + 8) >> 4))
    return out


def estimate(residuals, members, common_weight, private_weight):
    count = len(members)
    common = []
    for j in range(ESTIMATES):
        total = sum(residuals[lane][j] for lane in members)
        common.append((total * MEAN_SCALE[count] + (1 << 15)) >> 16)
    private = {lane: [residuals[lane][j] - common[j] for j in range(ESTIMATES)] for lane in members}

    smooth_common = smooth(common, common_weight)
    angles = {}
    for lane in range(LANES):
        if lane in members:
            smooth_private = smooth(private[lane], private_weight)
            angles[lane] = [smooth_common[j] + smooth_private[j] for j in range(ESTIMATES)]
        else:
            angles[lane] = [0] * ESTIMATES
    return common, private, angles


def interpolate(angles):
    out = []
    for s in range(SAMPLES):
        if s < 2:
            value = angles[0]
        elif s >= 254:
            value = angles[ESTIMATES - 1]
        else:
            j = (s - 2) >> 2
            weight = 2 * ((s - 2) & 3) + 1
            value = angles[j] + (((angles[j + 1] - angles[j]) * weight + 4) >> 3)
        out.append(value)
    return out


# rotator

def rotate(word, angle):
    xi, xq = split_word(word)
    p = ((TURN - angle + 32) % TURN) >> 6
    s, c = sincos(p)
    out_i = saturate((xi * c - xq * s + (1 << 13)) >> 14, 16)
    out_q = saturate((xi * s + xq * c + (1 << 13)) >> 14, 16)
    return join_word(out_i, out_q)


# settings

@dataclass(frozen=True)
class Settings:
    enable: bool
    mask: int
    desig: tuple
    window: int
    common_weight: int
    private_weight: int
    tune: tuple

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers[REG_CTRL]
        smoothing = registers[REG_SMOOTH]
        return cls(
            enable=bool(ctrl & 1),
            mask=ctrl >> 4 & 0xF,
            desig=tuple(registers[REG_DESIG] >> (2 * lane) & 3 for lane in range(LANES)),
            window=registers[REG_ALIGN] & 0xFF,
            common_weight=min(smoothing & 7, 4),
            private_weight=min(smoothing >> 4 & 7, 4),
            tune=tuple(registers[REG_TUNE + 4 * lane] & 0xFFFFFFFF for lane in range(LANES)),
        )


def register_file(writes=()):
    registers = dict(RESET_VALUES)
    for address, data in writes:
        write_register(registers, address, data)
    return registers


def write_register(registers, address, data):
    address &= 0xFFFC
    if address in registers:
        registers[address] = data & 0xFFFFFFFF


# one chirp

def chirp_detail(words, settings, members, taps=DEFAULT_TAPS):
    """Intermediate values of one chirp. words maps each member lane to its 1,024 words."""
    members = sorted(members)
    lanes = {lane: extract(words[lane], settings.desig[lane], settings.tune[lane], taps) for lane in members}
    residuals = {lane: lanes[lane]["r"] for lane in members}
    common, private, angles = estimate(residuals, members, settings.common_weight, settings.private_weight)
    raw = {lane: interpolate(angles[lane]) for lane in range(LANES)}
    for values in (common, *private.values(), *angles.values(), *raw.values()):
        assert all(fits(value, 18) for value in values), "estimator value outside 18 bits"
    stored = {lane: [value % TURN for value in raw[lane]] for lane in range(LANES)}
    return {"lanes": lanes, "common": common, "private": private, "a": angles, "A": stored}


def chirp_output(words, settings, members, taps=DEFAULT_TAPS):
    detail = chirp_detail(words, settings, members, taps)
    out = {}
    for lane in range(LANES):
        if lane in members:
            angle = detail["A"][lane]
            out[lane] = [rotate(word, angle[w // CHANNELS]) for w, word in enumerate(words[lane])]
        else:
            out[lane] = [0] * WORDS
    return out, detail


# chirp control

@dataclass
class Chirp:
    number: int
    txid: int
    opening: int
    settings: Settings
    admitted: set = field(default_factory=set)
    words: dict = field(default_factory=dict)
    completed: set = field(default_factory=set)
    closed: bool = False

    @property
    def members(self):
        return sorted(self.completed)

    @property
    def member_mask(self):
        return sum(1 << lane for lane in self.completed)


def sequence(traffic, registers, timed_writes=()):
    """Chirps found in the traffic. traffic[lane][cycle] is (valid, start, txid, data)."""
    registers = dict(registers)
    pending = sorted(timed_writes)
    chirps = []
    collecting = [None] * LANES
    missed = [0] * LANES
    missed_limit = [MISSED_LIMIT] * LANES
    cycles = len(traffic[0])

    def close_if_done(chirp):
        if chirp.admitted <= chirp.completed:
            chirp.closed = True

    for cycle in range(cycles):
        while pending and pending[0][0] <= cycle:
            _, address, data = pending.pop(0)
            write_register(registers, address, data)

        timed_out = []
        for lane in range(LANES):
            valid, start, txid, data = traffic[lane][cycle]
            if not valid:
                # A member whose 1,024th word can no longer come within CLOSE_TIMEOUT cycles of its
                # start word and within OPENING_TIMEOUT cycles of the opening start word is dropped,
                # after the starts of this cycle.
                if collecting[lane] is not None:
                    missed[lane] += 1
                    if missed[lane] > missed_limit[lane]:
                        timed_out.append(lane)
                continue

            # a start before the 1,024th word drops the lane from its chirp
            if start:
                previous = collecting[lane]
                collecting[lane] = None
                if previous is not None:
                    previous.admitted.discard(lane)
                    close_if_done(previous)

                newest = chirps[-1] if chirps else None
                current = Settings.from_registers(registers)
                if (newest is not None and cycle - newest.opening <= newest.settings.window
                        and lane not in newest.words and newest.settings.mask >> lane & 1):
                    chosen = newest
                elif (newest is not None and not newest.closed and lane not in newest.words
                        and cycle - newest.opening < WORDS - newest.settings.window):

                    # late start, ignored with its words until the lane's next start
                    continue
                elif current.enable and current.mask >> lane & 1:
                    chosen = Chirp(len(chirps), txid, cycle, current)
                    chirps.append(chosen)
                else:
                    continue
                chosen.admitted.add(lane)
                chosen.words[lane] = [data]
                collecting[lane] = chosen
                missed[lane] = 0
                missed_limit[lane] = min(MISSED_LIMIT, OPENING_TIMEOUT - WORDS - (cycle - chosen.opening))
                continue

            chirp = collecting[lane]
            if chirp is None:
                continue
            chirp.words[lane].append(data)
            if len(chirp.words[lane]) == WORDS:
                chirp.completed.add(lane)
                collecting[lane] = None
                close_if_done(chirp)

        for lane in timed_out:
            chirp = collecting[lane]
            chirp.admitted.discard(lane)
            collecting[lane] = None
            close_if_done(chirp)

    for chirp in chirps:
        if not chirp.closed:
            raise ValueError(f"chirp {chirp.number} still open when the traffic ends")
        if not chirp.completed:
            raise ValueError(f"chirp {chirp.number} has no member")
    return chirps


# output stream

def packet(chirp, out):
    absent = [lane not in chirp.completed for lane in range(LANES)]
    beats = []
    for s in range(SAMPLES):
        for pair in (0, 1):
            lower = 2 * pair
            data = 0
            for position, lane in enumerate((lower, lower + 1)):
                for channel in range(CHANNELS):
                    data |= out[lane][CHANNELS * s + channel] << (32 * (CHANNELS * position + channel))
            index = 2 * s + pair
            user = (index == 0) | chirp.txid << 1 | absent[lower] << 4 | absent[lower + 1] << 5
            user |= (chirp.number & 0xFF) << 6
            last = index == 2 * SAMPLES - 1
            beats.append(last << 270 | user << 256 | data)
    return beats


def run(traffic, registers, timed_writes=(), taps=DEFAULT_TAPS):
    """Chirps, their details and the expected beats of the whole traffic."""
    chirps = sequence(traffic, registers, timed_writes)
    beats = []
    details = []
    for chirp in chirps:
        out, detail = chirp_output(chirp.words, chirp.settings, chirp.members, taps)
        details.append(detail)
        beats.extend(packet(chirp, out))
    return chirps, details, beats


# case files

def read_case(folder):
    with open(f"{folder}/regs.hex") as handle:
        writes = [(int(a, 16), int(d, 16)) for a, d in (line.split() for line in handle if line.strip())]
    timed = []
    try:
        with open(f"{folder}/regs_timed.txt") as handle:
            for line in handle:
                if line.strip():
                    cycle, address, data = line.split()
                    timed.append((int(cycle), int(address, 16), int(data, 16)))
    except FileNotFoundError:
        pass
    traffic = []
    for lane in range(LANES):
        with open(f"{folder}/lane{lane}.hex") as handle:
            rows = []
            for line in handle:
                value = int(line, 16)
                rows.append((value >> 35 & 1, value >> 34 & 1, value >> 32 & 3, value & 0xFFFFFFFF))
            traffic.append(rows)
    return traffic, register_file(writes), timed


def print_detail(detail, chirp):
    print(f"chirp {chirp.number} txid {chirp.txid} opening {chirp.opening} members {chirp.member_mask:x}")
    for lane, values in detail["lanes"].items():
        print(f"lane {lane}")
        for name in ("y", "v", "phi", "u", "r"):
            print(f"  {name}: {values[name]}")
        print(f"  S1: {values['S1']}  S2: {values['S2']}  slope: {values['slope']}")
    print(f"common: {detail['common']}")
    for lane in range(LANES):
        if lane in detail["private"]:
            print(f"private {lane}: {detail['private'][lane]}")
        print(f"a {lane}: {detail['a'][lane]}")
        print(f"A {lane}: {detail['A'][lane]}")


def main():
    parser = argparse.ArgumentParser(description="run the model on a case folder")
    parser.add_argument("case")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--chirp", type=int, help="print the intermediate values of this chirp")
    args = parser.parse_args()

    traffic, registers, timed = read_case(args.case)
    chirps, details, beats = run(traffic, registers, timed, args.taps)
    if args.chirp is not None:
        print_detail(details[args.chirp], chirps[args.chirp])
        return 0

    with open(f"{args.case}/expect.hex") as handle:
        expected = [int(line, 16) for line in handle if line.strip()]
    mismatches = [i for i, (a, b) in enumerate(zip(beats, expected)) if a != b]
    if len(beats) != len(expected) or mismatches:
        first = mismatches[0] if mismatches else min(len(beats), len(expected))
        print(f"FAIL {args.case}: {len(beats)} beats against {len(expected)}, first difference at beat {first}")
        return 1
    print(f"PASS {args.case}: {len(beats)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
