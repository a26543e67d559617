"""Synthetic FMCW samples with LO phase noise for the pnc cases."""

from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 27.5e6
CYCLE_RATE = 4 * SAMPLE_RATE
CHIPS = 4
CHANNELS = 4
SAMPLES = 256
FULL_SCALE = 32767


def tune_word(frequency):
    return round(frequency / SAMPLE_RATE * 2**32) % 2**32


def pole(corner):
    return float(np.exp(-2 * np.pi * corner / CYCLE_RATE))


@dataclass
class NoiseModel:
    """Phase noise of one chip on the core-cycle grid, in radians."""

    walk: float = 0.0
    flicker: tuple = ()
    tone: tuple = ()
    loop: float = None

    def settling(self):
        return 0 if self.loop is None else int(np.ceil(40 / (1 - pole(self.loop))))

    def generate(self, rng, length):
        total = length + self.settling()
        phase = np.zeros(total)
        if self.walk:
            phase += np.cumsum(rng.standard_normal(total) * self.walk)
        for corner, deviation in self.flicker:
            rho = pole(corner)
            drive = rng.standard_normal(total) * deviation * np.sqrt(1 - rho * rho)
            value = rng.standard_normal() * deviation
            part = np.empty(total)
            for n in range(total):
                value = rho * value + drive[n]
                part[n] = value
            phase += part
        for frequency, amplitude in self.tone:
            start = rng.uniform(0, 2 * np.pi)
            phase += amplitude * np.sin(2 * np.pi * frequency / CYCLE_RATE * np.arange(total) + start)
        if self.loop is not None:
            alpha = pole(self.loop)
            value = phase[0]
            for n in range(total):
                value = alpha * value + (1 - alpha) * phase[n]
                phase[n] = value
        return phase[total - length:]

    def raw_structure(self, lags):
        lags = np.abs(np.asarray(lags, dtype=float))
        result = self.walk**2 * lags
        for corner, deviation in self.flicker:
            result = result + 2 * deviation**2 * (1 - pole(corner) ** lags)
        for frequency, amplitude in self.tone:
            result = result + amplitude**2 * (1 - np.cos(2 * np.pi * frequency / CYCLE_RATE * lags))
        return result

    def structure(self, lags):
        """Expected squared phase change over lags given in cycles."""
        if self.loop is None:
            return self.raw_structure(lags)

        # a one-pole loop filter turns the structure function into a sum over its autocorrelation
        alpha = pole(self.loop)
        shifts = np.arange(-self.settling(), self.settling() + 1)
        weights = (1 - alpha) / (1 + alpha) * alpha ** np.abs(shifts)
        lags = np.asarray(lags)
        unique, position = np.unique(np.abs(lags), return_inverse=True)
        moved = self.raw_structure(unique[:, None] + shifts[None, :]) - self.raw_structure(shifts)[None, :]
        return (moved @ weights)[position].reshape(lags.shape)


@dataclass
class Target:
    frequency: float
    amplitude: float
    phase: float
    step: float


@dataclass
class Scene:
    """Reflections and targets seen by the four chips, fixed for a case."""

    reflection: np.ndarray
    offset: np.ndarray
    reflection_phase: np.ndarray
    targets: list
    noise: float = 10.0

    @classmethod
    def random(cls, rng, targets=3, noise=10.0):
        reflection = 0.55e6 + 0.27e6 * np.arange(CHIPS) + rng.uniform(-40e3, 40e3, CHIPS)

        # the coupling path differs per transmitter, so the tuning word leaves a small beat
        offset = 11e3 * (np.arange(CHIPS)[:, None] - np.arange(CHIPS)[None, :]) + rng.uniform(-3e3, 3e3, (CHIPS, CHIPS))
        phase = rng.uniform(0, 2 * np.pi, (CHIPS, CHIPS))
        found = [Target(rng.uniform(6.8e6, 12.5e6), rng.uniform(600, 2400), rng.uniform(0, 2 * np.pi),
                        rng.uniform(-np.pi, np.pi)) for _ in range(targets)]
        return cls(reflection, offset, phase, found, noise)

    def tune(self, chip):
        return tune_word(self.reflection[chip])


@dataclass
class ChirpSignal:
    """One chip's samples of one chirp: quantized words and the reference without phase noise."""

    words: list
    reference: np.ndarray


def chirp_signal(rng, scene, chip, txid, designated, phase_noise, strength=12000.0, phase_shift=0.0):
    s = np.arange(SAMPLES)
    clean = np.zeros((SAMPLES, CHANNELS), dtype=complex)
    for target in scene.targets:
        for channel in range(CHANNELS):
            element = CHANNELS * chip + channel
            clean[:, channel] += target.amplitude * np.exp(
                1j * (2 * np.pi * target.frequency / SAMPLE_RATE * s + target.phase + element * target.step))
    beat = scene.reflection[chip] + scene.offset[txid, chip]
    clean[:, designated] += strength * np.exp(
        1j * (2 * np.pi * beat / SAMPLE_RATE * s + scene.reflection_phase[txid, chip] + phase_shift))
    clean += scene.noise * (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape))

    received = clean * np.exp(1j * phase_noise)[:, None]
    peak = max(np.abs(received.real).max(), np.abs(received.imag).max())
    assert peak < FULL_SCALE - 1, f"sample {peak:.0f} would clip"
    i = np.rint(received.real).astype(int)
    q = np.rint(received.imag).astype(int)
    words = [(int(i[m, c]) & 0xFFFF) << 16 | (int(q[m, c]) & 0xFFFF) for m in range(SAMPLES) for c in range(CHANNELS)]
    return ChirpSignal(words, clean)
