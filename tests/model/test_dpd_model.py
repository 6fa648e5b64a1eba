"""Hand-worked cases for the reference model."""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import dpd_model as model

ZERO = (0, 0)
UNITY = (16384, 0)


def empty_tables():
    gain = [[ZERO] * 64 for _ in range(model.TAPS)]
    cross = [[ZERO] * 64 for _ in range(model.TAPS)]
    return gain, cross


def first_lane(samples, gain, cross):
    return model.run([(1, samples)], gain, cross)[0][1][0]


class AmplitudeIndex(unittest.TestCase):

    def test_magnitude_sum(self):
        # 3000 + 250 + 125 = 3375, 3375 >> 9 = 6
        self.assertEqual(model.amplitude_index(3000, -1000), 6)
        # 20000 + 5000 + 2500 = 27500, 27500 >> 9 = 53
        self.assertEqual(model.amplitude_index(-20000, 20000), 53)

    def test_truncated_terms(self):
        # 510 + 1 + 0 = 511 stays in index 0, 510 + 2 + 1 = 513 reaches index 1
        self.assertEqual(model.amplitude_index(510, 7), 0)
        self.assertEqual(model.amplitude_index(8, -510), 1)
        self.assertEqual(model.amplitude_index(511, 0), 0)
        self.assertEqual(model.amplitude_index(0, 512), 1)

    def test_saturation(self):
        # 32768 alone and 32768 + 8192 + 4096 both saturate to 32767
        self.assertEqual(model.amplitude_index(-32768, 0), 63)
        self.assertEqual(model.amplitude_index(-32768, -32768), 63)
        self.assertEqual(model.amplitude_index(32767, 0), 63)
        self.assertEqual(model.amplitude_index(32255, 0), 62)


class Datapath(unittest.TestCase):

    def test_unity_gain(self):
        gain, cross = empty_tables()
        gain[0] = [UNITY] * 64
        self.assertEqual(first_lane([(1234, -5678)] + [ZERO] * 3, gain, cross), (1234, -5678))

    def test_complex_gain(self):
        # (1000 + 2000j)(0.5 + 0.25j) = 0 + 1250j, index of the sample is 4
        gain, cross = empty_tables()
        gain[0][4] = (8192, 4096)
        self.assertEqual(first_lane([(1000, 2000)] + [ZERO] * 3, gain, cross), (0, 1250))

    def test_round_half_up(self):
        # 8192 * 8193 / 16384 = 4096.5 rounds to 4097, and -4096.5 to -4096
        gain, cross = empty_tables()
        gain[0][16] = (8193, 0)
        self.assertEqual(first_lane([(8192, 0)] + [ZERO] * 3, gain, cross), (4097, 0))
        self.assertEqual(first_lane([(-8192, 0)] + [ZERO] * 3, gain, cross), (-4096, 0))

    def test_seventeen_bit_gain_sum_saturates(self):
        # gain sum 65534, 32767 * 65534 / 16384 = 131064 and -32768 gives -131068
        gain, cross = empty_tables()
        gain[0][63] = (32767, 0)
        cross[0][0] = (32767, 0)
        self.assertEqual(first_lane([(32767, 0)] + [ZERO] * 3, gain, cross), (32767, 0))
        self.assertEqual(first_lane([(-32768, 0)] + [ZERO] * 3, gain, cross), (-32768, 0))

    def test_taps_and_cross_index(self):
        # x(0) = 4096 (index 8), x(1) = 2048 (index 4), then zeros
        # y(1) = 2048 + 4096 * (G1[8] + C1[idx(-1) = 0]) = 2048 + 4096 * (0.5 + 0.25j)
        # y(2) = x(1) * (G1[4] + C1[8]) + x(0) * (G2[8] + C2[0]) = 0 - 4096
        gain, cross = empty_tables()
        gain[0] = [UNITY] * 64
        gain[1][8] = (8192, 0)
        cross[1][0] = (0, 4096)
        gain[2][8] = (-16384, 0)
        outputs = model.run([(1, [(4096, 0), (2048, 0), ZERO, ZERO])], gain, cross)
        self.assertEqual(outputs[0], (1, [(4096, 0), (4096, 1024), (-4096, 0), ZERO]))

    def test_invalid_cycle_is_zero_history(self):
        gain, cross = empty_tables()
        gain[0] = [UNITY] * 64
        gain[1] = [UNITY] * 64
        cycles = [
            (1, [ZERO, ZERO, ZERO, (100, 0)]),
            (0, [(5, 5)] * 4),
            (1, [(7, 0), ZERO, ZERO, ZERO]),
        ]
        outputs = model.run(cycles, gain, cross)
        self.assertEqual(outputs[0], (1, [ZERO, ZERO, ZERO, (100, 0)]))
        self.assertEqual(outputs[1], (0, [ZERO] * 4))
        self.assertEqual(outputs[2], (1, [(7, 0), (7, 0), ZERO, ZERO]))


class Packing(unittest.TestCase):

    def test_staging_word(self):
        # entry {tap 1, entry 5} = 69, cross {Q 0x0001, I 0x8000}, gain {Q 0xFFFE, I 0x1234}
        gain, cross = empty_tables()
        gain[1][5] = (0x1234, -2)
        cross[1][5] = (-32768, 1)
        words = model.tables_to_staging(gain, cross)
        self.assertEqual(len(words), 192)
        self.assertEqual(words[69], 0x00018000FFFE1234)
        self.assertEqual(model.staging_to_tables(words), (gain, cross))

    def test_cycle_line(self):
        line = model.pack_cycle(1, [(1, -1), ZERO, ZERO, (-32768, 32767)])
        self.assertEqual(line, "1" + "7fff8000" + "0" * 16 + "ffff0001")
        self.assertEqual(model.unpack_cycle(line), (1, [(1, -1), ZERO, ZERO, (-32768, 32767)]))


class Vectors(unittest.TestCase):

    def test_committed_vectors_match_model(self):
        folder = pathlib.Path(__file__).resolve().parents[1] / "cases" / "model_vectors"
        gain, cross = model.staging_to_tables(model.read_staging(folder / "coef.hex"))
        cycles = model.read_cycles(folder / "in.hex")
        expected = model.read_cycles(folder / "out.hex")
        self.assertEqual(len(cycles), 1024)
        self.assertEqual(model.run(cycles, gain, cross), expected)


if __name__ == "__main__":
    unittest.main()
