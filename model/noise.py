import numpy

from .lattice import CHECKS, QUBITS, syndrome_matrix

CHECK_MATRIX = syndrome_matrix()


def to_bits(vector):
    value = 0
    for index in numpy.flatnonzero(vector):
        value |= 1 << int(index)
    return value


class PatchNoise:
    def __init__(self, probability, rng):
        self.probability = probability
        self.rng = rng
        self.error = numpy.zeros(QUBITS, dtype=numpy.uint8)
        self.previous = numpy.zeros(CHECKS, dtype=numpy.uint8)

    def measure(self, flip_data=True, flip_measurement=True):
        if flip_data:
            self.error ^= (self.rng.random(QUBITS) < self.probability).astype(numpy.uint8)
        syndrome = (CHECK_MATRIX @ self.error) % 2
        if flip_measurement:
            syndrome ^= (self.rng.random(CHECKS) < self.probability).astype(numpy.uint8)
        events = syndrome ^ self.previous
        self.previous = syndrome.astype(numpy.uint8)
        return to_bits(events)

    def rounds(self, count):
        return [self.measure() for _ in range(count)]

    def final(self):
        return self.measure(flip_data=False, flip_measurement=False)

    def error_bits(self):
        return to_bits(self.error)


def syndrome_of_mask(mask):
    vector = numpy.array([(mask >> q) & 1 for q in range(QUBITS)], dtype=numpy.uint8)
    return to_bits((CHECK_MATRIX @ vector) % 2)
