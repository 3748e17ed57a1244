#!/usr/bin/env python3
"""Cycle-rate model of lzd_engine: output bytes per 1,000 engine cycles.

Rates per clk_half cycle (two engine cycles): 16 input bytes, two parsed sequences, one
match queue entry of two tokens, 32 output bytes. Per engine cycle the copy engine moves
COPY_BYTES bytes from at most two sequences. Queue entries stay held until the checkpoint
after them commits, and a bank asked for two different words in one cycle stalls that cycle.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lzd_model  # noqa: E402

WORD_BYTES = 4
BANKS = 8
BEAT_BYTES = 32
CHECKPOINT_BYTES = 1024


def mix(seed, target, match_high):
    """The 2:1 mix with the match length drawn from 4..match_high."""
    random = lzd_model.Random(seed)
    sequences = []
    produced = 0
    while produced < target:
        if random.next() % 10 < 3 and produced:
            literal_count = 0
        else:
            literal_count = random.uniform(1, 13)
        produced += literal_count
        match_length = random.uniform(4, match_high)
        if random.next() % 3 == 0 or produced < 128:
            offset = random.uniform(1, min(127, produced))
        else:
            offset = random.uniform(128, min(lzd_model.WINDOW - 1, produced))
        sequences.append((literal_count, match_length, offset))
        produced += match_length
    return sequences


def compressed_size(literal_count, match_length):
    size = 3 + literal_count
    if literal_count >= 15:
        size += 1 + (literal_count - 15) // 255
    if match_length - 4 >= 15:
        size += 1 + (match_length - 19) // 255
    return size


def simulate(sequences, copy_bytes, queue_depth):
    bypass_depth = 9 * copy_bytes + 4
    checkpoint_entries = queue_depth * 3 // 4
    count = len(sequences)
    sizes = [compressed_size(lit, match) for lit, match, _ in sequences]
    total_input = sum(sizes)
    total_output = sum(lit + match for lit, match, _ in sequences)

    arrived = 0
    parsed = 0
    parsed_bytes = 0
    queue_written = 0
    tokens_written = 0
    entry_of_token = []
    released_entries = 0
    consumed = 0
    segment_done = 0
    output = 0
    delivered = 0
    last_mark = 0
    mark_entries = 0
    pending_marks = []
    write_buffer = [0] * BANKS
    first_beat = None
    last_beat = None
    cycle = 0

    while delivered < total_output and cycle < 50 * total_output:
        half_edge = cycle % 2 == 1

        if half_edge:
            arrived = min(total_input, arrived + 16)
            decoded = []
            while len(decoded) < 2 and parsed < count and parsed_bytes + sizes[parsed] <= arrived:
                decoded.append(parsed)
                parsed_bytes += sizes[parsed]
                parsed += 1
            if decoded and queue_written - released_entries < queue_depth:
                for index in decoded:
                    entry_of_token.append(queue_written)
                tokens_written += len(decoded)
                queue_written += 1
            else:
                parsed -= len(decoded)
                parsed_bytes -= sum(sizes[i] for i in decoded)

            if output - delivered >= BEAT_BYTES or (output == total_output and output > delivered):
                beat = min(BEAT_BYTES, output - delivered)
                delivered += beat
                if first_beat is None:
                    first_beat = cycle
                last_beat = cycle
                while pending_marks and pending_marks[0][0] <= delivered:
                    released_entries = max(released_entries, pending_marks.pop(0)[1])

        stall = output - delivered >= 3 * BEAT_BYTES
        budget = copy_bytes
        taken = 0
        reads = [set() for _ in range(BANKS)]
        start_output = output
        while not stall and budget and taken < 2 and consumed < tokens_written:
            literal_count, match_length, offset = sequences[consumed]
            length = literal_count + match_length
            step = min(budget, length - segment_done)
            match_start = max(segment_done, literal_count)
            match_end = segment_done + step
            if match_end > match_start and offset > bypass_depth:
                source = output + (match_start - segment_done) - offset
                for address in range(source, source + match_end - match_start):
                    word = address // WORD_BYTES
                    reads[word % BANKS].add(word // BANKS)
            budget -= step
            segment_done += step
            output += step
            taken += 1
            if segment_done == length:
                consumed += 1
                segment_done = 0
        conflict = max(0, max(len(rows) for rows in reads) - 1)
        for word in range(start_output // WORD_BYTES, output // WORD_BYTES):
            bank = word % BANKS
            if write_buffer[bank] >= 2 and reads[bank]:
                conflict += 1
            write_buffer[bank] = min(2, write_buffer[bank] + 1)
        for bank in range(BANKS):
            if not reads[bank] and write_buffer[bank]:
                write_buffer[bank] -= 1
        cycle += 1 + conflict

        if consumed and output - last_mark >= CHECKPOINT_BYTES or \
                consumed and entry_of_token[consumed - 1] - mark_entries >= checkpoint_entries:
            mark = (output // BEAT_BYTES) * BEAT_BYTES
            if mark > last_mark:
                pending_marks.append((mark, entry_of_token[consumed - 1]))
                mark_entries = entry_of_token[consumed - 1]
                last_mark = mark

    if first_beat is None or last_beat == first_beat:
        return 0.0
    return 1000.0 * total_output / (last_beat - first_beat + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=int, default=32768)
    parser.add_argument("--out", default="runs/throughput_model.rst")
    args = parser.parse_args()

    depths = (16, 32, 64, 128)
    match_highs = (10, 18, 28, 44)
    rows = []
    for copy_bytes in (12, 16, 20):
        for match_high in match_highs:
            sequences = mix(args.seed, args.target, match_high)
            output = sum(lit + match for lit, match, _ in sequences)
            compressed = sum(compressed_size(lit, match) for lit, match, _ in sequences)
            figures = [simulate(sequences, copy_bytes, depth) for depth in depths]
            rows.append((copy_bytes, match_high, output / len(sequences),
                         output / compressed, figures))

    header = ["COPY_BYTES", "match length", "output per sequence", "ratio"] + \
        ["depth %d" % depth for depth in depths]
    table = [[str(c), "4..%d" % m, "%.1f" % o, "%.2f" % r] + ["%.0f" % f for f in figs]
             for c, m, o, r, figs in rows]
    widths = [max(len(header[i]), max(len(row[i]) for row in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in table]
    lines.append(rule)
    print("\n".join(lines))

    command = "python3 model/throughput.py --seed %d --target %d" % (args.seed, args.target)
    with open(args.out, "w") as handle:
        handle.write("Throughput model\n================\n\n")
        handle.write("Made by ``%s``.\n\n" % command)
        handle.write(
            "Output bytes per 1,000 engine cycles, from the first to the last output beat, "
            "for the 2:1 mix with its match length range widened or narrowed, at match queue "
            "depths of 16 to 128 entries. A checkpoint is taken every 1,024 output bytes or "
            "after three quarters of the queue, and entries are released when the beat that "
            "ends at it is delivered. The row with match lengths 4..18 is the specification's "
            "2:1 workload. The model is a rate model, not the RTL, so its figures are "
            "estimates.\n\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
