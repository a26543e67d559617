#!/usr/bin/env python3
"""Residual phase noise of the model on the synthetic radar signal, held to derived bounds."""

import math
import sys

import numpy as np

import fir_coeffs
import make_cases
import pnc_model as model

STEP = 2 * math.pi / 1024
UNIT = 2 * math.pi / model.TURN
ALLOWANCE_DB = 1.5
MISALIGNED_MARGIN_DB = 3.0
CASES = ("workload", "pm200k", "pm500k")


def interior(taps):
    first = -(-(taps // 2 - 2) // 4)
    last = (254 - taps // 2) // 4
    return np.arange(4 * (first + 1) + 2, 4 * (last - 2) + 6)


def interpolate_late(angles):
    # places estimate j on sample 4j+2, half a sample after its true centre
    out = []
    for s in range(model.SAMPLES):
        if s < 2:
            value = angles[0]
        elif s >= 254:
            value = angles[-1]
        else:
            j = (s - 2) >> 2
            value = angles[j] + (((angles[j + 1] - angles[j]) * 2 * ((s - 2) & 3) + 4) >> 3)
        out.append(value)
    return out


# linear model of the canceller

def chain(taps, weight, late=False):
    h = np.array(fir_coeffs.coefficients(taps)) / 32768
    estimate = np.zeros((model.ESTIMATES, model.SAMPLES))
    for j in range(model.ESTIMATES):
        for k in range(taps):
            m = 4 * j + 1 + taps // 2 - k
            if 0 <= m < model.SAMPLES:
                estimate[j, m] = h[k]

    smoothing = np.eye(model.ESTIMATES) * (1 - 2 * weight / 16)
    for j in range(model.ESTIMATES):
        smoothing[j, max(j - 1, 0)] += weight / 16
        smoothing[j, min(j + 1, model.ESTIMATES - 1)] += weight / 16

    spread = np.zeros((model.SAMPLES, model.ESTIMATES))
    for s in range(model.SAMPLES):
        if s < 2:
            spread[s, 0] = 1
        elif s >= 254:
            spread[s, -1] = 1
        else:
            j = (s - 2) >> 2
            fraction = (2 * ((s - 2) & 3) + (0 if late else 1)) / 8
            spread[s, j] = 1 - fraction
            spread[s, j + 1] = fraction
    return spread @ smoothing @ estimate


def detrender(count):
    basis = np.vstack([np.ones(count), np.arange(count)]).T
    return np.eye(count) - basis @ np.linalg.pinv(basis)


def predicted_ratio(noise, taps, weight, late=False):
    """Expected corrected over uncorrected variance for a process with the given structure function."""
    rows = interior(taps)
    lags = np.abs(np.subtract.outer(np.arange(model.SAMPLES), np.arange(model.SAMPLES)))

    # the difference of two independent chips' noise has twice the structure function
    structure = 2 * noise.structure(4 * lags)
    residual = detrender(len(rows)) @ (np.eye(model.SAMPLES) - chain(taps, weight, late))[rows]
    plain = detrender(len(rows)) @ np.eye(model.SAMPLES)[rows]

    # weights of every row sum to zero, so the variance follows from the structure function alone
    corrected = -0.5 * np.trace(residual @ structure @ residual.T)
    uncorrected = -0.5 * np.trace(plain @ structure @ plain.T)
    return corrected / uncorrected


def floor_terms(taps, scene, strength, details):
    h = np.array(fir_coeffs.coefficients(taps), dtype=float)
    worst = 0.0
    for detail in details:
        for values in detail["lanes"].values():
            for (vi, vq), phi in zip(values["v"], values["phi"]):
                error = (phi - math.atan2(vq, vi) / UNIT + model.TURN / 2) % model.TURN - model.TURN / 2
                worst = max(worst, abs(error))
    return {
        "rotator phase step": STEP**2 / 12,
        "reference phase step": STEP**2 / 12,
        "vectoring": (worst * UNIT) ** 2,
        "estimate noise": (scene.noise**2 + 1 / 12) * np.sum(h**2) / np.sum(h) ** 2 / strength**2,
    }


# measurement on the data path output

def chip_phase(words, reference, rows):
    samples = np.array([model.split_word(word) for word in words], dtype=float)
    values = (samples[:, 0] + 1j * samples[:, 1]).reshape(model.SAMPLES, model.CHANNELS)
    phase = np.unwrap(np.angle(np.sum(values * np.conj(reference), axis=1)))[rows]
    return detrender(len(rows)) @ phase


def measure(name, taps, late=False):
    case, built = make_cases.build(name)
    registers = model.register_file(built.writes)
    chirps = model.sequence(built.traffic, registers, built.timed)
    weight = chirps[0].settings.private_weight
    assert all(c.settings.private_weight == weight == c.settings.common_weight for c in chirps)

    sums = {"inner": ([], []), "whole": ([], [])}
    details = []
    for chirp, signals in zip(chirps, built.signals):
        out, detail = model.chirp_output(chirp.words, chirp.settings, chirp.members, taps)
        details.append(detail)
        for lane in chirp.members:
            if late:
                angle = [value % model.TURN for value in interpolate_late(detail["a"][lane])]
                out[lane] = [model.rotate(word, angle[w // model.CHANNELS]) for w, word in enumerate(chirp.words[lane])]
            reference = signals[lane].reference
            for store, rows in (("inner", interior(taps)), ("whole", np.arange(model.SAMPLES))):
                sums[store][0].append(np.mean(chip_phase(chirp.words[lane], reference, rows) ** 2))
                sums[store][1].append(np.mean(chip_phase(out[lane], reference, rows) ** 2))

    result = {store: (np.array(before), np.array(after)) for store, (before, after) in sums.items()}
    strength = np.mean([chirp.strength for chirp in case.chirps])
    return case, weight, result, floor_terms(taps, built.scene, strength, details)


def bound(ratio, floors, uncorrected):
    expected = ratio * np.sum(uncorrected) + sum(floors.values()) * len(uncorrected)
    return 10 * math.log10(expected / np.sum(uncorrected)) + ALLOWANCE_DB


def decibels(corrected, uncorrected):
    return 10 * math.log10(np.sum(corrected) / np.sum(uncorrected))


def main():
    taps = int(sys.argv[1]) if len(sys.argv) > 1 else model.DEFAULT_TAPS
    rows = interior(taps)
    print(f"REF_TAPS {taps}, samples {rows[0]} to {rows[-1]} of every chirp")
    print(f"{'case':10} {'uncorrected':>12} {'corrected':>10} {'residual':>9} {'model':>7} {'bound':>7} "
          f"{'whole chirp':>12}")
    failed = False
    results = {}
    for name in CASES:
        case, weight, result, floors = measure(name, taps)
        before, after = result["inner"]
        ratio = predicted_ratio(case.private, taps, weight)
        limit = bound(ratio, floors, before)
        residual = decibels(after, before)
        results[name] = (case, weight, floors, limit, residual)
        verdict = "ok" if residual <= limit else "FAIL"
        failed |= residual > limit
        print(f"{name:10} {1e3 * math.sqrt(np.mean(before)):9.1f} mrad {1e3 * math.sqrt(np.mean(after)):5.1f} mrad "
              f"{residual:6.1f} dB {10 * math.log10(ratio):5.1f} {limit:7.1f} "
              f"{decibels(*result['whole'][::-1]):9.1f} dB  {verdict}")

    for name, value in results["pm500k"][2].items():
        print(f"floor {name}: {1e3 * math.sqrt(value):.2f} mrad")

    # half a sample late must break the 500 kHz bound
    case, weight, floors, limit, residual = results["pm500k"]
    _, _, late, _ = measure("pm500k", taps, late=True)
    late_residual = decibels(late["inner"][1], late["inner"][0])
    late_model = 10 * math.log10(predicted_ratio(case.private, taps, weight, late=True))
    worse = late_residual - residual
    verdict = "ok" if late_residual > limit and worse >= MISALIGNED_MARGIN_DB else "FAIL"
    failed |= verdict != "ok"
    print(f"pm500k half a sample late: {late_residual:.1f} dB (model {late_model:.1f}), "
          f"{worse:.1f} dB worse, must exceed the bound {limit:.1f} dB  {verdict}")

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
