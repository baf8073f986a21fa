#!/usr/bin/env python3
import numpy as np

PROTOTYPE = [7, 7, -42, -42, 41, 41, 256, 256, 256, 256, 41, 41, -42, -42, 7, 7]
ANALYSIS_TAPS = [PROTOTYPE[p::4] for p in range(4)]
SYNTHESIS_TAPS = [PROTOTYPE[3 - r::4] for r in range(4)]
DELAY = 12
GAIN = 69030 / 65536


def rotate(power, value):
    real, imag = value
    return [(real, imag), (-imag, real), (-real, -imag), (imag, -real)][power % 4]


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value):
    return max(-32768, min(32767, value))


class Band:
    def __init__(self):
        self.analysis_delay = [[(0, 0)] * 4 for _ in range(4)]
        self.synthesis_delay = [[(0, 0)] * 4 for _ in range(4)]

    def analysis(self, block):
        branches = []
        for p in range(4):
            self.analysis_delay[p] = [block[3 - p]] + self.analysis_delay[p][:3]
            line = self.analysis_delay[p]
            branches.append((sum(c * x[0] for c, x in zip(ANALYSIS_TAPS[p], line)),
                             sum(c * x[1] for c, x in zip(ANALYSIS_TAPS[p], line))))
        subbands = []
        for k in range(4):
            terms = [rotate(k * p, branches[p]) for p in range(4)]
            subbands.append((round_shift(sum(t[0] for t in terms), 11),
                             round_shift(sum(t[1] for t in terms), 11)))
        return subbands

    def synthesis(self, subbands):
        out = [None] * 4
        for r in range(4):
            terms = [rotate(-k * r, subbands[k]) for k in range(4)]
            self.synthesis_delay[r] = [(sum(t[0] for t in terms), sum(t[1] for t in terms))] + self.synthesis_delay[r][:3]
            line = self.synthesis_delay[r]
            real = sum(c * w[0] for c, w in zip(SYNTHESIS_TAPS[r], line))
            imag = sum(c * w[1] for c, w in zip(SYNTHESIS_TAPS[r], line))
            out[3 - r] = (saturate(round_shift(real, 7)), saturate(round_shift(imag, 7)))
        return out


def reconstruction_snr_db(samples=4000, rms=8000, seed=5):
    generator = np.random.default_rng(seed)
    noise = np.clip(generator.normal(0, rms, (samples, 2)), -32768, 32767).astype(int)
    stimulus = [tuple(int(v) for v in row) for row in noise]
    band = Band()
    output = []
    for n in range(samples // 4):
        subbands = band.analysis(stimulus[4 * n:4 * n + 4])
        identity = [(saturate(round_shift(i * 16384, 14)), saturate(round_shift(q * 16384, 14))) for i, q in subbands]
        output += band.synthesis(identity)
    x = np.array([i + 1j * q for i, q in stimulus])
    y = np.array([i + 1j * q for i, q in output])
    reference = GAIN * x[100:samples - 40]
    error = y[100 + DELAY:samples - 40 + DELAY] - reference
    return 10 * np.log10(np.mean(abs(reference) ** 2) / np.mean(abs(error) ** 2))


def adjacent_rejection_db():
    taps = np.array(PROTOTYPE, dtype=float)
    frequencies = np.linspace(3 / 16, 5 / 16, 401)
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, np.arange(16))) @ taps)
    return 20 * np.log10(taps.sum() / response.max())


if __name__ == "__main__":
    print(f"identity reconstruction SNR {reconstruction_snr_db():.1f} dB (delay {DELAY}, gain {GAIN:.4f})")
    print(f"adjacent-subband rejection {adjacent_rejection_db():.1f} dB")
