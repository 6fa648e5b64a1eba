#!/usr/bin/env python3
"""Bit-exact reference model of the Trona-DPD datapath."""

import argparse
import sys

TAPS = 3
LANES = 4
TABLE_DEPTH = 64
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
AMPLITUDE_MAX = (1 << 15) - 1
ROUND_SHIFT = 14


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low=SAMPLE_MIN, high=SAMPLE_MAX):
    return max(low, min(high, value))


def amplitude_index(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    amplitude = min(large + (small >> 2) + (small >> 3), AMPLITUDE_MAX)
    return amplitude >> 9


def tap_product(sample, gain, cross):
    gain_i = gain[0] + cross[0]
    gain_q = gain[1] + cross[1]
    return (sample[0] * gain_i - sample[1] * gain_q,
            sample[0] * gain_q + sample[1] * gain_i)


def round_and_saturate(value):
    return saturate((value + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT)


def tap_sum(window, indices, gain, cross, taps=TAPS):
    """Full-width sum over the taps for one output sample.

    window[m] is x(n-m) for m = 0..taps-1 and indices[m] is idx(n-m) for
    m = 0..taps, so indices has one entry more than the window.
    """
    total_i = 0
    total_q = 0
    for m in range(taps):
        product = tap_product(window[m], gain[m][indices[m]], cross[m][indices[m + 1]])
        total_i += product[0]
        total_q += product[1]
    return total_i, total_q


def predistort(window, indices, gain, cross, taps=TAPS):
    total_i, total_q = tap_sum(window, indices, gain, cross, taps)
    return (round_and_saturate(total_i), round_and_saturate(total_q))


def run(cycles, gain, cross, taps=TAPS, sums=None):
    """Outputs for a stream of input cycles, starting from zero history.

    Each cycle is (valid, [four (I, Q) samples]). A cycle with valid low
    enters the history as four zero samples and gives a zero output. If sums
    is a list, the unrounded tap sum of every valid lane is appended to it.
    """
    if not 2 <= taps <= 3:
        raise ValueError(f"taps must be 2 or 3, got {taps}")

    history = [(0, 0)] * taps
    history_index = [0] * (taps + 1)
    outputs = []
    for valid, samples in cycles:
        lanes = []
        for k in range(LANES):
            sample = samples[k] if valid else (0, 0)
            history = [sample] + history[:-1]
            history_index = [amplitude_index(*sample)] + history_index[:-1]
            if valid:
                total = tap_sum(history, history_index, gain, cross, taps)
                if sums is not None:
                    sums.append(total)
                lanes.append((round_and_saturate(total[0]), round_and_saturate(total[1])))
            else:
                lanes.append((0, 0))
        outputs.append((1 if valid else 0, lanes))
    return outputs


# packing

def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_complex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_cycle(valid, samples):
    data = 0
    for k, sample in enumerate(samples):
        data |= pack_complex(sample) << (32 * k)
    return f"{valid:01x}{data:032x}"


def unpack_cycle(text):
    if len(text) != 33:
        raise ValueError(f"cycle line must have 33 hex digits: {text!r}")
    valid = int(text[0], 16)
    if valid > 1:
        raise ValueError(f"valid digit must be 0 or 1: {text!r}")
    data = int(text[1:], 16)
    samples = [unpack_complex(data >> (32 * k)) for k in range(LANES)]
    return valid, samples


def staging_entry(tap, entry):
    return (tap << 6) | entry


def pack_staging(gain, cross):
    return (pack_complex(cross) << 32) | pack_complex(gain)


def tables_to_staging(gain, cross, taps=TAPS):
    words = []
    for tap in range(taps):
        for entry in range(TABLE_DEPTH):
            words.append(pack_staging(gain[tap][entry], cross[tap][entry]))
    return words


def staging_to_tables(words, taps=TAPS):
    if len(words) < taps * TABLE_DEPTH:
        raise ValueError(f"need {taps * TABLE_DEPTH} staging words, got {len(words)}")
    gain = [[None] * TABLE_DEPTH for _ in range(taps)]
    cross = [[None] * TABLE_DEPTH for _ in range(taps)]
    for tap in range(taps):
        for entry in range(TABLE_DEPTH):
            word = words[staging_entry(tap, entry)]
            gain[tap][entry] = unpack_complex(word)
            cross[tap][entry] = unpack_complex(word >> 32)
    return gain, cross


# files

def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("//", 1)[0].strip()
            if line:
                lines.append(line)
    return lines


def read_staging(path):
    words = []
    for line in read_hex_lines(path):
        if len(line) != 16:
            raise ValueError(f"{path}: staging line must have 16 hex digits: {line!r}")
        words.append(int(line, 16))
    return words


def read_cycles(path):
    return [unpack_cycle(line) for line in read_hex_lines(path)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trona-DPD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    index_command = commands.add_parser("index", help="amplitude index of one sample")
    index_command.add_argument("i", type=int)
    index_command.add_argument("q", type=int)

    run_command = commands.add_parser("run", help="outputs for an input file")
    run_command.add_argument("coef", help="staging words, 16 hex digits a line")
    run_command.add_argument("input", help="input cycles, 33 hex digits a line")
    run_command.add_argument("-o", "--output", help="write here instead of stdout")
    run_command.add_argument("--taps", type=int, default=TAPS)

    args = parser.parse_args(argv)

    if args.command == "index":
        for value in (args.i, args.q):
            if not SAMPLE_MIN <= value <= SAMPLE_MAX:
                parser.error(f"{value} is not a signed 16-bit sample")
        print(amplitude_index(args.i, args.q))
        return 0

    gain, cross = staging_to_tables(read_staging(args.coef), args.taps)
    outputs = run(read_cycles(args.input), gain, cross, args.taps)
    lines = [pack_cycle(valid, lanes) for valid, lanes in outputs]
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
