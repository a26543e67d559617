#!/usr/bin/env python3
"""Writes the cases in tests/cases from the bit-exact model and the synthetic radar signal."""

import argparse
import os
from dataclasses import dataclass, field

import numpy as np

import pnc_model as model
import radar_signal as radar

LEAD = 16
TAIL = 3200
PERIOD = 1024
WRITE_DELAY = 200
WRITE_SPACING = 24

# a beat of this fraction of the sample rate turns 0.484 turn between estimates
UNWRAP_EDGE = 0.121


@dataclass
class LanePlan:
    start: int = None
    words: int = model.WORDS
    gaps: dict = field(default_factory=dict)


@dataclass
class ChirpPlan:
    txid: int
    base: int
    lanes: list
    registers: dict
    members: int
    strength: float = 12000.0
    phase_shift: float = 0.0


@dataclass
class Case:
    name: str
    chirps: list
    private: radar.NoiseModel
    common: radar.NoiseModel
    profile: object = None
    busy_idle: bool = False


@dataclass
class Built:
    traffic: list
    writes: list
    timed: list
    signals: list
    length: int
    scene: radar.Scene


WORKLOAD_PRIVATE = radar.NoiseModel(walk=0.004, flicker=((20e3, 0.08), (200e3, 0.03)), loop=1e6)
WORKLOAD_COMMON = radar.NoiseModel(walk=0.006, flicker=((20e3, 0.1), (300e3, 0.03)), loop=1e6)


def registers(mask, desig, smooth, tunes, window=16):
    values = model.register_file()
    values[model.REG_CTRL] = 1 | mask << 4
    values[model.REG_DESIG] = sum(channel << (2 * lane) for lane, channel in enumerate(desig))
    values[model.REG_ALIGN] = window
    values[model.REG_SMOOTH] = smooth
    for lane, tune in enumerate(tunes):
        values[model.REG_TUNE + 4 * lane] = tune
    return values


SETTING_ORDER = (model.REG_CTRL, model.REG_DESIG, model.REG_ALIGN, model.REG_SMOOTH,
                 model.REG_TUNE, model.REG_TUNE + 4, model.REG_TUNE + 8, model.REG_TUNE + 12)


def scene_tunes(scene):
    return [scene.tune(lane) for lane in range(model.LANES)]


def steady(count, txids, offsets, values):
    chirps = []
    for index in range(count):
        start = LEAD + index * PERIOD
        lanes = [LanePlan(start + offsets[lane]) for lane in range(model.LANES)]
        chirps.append(ChirpPlan(txids[index], start, lanes, values, 0xF))
    return chirps


# cases

def workload(scene, rng):
    values = registers(0xF, (0, 2, 1, 3), 0x22, scene_tunes(scene))
    chirps = steady(16, [n % 4 for n in range(16)], (1, 0, 3, 2), values)
    return Case("workload", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON)


def profiles(scene, rng):
    values = registers(0xF, (3, 0, 2, 1), 0x13, scene_tunes(scene))
    chirps = steady(4, (0, 1, 2, 3), (0, 1, 2, 3), values)
    private = radar.NoiseModel(walk=0.002, loop=1e6)
    return Case("profiles", chirps, private, WORKLOAD_COMMON, profile=chirp_profiles)


def chirp_profiles(case, rng, length):
    extra = np.zeros((radar.CHIPS, length))
    shapes = (
        lambda x, t: (2 * x - 1) ** 2 - 1 / 3,
        lambda x, t: np.sin(2 * np.pi * 300e3 * t),
        lambda x, t: 1 / 3 - (2 * x - 1) ** 2,
        lambda x, t: (2 * x - 1) ** 3,
    )
    for index, chirp in enumerate(case.chirps):
        span = np.arange(chirp.base, chirp.base + PERIOD + 4)
        x = (span - chirp.base) / PERIOD
        for chip in range(radar.CHIPS):
            size = rng.uniform(0.3, 0.7) * rng.choice((-1, 1))
            extra[chip, span] += size * shapes[index % len(shapes)](x, span / radar.CYCLE_RATE)
    return extra


def separate(scene, rng):
    values = registers(0xF, (1, 1, 3, 0), 0x22, scene_tunes(scene))
    chirps = steady(3, (2, 0, 3), (2, 3, 0, 1), values)
    for chirp, strength, shift in zip(chirps, (7000.0, 12000.0, 18000.0), (0.0, 2 * np.pi / 3, 4 * np.pi / 3)):
        chirp.strength = strength
        chirp.phase_shift = shift
    return Case("separate", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON)


def modulation(name, frequency):
    def make(scene, rng):
        values = registers(0xF, (1, 3, 0, 2), 0x00, scene_tunes(scene))
        chirps = steady(4, (0, 1, 2, 3), (0, 1, 2, 3), values)
        private = radar.NoiseModel(tone=((frequency, 0.35),))
        return Case(name, chirps, private, WORKLOAD_COMMON)
    return make


def lane3(scene, rng):
    values = registers(0xF, (2, 0, 3, 1), 0x22, scene_tunes(scene))
    chirps = []
    base = LEAD
    lateness = (None, None, 100, 100, 400, 400, 3, None)
    for index, late in enumerate(lateness):

        # lane 3 sends chirp 5 until 399 cycles into chirp 6's slot, so chirp 6 waits
        if index == 6:
            base += PERIOD // 2
        lanes = [LanePlan(base + offset) for offset in (0, 1, 2)]
        lanes.append(LanePlan(None if late is None else base + late, 600 if index == 6 else model.WORDS))
        chirps.append(ChirpPlan(index % 4, base, lanes, values, 0x7))
        base += PERIOD
    return Case("lane3", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON)


def settings(scene, rng):
    masks = (0xF, 0x5, 0x8, 0xE)
    smoothing = ((0, 2), (2, 7), (4, 0), (7, 4))
    txids = (1, 2, 3, 0)
    chirps = []
    base = LEAD
    for index in range(4):
        desig = [int(channel) for channel in rng.randint(0, 4, model.LANES)]
        tunes = [radar.tune_word(scene.reflection[lane] + rng.uniform(-25e3, 25e3)) for lane in range(model.LANES)]
        common_weight, private_weight = smoothing[index]
        values = registers(masks[index], desig, common_weight | private_weight << 4, tunes)
        lanes = []
        for lane in range(model.LANES):
            positions = rng.choice(np.arange(1, model.WORDS), 6, replace=False)
            gaps = {int(word): int(rng.randint(1, 6)) for word in positions}
            lanes.append(LanePlan(base + int(rng.randint(0, 4)), gaps=gaps))
        chirps.append(ChirpPlan(txids[index], base, lanes, values, masks[index]))
        base += PERIOD + 400
    return Case("settings", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON, busy_idle=True)


def channels(scene, rng):
    designated = ((3, 3, 2, 3), (0, 1, 0, 2), (2, 0, 3, 0), (1, 3, 1, 3))
    txids = (2, 3, 0, 1)
    chirps = []
    for index in range(4):
        tunes = scene_tunes(scene)

        # lane 0 keeps a beat just short of half a turn per estimate, in both directions
        if index in (1, 3):
            beat = scene.reflection[0] + scene.offset[txids[index], 0]
            residual = UNWRAP_EDGE * radar.SAMPLE_RATE * (1 if index == 1 else -1)
            tunes[0] = radar.tune_word(beat - residual)
        values = registers(0xF, designated[index], 0x22, tunes)
        start = LEAD + index * PERIOD
        lanes = [LanePlan(start + offset) for offset in (0, 2, 1, 3)]
        chirps.append(ChirpPlan(txids[index], start, lanes, values, 0xF))
    return Case("channels", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON)


def single(scene, rng):
    values = registers(0xF, (2, 0, 0, 0), 0x22, scene_tunes(scene))
    chirps = []
    for index in range(4):
        start = LEAD + index * PERIOD
        lanes = [LanePlan(start)] + [LanePlan(None) for _ in range(1, model.LANES)]
        chirps.append(ChirpPlan(index % 4, start, lanes, values, 0x1))
    return Case("single", chirps, WORKLOAD_PRIVATE, WORKLOAD_COMMON)


CASES = {
    "workload": (1, workload),
    "profiles": (2, profiles),
    "separate": (3, separate),
    "pm200k": (4, modulation("pm200k", 200e3)),
    "pm500k": (5, modulation("pm500k", 500e3)),
    "lane3": (6, lane3),
    "settings": (7, settings),
    "channels": (8, channels),
    "single": (9, single),
}


# traffic

def lane_cycles(plan):
    cycles = []
    cycle = plan.start
    for word in range(plan.words):
        cycle += plan.gaps.get(word, 0)
        cycles.append(cycle)
        cycle += 1
    return cycles


def build(name):
    seed, make = CASES[name]
    rng = np.random.RandomState(seed)
    scene = radar.Scene.random(rng)
    case = make(scene, rng)

    last = max(lane_cycles(lane)[-1] for chirp in case.chirps for lane in chirp.lanes if lane.start is not None)
    length = last + 1 + TAIL

    common = case.common.generate(rng, length)
    private = np.array([case.private.generate(rng, length) for _ in range(radar.CHIPS)])
    if case.profile is not None:
        private += case.profile(case, rng, length)
    phase = common[None, :] + private

    traffic = [[(0, 0, 0, 0)] * length for _ in range(model.LANES)]
    if case.busy_idle:
        for lane in range(model.LANES):
            junk = rng.randint(0, 1 << 16, (length, 2))
            flags = rng.randint(0, 16, length)
            traffic[lane] = [(0, int(flags[n] == 0), int(flags[n] & 3), int(junk[n, 0]) << 16 | int(junk[n, 1]))
                             for n in range(length)]

    signals = []
    for chirp in case.chirps:
        settings_of_chirp = model.Settings.from_registers(chirp.registers)
        per_lane = {}
        for lane, plan in enumerate(chirp.lanes):
            if plan.start is None:
                continue
            times = plan.start + 4 * np.arange(radar.SAMPLES)
            noise = phase[chirp.txid, times] - phase[lane, times]
            signal = radar.chirp_signal(rng, scene, lane, chirp.txid, settings_of_chirp.desig[lane], noise,
                                        chirp.strength, chirp.phase_shift)
            per_lane[lane] = signal
            for word, cycle in enumerate(lane_cycles(plan)):
                traffic[lane][cycle] = (1, int(word == 0), chirp.txid, signal.words[word])
        signals.append(per_lane)

    writes = [(address, case.chirps[0].registers[address]) for address in SETTING_ORDER]
    timed = []
    for previous, chirp in zip(case.chirps, case.chirps[1:]):
        changed = [address for address in SETTING_ORDER if chirp.registers[address] != previous.registers[address]]
        for index, address in enumerate(changed):
            timed.append((previous.base + WRITE_DELAY + WRITE_SPACING * index, address, chirp.registers[address]))
    return case, Built(traffic, writes, timed, signals, length, scene)


# files

def check_plan(case, chirps):
    assert len(chirps) == len(case.chirps), f"{case.name}: {len(chirps)} chirps opened, {len(case.chirps)} planned"
    for chirp, plan in zip(chirps, case.chirps):
        assert chirp.txid == plan.txid, f"{case.name}: chirp {chirp.number} txid"
        assert chirp.member_mask == plan.members, \
            f"{case.name}: chirp {chirp.number} members {chirp.member_mask:x}, planned {plan.members:x}"
        assert chirp.settings == model.Settings.from_registers(plan.registers), f"{case.name}: chirp {chirp.number} settings"


def twos(value, digits):
    return f"{value & ((1 << (4 * digits)) - 1):0{digits}x}"


def write_case(folder, case, built, taps):
    initial = model.register_file(built.writes)
    chirps, details, beats = model.run(built.traffic, initial, built.timed, taps)
    check_plan(case, chirps)
    os.makedirs(folder, exist_ok=True)

    with open(f"{folder}/regs.hex", "w") as handle:
        handle.writelines(f"{address:04x} {data:08x}\n" for address, data in built.writes)
    timed_path = f"{folder}/regs_timed.txt"
    if built.timed:
        with open(timed_path, "w") as handle:
            handle.writelines(f"{cycle} {address:04x} {data:08x}\n" for cycle, address, data in built.timed)
    elif os.path.exists(timed_path):
        os.remove(timed_path)

    for lane in range(model.LANES):
        with open(f"{folder}/lane{lane}.hex", "w") as handle:
            handle.writelines(f"{valid << 35 | start << 34 | txid << 32 | data:09x}\n"
                              for valid, start, txid, data in built.traffic[lane])

    with open(f"{folder}/expect.hex", "w") as handle:
        handle.writelines(f"{beat:068x}\n" for beat in beats)

    with open(f"{folder}/chirps.txt", "w") as handle:
        handle.write(f"cycles {built.length}\nbeats {len(beats)}\ntaps {taps}\n")
        for chirp in chirps:
            handle.write(f"{chirp.number} {chirp.txid} {chirp.opening} {chirp.member_mask:x} {2 * model.SAMPLES}\n")

    with open(f"{folder}/angles.hex", "w") as handle:
        for detail in details:
            for s in range(model.SAMPLES):
                handle.write("".join(f"{detail['A'][lane][s]:04x}" for lane in reversed(range(model.LANES))) + "\n")

    with open(f"{folder}/estimates.hex", "w") as handle:
        for detail in details:
            for lane in range(model.LANES):
                values = detail["lanes"].get(lane)
                unwrapped = values["u"] if values else [0] * model.ESTIMATES
                handle.writelines(twos(u, 6) + "\n" for u in unwrapped)
                handle.write(twos(values["S1"] if values else 0, 8) + "\n")
                handle.write(twos(values["S2"] if values else 0, 10) + "\n")
    return chirps, beats


def main():
    parser = argparse.ArgumentParser(description="write the pnc test cases")
    parser.add_argument("taps", nargs="?", type=int, default=model.DEFAULT_TAPS, help="REF_TAPS, even, 16 to 56")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="write only these cases")
    args = parser.parse_args()
    if args.taps % 2 or not 16 <= args.taps <= 56:
        parser.error("REF_TAPS must be even and within 16 to 56")

    for name in args.only or CASES:
        case, built = build(name)
        chirps, beats = write_case(os.path.join(args.out, name), case, built, args.taps)
        print(f"{name}: {len(chirps)} chirps, {built.length} cycles, {len(beats)} beats")


if __name__ == "__main__":
    main()
