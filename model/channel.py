# Seeded source, BPSK over AWGN and LLR quantizer
import math

import numpy as np

from model.ldpc_code import FRAME_BITS
from model.ldpc_decoder import LLR_MAX, LLR_MIN

MASK64 = (1 << 64) - 1
CODE_RATE = 278 / 320
LLR_SCALE = 1.0


class Source:
    # SplitMix64 with our own Gaussian, so that the vectors do not depend on
    # the numpy version.
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def bits(self, count):
        out = []
        while len(out) < count:
            word = self.next64()
            out.extend((word >> k) & 1 for k in range(min(64, count - len(out))))
        return out

    def uniform(self):
        return ((self.next64() >> 11) + 0.5) / (1 << 53)

    def below(self, limit):
        return self.next64() % limit

    def gaussian(self, count):
        out = []
        while len(out) < count:
            radius = math.sqrt(-2.0 * math.log(self.uniform()))
            angle = 2.0 * math.pi * self.uniform()
            out.append(radius * math.cos(angle))
            out.append(radius * math.sin(angle))
        return np.array(out[:count])


def sigma_from_ebn0(ebn0_db, rate=CODE_RATE):
    return math.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def random_codeword(code, source):
    return code.encode(source.bits(code.dimension))


def quantize(value):
    return np.clip(np.floor(value + 0.5), LLR_MIN, LLR_MAX).astype(np.int64)


def awgn_llr(codeword, sigma, source, scale=LLR_SCALE):
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=np.float64)
    received = symbols + sigma * source.gaussian(FRAME_BITS)
    return quantize(scale * 2.0 * received / sigma ** 2)


def clean_llr(codeword, magnitude=LLR_MAX):
    return np.where(np.asarray(codeword) == 1, -magnitude, magnitude).astype(np.int64)


def set_wrong(llr, codeword, bits, magnitudes):
    # Give each listed bit the wrong sign with its magnitude (0 is an erasure).
    llr = np.array(llr, dtype=np.int64)
    for bit, magnitude in zip(bits, magnitudes):
        llr[bit] = magnitude if codeword[bit] else -magnitude
    return llr
