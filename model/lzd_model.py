#!/usr/bin/env python3
"""Reference model of lzd_engine: LZ4 block encoder and decoder, and the 2:1 workload.

The workload generator draws from the same xorshift32 stream, in the same order, as the
generator in tb/lzd_tb_pkg.sv, so a seed gives the same block in both.
"""

import argparse
import sys

WINDOW = 65536
MIN_MATCH = 4


class FormatError(Exception):
    pass


class OffsetError(Exception):
    pass


class Random:
    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 0x9E3779B9

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def uniform(self, low, high):
        return low + self.next() % (high - low + 1)


def fnv1a(data):
    value = 0x811C9DC5
    for byte in data:
        value ^= byte
        value = (value * 0x01000193) & 0xFFFFFFFF
    return value


def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode(sequences):
    """Sequences are (literals, match_length, offset); match_length 0 marks the literal-only end."""
    block = bytearray()
    for literals, match_length, offset in sequences:
        literal_count = len(literals)
        literal_nibble = min(literal_count, 15)
        if match_length:
            match_nibble = min(match_length - MIN_MATCH, 15)
        else:
            match_nibble = 0
        block.append((literal_nibble << 4) | match_nibble)
        if literal_nibble == 15:
            block += _length_bytes(literal_count - 15)
        block += bytes(literals)
        if match_length:
            block += bytes((offset & 0xFF, offset >> 8))
            if match_nibble == 15:
                block += _length_bytes(match_length - MIN_MATCH - 15)
    return bytes(block)


def decode(block, partial=None):
    """Decode one LZ4 block. On an error, partial (a bytearray) keeps the output so far."""
    out = partial if partial is not None else bytearray()
    position = 0
    size = len(block)

    def byte_at(index):
        if index >= size:
            raise FormatError("block ends inside a sequence")
        return block[index]

    while position < size:
        token = block[position]
        position += 1
        literal_count = token >> 4
        if literal_count == 15:
            while True:
                extra = byte_at(position)
                position += 1
                literal_count += extra
                if extra != 255:
                    break
        if position + literal_count > size:
            out += block[position:size]
            raise FormatError("block ends inside the literals")
        out += block[position:position + literal_count]
        position += literal_count
        if position == size:
            break
        offset = byte_at(position) | (byte_at(position + 1) << 8)
        position += 2
        match_length = (token & 15) + MIN_MATCH
        if (token & 15) == 15:
            while True:
                extra = byte_at(position)
                position += 1
                match_length += extra
                if extra != 255:
                    break
        if offset == 0:
            raise FormatError("offset zero")
        if offset > len(out):
            raise OffsetError("offset beyond the output")
        start = len(out) - offset
        for index in range(match_length):
            out.append(out[start + index])
    return bytes(out)


# rows of the 2:1 mix: (tenths, literals, match length)
MIX = ((3, 0, 16), (4, 6, 8), (2, 8, 8), (1, 10, 14))
SEQUENCE_MAX = 24
END_MIN = 5


def workload(seed, target=4 * WINDOW):
    """The 2:1 mix: returns (sequences, output) of exactly max(target, END_MIN) output bytes."""
    random = Random(seed)
    sequences = []
    output = bytearray()
    while target - len(output) >= SEQUENCE_MAX + END_MIN:
        draw = random.next() % 10
        for tenths, literal_count, match_length in MIX:
            if draw < tenths:
                break
            draw -= tenths
        # the first sequence needs literals for its match to copy
        if not output and literal_count == 0:
            literal_count, match_length = MIX[1][1], MIX[1][2]
        literals = bytes(random.next() & 0xFF for _ in range(literal_count))
        output += literals
        produced = len(output)
        if random.next() % 20 < 7 or produced < 128:
            offset = random.uniform(1, min(127, produced))
        else:
            offset = random.uniform(128, min(WINDOW - 1, produced))
        start = produced - offset
        for index in range(match_length):
            output.append(output[start + index])
        sequences.append((literals, match_length, offset))
    literal_count = max(END_MIN, target - len(output))
    literals = bytes(random.next() & 0xFF for _ in range(literal_count))
    output += literals
    sequences.append((literals, 0, 0))
    return sequences, bytes(output)


def statistics(sequences, block, output):
    matches = [s for s in sequences if s[1]]
    return {
        "sequences": len(matches),
        "block_bytes": len(block),
        "output_bytes": len(output),
        "ratio": len(output) / len(block),
        "literal_free": sum(1 for s in matches if not s[0]) / len(matches),
        "short_offsets": sum(1 for s in matches if s[2] < 128) / len(matches),
        "compressed_per_sequence": len(block) / len(matches),
        "output_per_sequence": len(output) / len(matches),
    }


def write_digest(path, seed, target, block, output):
    with open(path, "w") as handle:
        handle.write("// made by model/lzd_model.py digest --seed %d --target %d\n" % (seed, target))
        handle.write("// seed, target, block bytes, output bytes, block hash, output hash (FNV-1a)\n")
        for value in (seed, target, len(block), len(output), fnv1a(block), fnv1a(output)):
            handle.write("%08x\n" % value)


def self_test():
    random = Random(7)
    for trial in range(200):
        sequences, output = workload(random.next(), target=random.uniform(1, 3000))
        block = encode(sequences)
        if decode(block) != output:
            raise SystemExit("round trip failed in trial %d" % trial)
    long_literals = bytes(range(256)) * 20
    sequences = [(long_literals, 300, 1000), (b"abcde", 0, 0)]
    block = encode(sequences)
    expected = bytearray(long_literals)
    start = len(expected) - 1000
    for index in range(300):
        expected.append(expected[start + index])
    expected += b"abcde"
    if decode(block) != bytes(expected):
        raise SystemExit("long length round trip failed")
    for bad, error in ((bytes((0x10, 0x41, 0, 0)), FormatError),
                       (bytes((0x10, 0x41, 2, 0)), OffsetError),
                       (bytes((0x20, 0x41)), FormatError)):
        try:
            decode(bad)
        except error:
            continue
        raise SystemExit("error case not caught: %s" % bad.hex())
    print("model self test passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("stats", "digest", "test"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=int, default=4 * WINDOW)
    parser.add_argument("--out", default="tests/cases/workload_digest.hex")
    args = parser.parse_args()

    if args.command == "test":
        self_test()
        return
    sequences, output = workload(args.seed, args.target)
    block = encode(sequences)
    if decode(block) != output:
        sys.exit("encoder and decoder disagree")
    for key, value in statistics(sequences, block, output).items():
        print("%-24s %s" % (key, round(value, 3) if isinstance(value, float) else value))
    print("block_hash               %08x" % fnv1a(block))
    print("output_hash              %08x" % fnv1a(output))
    if args.command == "digest":
        write_digest(args.out, args.seed, args.target, block, output)


if __name__ == "__main__":
    main()
