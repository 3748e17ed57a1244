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
QUEUE_ENTRIES = 128
LITERAL_QUEUE_BYTES = 2048
TOKEN_READ_SLOTS = 4
HALF_SLOTS = 4
ISSUE_AHEAD = 5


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


def byte_sources(sequences):
    """Offset of every output byte, zero for a literal."""
    offsets = []
    for literal_count, match_length, offset in sequences:
        offsets += [0] * literal_count + [offset] * match_length
    return offsets


def bank_budget(sequences, lanes=16, bypass=160):
    """Bank accesses of an unbroken flow of lanes bytes a cycle, and a greedy byte schedule.

    The flow counts what the schedule asks of each bank when no cycle is lost. The greedy
    schedule takes bytes in order while the port rules allow, with any number of matches, a
    write placed in the first free cycle of its four and the cycle cut before a byte that
    needs a second row of a bank or a bank whose write is due.
    """
    offsets = byte_sources(sequences)
    total = len(offsets)

    def reads_of(start, stop):
        rows = {}
        for position in range(start, stop):
            offset = offsets[position]
            if offset and start - (position - offset) > bypass:
                word = (position - offset) // WORD_BYTES
                rows.setdefault(word % BANKS, set()).add(word // BANKS)
        return rows

    # unbroken flow
    cycles = (total + lanes - 1) // lanes
    demand = {}
    two_rows = 0
    reads_total = 0
    hits = 0
    free = [[True] * (cycles + 8) for _ in range(BANKS)]
    reuse = [None] * BANKS
    releases = [[] for _ in range(BANKS)]
    for cycle in range(cycles):
        start = cycle * lanes
        stop = min(total, start + lanes)
        rows = reads_of(start, stop)
        two_rows += any(len(set_) > 1 for set_ in rows.values())
        port = [0] * BANKS
        for bank, set_ in rows.items():
            for row in sorted(set_):
                if row == reuse[bank]:
                    hits += 1
                    continue
                port[bank] += 1
                reuse[bank] = row
            if port[bank]:
                free[bank][cycle + 1] = False
        for word in range(start // WORD_BYTES, stop // WORD_BYTES):
            bank = word % BANKS
            port[bank] += 1
            releases[bank].append((cycle + 4, word // BANKS))
            if reuse[bank] == word // BANKS:
                reuse[bank] = None
        reads_total += sum(port) - (stop // WORD_BYTES - start // WORD_BYTES)
        for bank in range(BANKS):
            demand[port[bank]] = demand.get(port[bank], 0) + 1

    # earliest free cycle among the four, in entry order
    misses = 0
    waits = {}
    for bank in range(BANKS):
        taken = set()
        for release, _ in releases[bank]:
            slot = next((c for c in range(release, release + 4)
                         if c < len(free[bank]) and free[bank][c] and c not in taken), None)
            if slot is None:
                misses += 1
                waits["forced"] = waits.get("forced", 0) + 1
            else:
                taken.add(slot)
                waits[slot - release] = waits.get(slot - release, 0) + 1

    # greedy byte schedule under the port rules
    position = 0
    cycle = 0
    pending = [[] for _ in range(BANKS)]
    entering = {}
    reuse = [None] * BANKS
    cuts = {"second row of a bank": 0, "write due": 0}
    while position < total:
        for bank, row, due in entering.pop(cycle, []):
            pending[bank].append([row, due])
        due_banks = {bank for bank in range(BANKS) if pending[bank] and pending[bank][0][1] == cycle}
        start = position
        chosen = {}
        stop = min(total, start + lanes)
        for byte in range(start, stop):
            offset = offsets[byte]
            if offset and start - (byte - offset) > bypass:
                word = (byte - offset) // WORD_BYTES
                bank, row = word % BANKS, word // BANKS
                if bank in due_banks and row != reuse[bank]:
                    cuts["write due"] += 1
                    stop = byte
                    break
                if chosen.get(bank, row) != row and row != reuse[bank]:
                    cuts["second row of a bank"] += 1
                    stop = byte
                    break
                if row != reuse[bank]:
                    chosen[bank] = row
        for bank in range(BANKS):
            if bank in chosen:
                reuse[bank] = chosen[bank]
            elif pending[bank]:
                row = pending[bank].pop(0)[0]
                if reuse[bank] == row:
                    reuse[bank] = None
        for word in range((start + WORD_BYTES - 1) // WORD_BYTES, stop // WORD_BYTES + 1):
            if word * WORD_BYTES + WORD_BYTES - 1 < stop and word * WORD_BYTES + WORD_BYTES - 1 >= start:
                entering.setdefault(cycle + 4, []).append((word % BANKS, word // BANKS, cycle + 7))
        position = stop
        cycle += 1

    bank_cycles = sum(demand.values())
    return {
        "cycles": cycles,
        "reads per cycle": reads_total / cycles,
        "reuse hits per cycle": hits / cycles,
        "writes per cycle": total / WORD_BYTES / cycles,
        "demand": {count: demand[count] / bank_cycles for count in sorted(demand)},
        "two rows of one bank": two_rows,
        "writes": total // WORD_BYTES,
        "misses": misses,
        "waits": waits,
        "greedy cycles": cycle,
        "greedy figure": 1000.0 * total / cycle,
        "greedy cuts": cuts,
    }


class Design:
    """Sizes and rates of one engine variant, the frozen RTL by default."""

    def __init__(self, **changes):
        self.copy_bytes = 16
        self.matches_per_cycle = 1
        self.parser_sequences = 2
        self.entries_per_half = 1
        self.packer_depth = 2
        self.beat_fifo = 0
        self.token_slots = 4
        self.literal_slots = 32
        self.write_depth = 2
        self.cut = None
        self.defer_conflict = False
        self.late_busy = False
        for name, value in changes.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)
        rows = (9 * self.copy_bytes + 4 + 31) // 32 + 1
        self.cross_rows = self.copy_bytes <= 16
        self.rows_ahead = rows - 1 if self.cross_rows else rows
        self.bypass = (rows - 1) * 32
        self.window_halves = (self.copy_bytes + 14) // 8


class Token:
    __slots__ = ("index", "literals", "match", "offset", "run", "last")

    def __init__(self, index, literals=0, match=0, offset=0, run=False, last=False):
        self.index = index
        self.literals = literals
        self.match = match
        self.offset = offset
        self.run = run
        self.last = last


class BankPort:
    __slots__ = ("buffer", "assembly_row", "assembly_mask", "busy", "force", "reuse_row",
                 "forced", "written", "depth", "busy_full", "force_full", "forced_full", "reads", "hits",
                 "waits", "late")

    def __init__(self, depth=2, late=False):
        self.buffer = []
        self.assembly_row = None
        self.assembly_mask = 0
        self.busy = False
        self.force = False
        self.reuse_row = None
        self.forced = 0
        self.written = 0
        self.depth = depth
        self.busy_full = False
        self.force_full = False
        self.forced_full = 0
        self.reads = 0
        self.hits = 0
        self.waits = {}
        self.late = late

    def copy(self):
        twin = BankPort(self.depth, self.late)
        for name in self.__slots__:
            setattr(twin, name, getattr(self, name))
        twin.buffer = [list(entry) for entry in self.buffer]
        twin.waits = {}
        return twin

    def step(self, read_row, lanes):
        if self.late:
            forced = bool(self.buffer) and self.buffer[0][1] >= 3
        else:
            forced = self.force and bool(self.buffer)
        hit = read_row is not None and read_row == self.reuse_row
        take_read = not forced and read_row is not None and not hit
        pop = forced or (not take_read and bool(self.buffer))
        self.reads += take_read
        self.hits += hit
        if pop:
            age = self.buffer.pop(0)[1]
            self.waits[age] = self.waits.get(age, 0) + 1
            self.written += 1
            self.forced += forced
            self.forced_full += forced and self.force_full
        if take_read:
            self.reuse_row = read_row

        push = None
        for row, mask in lanes:
            if row == self.reuse_row:
                self.reuse_row = None
            if self.assembly_row != row:
                self.assembly_mask = 0
            self.assembly_row = row
            self.assembly_mask |= mask
            if self.assembly_mask == 15:
                push = row
                self.assembly_row = None
                self.assembly_mask = 0

        for entry in self.buffer:
            entry[1] += 1
        age_limit = bool(self.buffer) and self.buffer[0][1] >= 2
        if push is not None:
            self.buffer.append([push, 0])
        self.force = self.busy
        self.force_full = self.busy_full
        full = len(self.buffer) >= self.depth
        self.busy = age_limit or full
        self.busy_full = full and not age_limit


def split_cycle(cycle, busy):
    """Issue the bytes before the first byte read from a busy bank and keep the rest."""
    position, count, _, _, byte_banks = cycle
    cut = min(offset for offset, bank, _ in byte_banks if bank in busy)
    if cut == 0:
        return None, cycle
    head = {}
    tail = {}
    rest = []
    for offset, bank, row in byte_banks:
        if offset < cut:
            head.setdefault(bank, set()).add(row)
        else:
            tail.setdefault(bank, set()).add(row)
            rest.append((offset - cut, bank, row))
    return (position, cut, head, False, []), (position + cut, count - cut, tail, False, rest)


def grouped_lanes(lanes):
    grouped = {}
    for row, mask in lanes:
        grouped[row] = grouped.get(row, 0) | mask
    return sorted(grouped.items())


def write_due(bank, read_row, lanes):
    """Late busy: the head word reaches its bound in the next cycle."""
    twin = bank.copy()
    twin.step(read_row, grouped_lanes(lanes))
    return bool(twin.buffer) and twin.buffer[0][1] >= 3


def forced_forecast(banks, reads_now, lanes_now, issue, waiting, pipeline):
    """Banks whose write will be forced when a cycle scheduled now reaches the macros."""
    twins = [bank.copy() for bank in banks]

    def reads_of(cycle):
        reads = [None] * BANKS
        if cycle is not None:
            for bank, rows in cycle[2].items():
                reads[bank] = max(rows)
        return reads

    def lanes_at(countdown):
        lanes = [[] for _ in range(BANKS)]
        for start, length, left in pipeline:
            if left == countdown:
                for address in range(start, start + length):
                    word = address // WORD_BYTES
                    lanes[word % BANKS].append((word // BANKS, 1 << (address % 4)))
        return lanes

    steps = [(reads_now, lanes_now), (reads_of(issue), lanes_at(1))]
    if banks[0].late:
        steps.append((reads_of(waiting), lanes_at(2)))
    for reads, lanes in steps:
        for bank in range(BANKS):
            twins[bank].step(reads[bank], grouped_lanes(lanes[bank]))
    if banks[0].late:
        return {bank for bank in range(BANKS) if twins[bank].buffer and twins[bank].buffer[0][1] >= 3}
    return {bank for bank in range(BANKS) if twins[bank].busy}


def make_token(kind, index, sequences):
    if kind is None:
        return None
    kind_name, sequence = kind
    literals, match, offset = sequences[sequence]
    if kind_name == "sequence":
        return Token(index, literals, match, offset)
    if kind_name == "run":
        return Token(index, literals, run=True)
    return Token(index, last=True)


def cycle_model(sequences, design):
    """Cycle-level model of the workload job; returns the figure and the loss counters."""
    lanes = design.copy_bytes
    sizes = [1 + lit if match == 0 else 3 + lit for lit, match, _ in sequences]
    starts = [0]
    for size in sizes:
        starts.append(starts[-1] + size)
    total_input = starts[-1]
    total_output = sum(lit + match for lit, match, _ in sequences)
    input_beats = (total_input + 15) // 16
    count = len(sequences)

    losses = {}

    def lose(stage, amount=1):
        losses[stage] = losses.get(stage, 0) + amount

    # s_in and parser
    beats_received = 0
    slot_beats = 0
    parsed = 0
    item = None
    items_by_size = {}

    # match and literal queues, write side
    tokens = []
    entries_written = 0
    entries_released = 0
    literal_accepted = 0
    literal_written = 0
    literal_released = 0

    # queue read side
    token_issue = 0
    token_flight = 0
    token_entries = 0
    token_read = 0
    literal_have = 0
    literal_issue = 0
    literal_flight = None
    literal_head = 0

    # copy engine
    buffer = []
    literal_count = 0
    literal_index = 0
    current = None
    position = 0
    rows_to_cut = CHECKPOINT_BYTES // 32 - 1
    entries_near = False
    previous_position = 0
    previous_token_entry = 0
    previous_literal_entry = 0
    pending = None
    end_position = None
    pipeline = []
    stage_a = None
    stage_b = None
    written_position = 0
    checked_position = 0
    checked_next = 0
    banks = [BankPort(design.write_depth, design.late_busy) for _ in range(BANKS)]
    bank_reads = [None] * BANKS
    bank_lanes = [[] for _ in range(BANKS)]

    # beats, packer and m_out
    pass_row = 0
    beat_register = None
    beat_fifo = []
    packer = []
    presented = None
    release = None
    release_due = None
    first_beat = None
    last_beat = None
    delivered = 0

    cycle = 0
    limit_cycles = 40 * total_output // lanes + 10000
    while last_beat is None and cycle < limit_cycles:
        half_edge = cycle % 2 == 1
        written_seen = entries_written
        literal_seen = literal_written
        checked_seen = checked_position
        pending_seen = pending
        end_seen = end_position

        # copy engine token and literal fill
        running = end_position is None
        offered = 0
        if token_entries:
            offered = 2 if token_entries > 1 or token_read % 2 == 0 else 1
        take = min(offered, design.token_slots - len(buffer)) if running else 0
        arriving = []
        for slot in range(take):
            token = tokens[token_read + slot]
            if token is not None:
                arriving.append(token)
        window = min(literal_have, (literal_head // 8 + design.window_halves) * 8) - literal_head
        literal_take = min(max(window, 0), lanes, design.literal_slots - literal_count) if running else 0

        # issue stage: a busy bank holds the cycle, two rows of one bank cost one more
        issue = None
        hold = "bank stall, forced write"
        if stage_b is not None:
            if design.late_busy:
                busy = {bank for bank in stage_b[2]
                        if write_due(banks[bank], bank_reads[bank], bank_lanes[bank])}
            else:
                busy = {bank for bank in stage_b[2] if banks[bank].busy}
            if stage_b[3]:
                stage_b = stage_b[:3] + (False,) + stage_b[4:]
                hold = "bank stall, two rows of one bank"
            elif not busy:
                issue = stage_b
                stage_b = None
            elif design.cut == "issue":
                issue, stage_b = split_cycle(stage_b, busy)
        stage_b_ready = stage_b is None
        if stage_b_ready:
            stage_b = stage_a
            stage_a = None
        stage_a_ready = stage_a is None

        # schedule
        rows_free = position // 32 - pass_row < design.rows_ahead
        cut_due = rows_to_cut == 0 or entries_near
        schedule = running and current is not None and not current["last"] and rows_free and stage_a_ready
        load = running and current is None and bool(buffer)
        scheduled = None
        used = 0
        cycle_bytes = 0
        reason = None
        if schedule:
            since_restart = position
            if pending_seen is None and position % 32 == 0 and position != previous_position and \
                    (current["literals"] == 0 or literal_count) and \
                    (position - previous_position >= CHECKPOINT_BYTES or
                     current["index"] // 2 - previous_token_entry >= 96 or
                     literal_index // 16 - previous_literal_entry >= 96):
                pending = (position // 32, current["index"], literal_index)
                previous_position = position
                previous_token_entry = current["index"] // 2
                previous_literal_entry = literal_index // 16
                rows_to_cut = CHECKPOINT_BYTES // 32 - 1
                checkpoint = True
            else:
                checkpoint = False

            room = lanes if design.cross_rows and not cut_due else min(32 - position % 32, lanes)
            room_cause = "row cut at a checkpoint" if design.cross_rows else "row end"
            matches_allowed = design.matches_per_cycle
            forecast = forced_forecast(banks, bank_reads, bank_lanes, issue, stage_b, pipeline) \
                if design.cut == "schedule" else set()
            cut_reason = None
            while True:
                limit = min(room, literal_count)
                literals_first = min(current["literals"], 32)
                match_first = min(current["match"], 32)
                distance_first = min(current["distance"], 32)
                literals_fit = literals_first <= limit
                take_literals = literals_first if literals_fit else limit
                take_match = 0
                take_next = 0
                next_match = 0
                done_first = False
                done_next = False
                if literals_fit:
                    after_literals = room - literals_first
                    take_match = min(match_first, distance_first, after_literals)
                    done_first = match_first <= distance_first and match_first <= after_literals
                    if not done_first:
                        reason = "overlapping match" if match_first > distance_first and \
                            take_match == distance_first else room_cause
                else:
                    reason = "literal buffer" if limit < room else room_cause
                sources = []
                if take_match:
                    sources.append((take_literals, take_match, current["distance"]))
                if done_first:
                    after_match = after_literals - match_first
                    available_after = literal_count - literals_first
                    usable = bool(buffer) and not buffer[0].last
                    if not usable:
                        reason = "token supply" if not buffer else "end"
                    else:
                        head = buffer[0]
                        literals_next = min(head.literals, 32)
                        take_next = min(literals_next, after_match, available_after)
                        if take_next < literals_next:
                            reason = "literal buffer" if available_after < after_match else room_cause
                        elif head.run:
                            done_next = True
                            reason = "literal run token"
                        elif matches_allowed == 1:
                            reason = "one match per cycle"
                        else:
                            after_next = after_match - take_next
                            next_match = min(head.match, head.offset, after_next)
                            done_next = head.match <= head.offset and head.match <= after_next
                            if not done_next:
                                reason = "overlapping match" if head.match > head.offset and \
                                    next_match == min(head.offset, 32) else room_cause
                            else:
                                reason = "two matches per cycle"
                            if next_match:
                                sources.append((take_literals + take_match + take_next, next_match,
                                                head.offset))
                cycle_bytes = take_literals + take_match + take_next + next_match

                needed = {}
                first_byte = {}
                byte_banks = []
                for offset_in_cycle, length, distance in sources:
                    reach = distance - design.bypass if since_restart >= design.bypass else \
                        distance - since_restart % 256
                    reach -= offset_in_cycle
                    bank_bytes = max(0, min(reach, length))
                    source = position + offset_in_cycle - distance
                    for address in range(source, source + bank_bytes):
                        word = address // WORD_BYTES
                        needed.setdefault(word % BANKS, set()).add(word // BANKS)
                        byte_banks.append((offset_in_cycle + address - source, word % BANKS, word // BANKS))
                        first_byte.setdefault(word % BANKS, offset_in_cycle + address - source)

                # second match only when it needs no second row of a bank
                if design.defer_conflict and matches_allowed == 2 and \
                        any(len(rows) > 1 for rows in needed.values()):
                    matches_allowed = 1
                    cut_reason = "second match deferred"
                    continue

                # stop before the first byte of a bank whose write will be forced
                stops = [first_byte[bank] for bank in forecast if bank in first_byte]
                if stops and min(stops) < cycle_bytes:
                    room = min(stops)
                    cut_reason = "bank cut, forced write"
                    continue
                break
            if cut_reason is not None and cycle_bytes < lanes:
                reason = cut_reason
            if cycle_bytes:
                scheduled = (position, cycle_bytes, needed, byte_banks)

            if (position % 32) + cycle_bytes >= 32 and not checkpoint and rows_to_cut:
                rows_to_cut -= 1
            position += cycle_bytes
            literal_index += take_literals + take_next
            literal_count -= take_literals + take_next
            if not done_first:
                done = current["match_done"] + take_match
                if take_match and current["distance"] < lanes and \
                        done + current["offset"] >= 2 * current["distance"]:
                    current["distance"] *= 2
                current["literals"] -= take_literals
                current["match"] -= take_match
                current["match_done"] = done
            elif not buffer:
                current = None
            else:
                head = buffer.pop(0)
                used = 1
                if done_next and matches_allowed == 1:
                    current = None
                elif done_next:
                    current = None
                    if len(buffer) > 1:
                        follow = buffer.pop(0)
                        used = 2
                        current = {"index": follow.index, "literals": follow.literals,
                                   "match": follow.match, "match_done": 0,
                                   "offset": follow.offset, "distance": follow.offset,
                                   "last": follow.last}
                else:
                    distance = head.offset
                    if next_match and distance < lanes and next_match + head.offset >= 2 * distance:
                        distance *= 2
                    current = {"index": head.index, "literals": head.literals - take_next,
                               "match": head.match - next_match, "match_done": next_match,
                               "offset": head.offset, "distance": distance, "last": head.last}
            if cycle_bytes < lanes and reason is None:
                reason = room_cause
        elif load:
            head = buffer.pop(0)
            current = {"index": head.index, "literals": head.literals, "match": head.match,
                       "match_done": 0, "offset": head.offset, "distance": head.offset,
                       "last": head.last}
            reason = "token load cycle"
        elif running:
            if current is not None and current["last"]:
                end_position = position
                reason = "end"
            elif current is None:
                reason = "token supply"
            elif not stage_a_ready:
                reason = hold
            elif not rows_free:
                reason = "bypass rows full"
        if running and reason is not None and first_beat is not None:
            if reason == "token supply":
                reason = "token supply, queue empty" if token_issue == written_seen and \
                    not token_entries else "token supply, queue read"
            lose(reason, max(0, min(lanes, 16) - cycle_bytes) / 16.0)
        if running and first_beat is not None:
            lose("copy engine cycles")
        buffer.extend(arriving)
        literal_count += literal_take

        # token queue read side
        freed = (token_read % 2 + take) >= 2
        token_read += take
        token_entries += token_flight - freed
        token_flight = 0
        if token_issue < written_seen and token_entries + token_flight < TOKEN_READ_SLOTS and \
                (token_issue + 1) * 2 <= len(tokens):
            token_issue += 1
            token_flight = 1

        # literal queue read side
        literal_head += literal_take
        if literal_flight is not None:
            reach_end = (literal_head // 8 + HALF_SLOTS) * 8
            if literal_flight > reach_end:
                literal_have = max(literal_have, reach_end)
                literal_issue = literal_have
            else:
                literal_have = max(literal_have, literal_flight)
            literal_flight = None
        literal_issue = max(literal_issue, literal_have) if literal_issue < literal_have else literal_issue
        collision = half_edge and (literal_accepted != literal_written or
                                   (item is not None and item[1])) and \
            abs(literal_issue // 8 - literal_written // 8) <= 1
        if literal_issue < literal_seen and literal_issue // 8 - literal_head // 8 <= ISSUE_AHEAD \
                and not collision:
            literal_flight = min(literal_seen, (literal_issue // 8) * 8 + 16)
            literal_issue = literal_flight

        # pipeline: macro, merge, write lanes
        reads_now = bank_reads
        bank_reads = [None] * BANKS
        if issue is not None:
            for bank, rows in issue[2].items():
                bank_reads[bank] = max(rows)
            pipeline.append([issue[0], issue[1], 3])
        if scheduled is not None:
            conflict = any(len(rows) > 1 and banks[bank].reuse_row not in rows
                           for bank, rows in scheduled[2].items())
            stage_a = (scheduled[0], scheduled[1], scheduled[2], conflict, scheduled[3])

        lanes_now = bank_lanes
        bank_lanes = [[] for _ in range(BANKS)]
        still = []
        for entry in pipeline:
            entry[2] -= 1
            if entry[2] == 0:
                start, length = entry[0], entry[1]
                for address in range(start, start + length):
                    word = address // WORD_BYTES
                    bank_lanes[word % BANKS].append((word // BANKS, 1 << (address % 4)))
                written_position = start + length
            else:
                still.append(entry)
        pipeline = still
        for bank in range(BANKS):
            grouped = {}
            for row, mask in lanes_now[bank]:
                grouped[row] = grouped.get(row, 0) | mask
            banks[bank].step(reads_now[bank], sorted(grouped.items()))
        checked_position = checked_next
        checked_next = written_position

        # beat pass, into the packer or a clk_eng beat FIFO
        def row_ready(row):
            if end_seen is not None and end_seen and row == (end_seen - 1) // 32:
                return checked_seen >= end_seen, True
            more = position // 32 > row + 1 or (position // 32 == row + 1 and position % 32)
            return checked_seen // 32 > row and (more or end_seen is not None), False

        passed = None
        if design.beat_fifo:
            if len(beat_fifo) < design.beat_fifo:
                ready, last = row_ready(pass_row)
                if ready:
                    passed = (pass_row, last)
        elif half_edge and (beat_register is None or len(packer) < design.packer_depth):
            ready, last = row_ready(pass_row)
            if ready:
                passed = (pass_row, last)
        if passed is not None:
            row, last = passed
            mark = None
            if not last and pending_seen is not None and pending_seen[0] == row + 1:
                mark = pending_seen
                pending = None
            beat = (row, last, mark)
            pass_row += 1
            if design.beat_fifo:
                beat_fifo.append(beat)

        if half_edge:
            # m_out, always ready
            if presented is not None:
                if first_beat is None:
                    first_beat = cycle
                delivered += 1
                release = presented[2]
                if presented[1]:
                    last_beat = cycle
                presented = None
            elif first_beat is not None:
                lose("m_out idle slots")
            if packer:
                presented = packer.pop(0)
            if design.beat_fifo:
                if beat_fifo and len(packer) < design.packer_depth:
                    packer.append(beat_fifo.pop(0))
            else:
                if beat_register is not None and len(packer) < design.packer_depth:
                    packer.append(beat_register)
                    beat_register = None
                if passed is not None:
                    beat_register = beat

            # queue write side, freed one edge after the marked beat is accepted
            if release_due is not None:
                entries_released = release_due[1] // 2
                literal_released = release_due[2]
            release_due = release
            release = None

            token_space = entries_written - entries_released < QUEUE_ENTRIES
            literal_space = literal_accepted - literal_released <= LITERAL_QUEUE_BYTES - 16
            consumed = False
            if item is not None:
                if token_space and literal_space:
                    consumed = True
                    for group in item[0]:
                        base = len(tokens)
                        for slot in range(2):
                            kind = group[slot] if slot < len(group) else None
                            tokens.append(make_token(kind, base + slot, sequences))
                        entries_written += 1
                    literal_incoming = item[1]
                else:
                    losses["half cycles with a full queue"] = \
                        losses.get("half cycles with a full queue", 0) + 1
            literal_incoming = item[1] if consumed else 0
            first_half = literal_written // 8
            staged = literal_accepted - first_half * 8
            literal_accepted += literal_incoming
            literal_written = first_half * 8 + min(staged + literal_incoming, 16)

            slot_beats = beats_received - \
                (starts[parsed] if parsed < count else total_input) // 16
            s_in_ready = slot_beats < 3

            # parser decode
            if item is None or consumed:
                item = None
                head_position = starts[parsed] if parsed < count else total_input
                stored_end = min(beats_received * 16, total_input)
                window_end = min(stored_end, (head_position // 16 + 2) * 16)
                available = window_end - head_position
                decoded = []
                literals = 0
                most = min(design.parser_sequences, 2 * design.entries_per_half)
                while parsed + len(decoded) < count and len(decoded) < most:
                    index = parsed + len(decoded)
                    lit, match, _ = sequences[index]
                    if match == 0:
                        if not decoded and available >= sizes[index] and \
                                stored_end == total_input:
                            decoded.append(index)
                            literals += lit
                        break
                    if starts[index + 1] - head_position > available:
                        if decoded:
                            losses["single items, window"] = \
                                losses.get("single items, window", 0) + 1
                        break
                    if decoded and literals + lit > 16:
                        losses["single items, literals over 16"] = \
                            losses.get("single items, literals over 16", 0) + 1
                        break
                    if len(decoded) == 1 and starts[index + 1] - head_position > 22:
                        break
                    decoded.append(index)
                    literals += lit
                if decoded:
                    groups = []
                    entry = []
                    for index in decoded:
                        if sequences[index][1] == 0:
                            entry = [("run", index), ("end", index)] if sequences[index][0] \
                                else [("end", index)]
                            groups.append(entry)
                            entry = []
                            break
                        entry.append(("sequence", index))
                        if len(entry) == 2:
                            groups.append(entry)
                            entry = []
                    if entry:
                        groups.append(entry)
                    packed = []
                    while groups:
                        packed.append(groups.pop(0))
                    item = (packed, literals)
                    items_by_size[len(decoded)] = items_by_size.get(len(decoded), 0) + 1
                    parsed += len(decoded)
                elif first_beat is not None and parsed < count:
                    losses["parser half cycles without a sequence"] = \
                        losses.get("parser half cycles without a sequence", 0) + 1

            # s_in: a beat is taken while the third slot is free
            if beats_received < input_beats:
                if s_in_ready:
                    beats_received += 1
                elif first_beat is not None:
                    losses["s_in half cycles not ready"] = \
                        losses.get("s_in half cycles not ready", 0) + 1

        cycle += 1

    window = (last_beat - first_beat) if last_beat is not None else 0
    figure = 1000.0 * total_output / window if window else 0.0
    losses["forced writes"] = sum(bank.forced for bank in banks)
    losses["forced full"] = sum(bank.forced_full for bank in banks)
    losses["items"] = items_by_size
    losses["window cycles"] = window
    return figure, losses


COPY_REASONS = (
    "one match per cycle",
    "two matches per cycle",
    "bank stall, forced write",
    "bank stall, two rows of one bank",
    "bank cut, forced write",
    "second match deferred",
    "overlapping match",
    "row cut at a checkpoint",
    "row end",
    "literal buffer",
    "literal run token",
    "token load cycle",
    "token supply, queue read",
    "token supply, queue empty",
    "bypass rows full",
    "end",
)

CANDIDATES = (
    ("frozen RTL", {}),
    ("(a) two matches per cycle", {"matches_per_cycle": 2}),
    ("(b) COPY_BYTES 12", {"copy_bytes": 12}),
    ("(b) COPY_BYTES 20", {"copy_bytes": 20}),
    ("(c) one sequence per clk_half cycle", {"parser_sequences": 1}),
    ("(c) three sequences per clk_half cycle", {"parser_sequences": 3, "entries_per_half": 2}),
    ("(d) match queue written on clk_eng", {"entries_per_half": 2}),
    ("(e) beat FIFO of 4 on clk_eng", {"beat_fifo": 4}),
    ("(e) packer FIFO of 4", {"packer_depth": 4}),
    ("(f) token buffer 8, literal buffer 64", {"token_slots": 8, "literal_slots": 64}),
    ("(a) + (b) 20", {"matches_per_cycle": 2, "copy_bytes": 20}),
    ("(a) + (c) 3 + (d)", {"matches_per_cycle": 2, "parser_sequences": 3, "entries_per_half": 2}),
    ("(a) to (f) together", {"matches_per_cycle": 2, "copy_bytes": 20, "parser_sequences": 3,
                             "entries_per_half": 2, "beat_fifo": 4, "token_slots": 8,
                             "literal_slots": 64}),
    ("(g) cut at the issue stage", {"cut": "issue"}),
    ("(h) forced write known to the schedule", {"cut": "schedule"}),
    ("(j) busy only for a word still due", {"late_busy": True}),
    ("(j) write buffer of 4 words", {"write_depth": 4}),
    ("(a) + (g)", {"matches_per_cycle": 2, "cut": "issue"}),
    ("(a) + (h)", {"matches_per_cycle": 2, "cut": "schedule"}),
    ("(a) + (i)", {"matches_per_cycle": 2, "defer_conflict": True}),
    ("(a) + (j)", {"matches_per_cycle": 2, "late_busy": True}),
    ("(a) + (h) + (i)", {"matches_per_cycle": 2, "cut": "schedule", "defer_conflict": True}),
    ("(a) + (i) + (j)", {"matches_per_cycle": 2, "defer_conflict": True, "late_busy": True}),
    ("(a) + (h) + (i) + (j)", {"matches_per_cycle": 2, "cut": "schedule", "defer_conflict": True,
                               "late_busy": True}),
    ("(a) + (c) 3 + (d) + (i) + (j)", {"matches_per_cycle": 2, "parser_sequences": 3,
                                       "entries_per_half": 2, "defer_conflict": True,
                                       "late_busy": True}),
)


def rst_table(header, rows):
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def limiting(losses):
    copy = [(losses.get(reason, 0.0), reason) for reason in COPY_REASONS]
    return max(copy)[1]


def stages(seed, target):
    sequences = [(len(lit), match, offset) for lit, match, offset in lzd_model.workload(seed, target)[0]]
    results = [(name, cycle_model(sequences, Design(**changes))) for name, changes in CANDIDATES]

    base = results[0][1][1]
    rows = []
    for reason in COPY_REASONS:
        rows.append([reason, "%.0f" % base.get(reason, 0.0)])
    loss_table = rst_table(["copy engine cycle ended by", "engine cycles lost"], rows)

    counters = [
        ("output window, engine cycles", base["window cycles"]),
        ("m_out half cycles without a beat", base.get("m_out idle slots", 0)),
        ("s_in half cycles not ready", base.get("s_in half cycles not ready", 0)),
        ("parser items of two sequences", base["items"].get(2, 0)),
        ("parser items of one sequence", base["items"].get(1, 0)),
        ("one sequence, second not in the window", base.get("single items, window", 0)),
        ("one sequence, literals over 16", base.get("single items, literals over 16", 0)),
        ("parser half cycles without a sequence", base.get("parser half cycles without a sequence", 0)),
        ("queue write half cycles refused, queue full", base.get("half cycles with a full queue", 0)),
        ("forced bank writes", base["forced writes"]),
        ("forced bank writes, buffer full", base["forced full"]),
    ]
    counter_table = rst_table(["counter", "frozen RTL"], [[name, str(value)] for name, value in counters])

    rows = []
    for name, (figure, losses) in results:
        rows.append([name, "%.0f" % figure, str(losses.get("s_in half cycles not ready", 0)),
                     str(losses.get("m_out idle slots", 0)), limiting(losses)])
    candidate_table = rst_table(["variant", "bytes per 1,000 cycles", "s_in waits",
                                 "m_out gaps", "largest copy engine loss"], rows)

    budget = bank_budget(sequences)
    rows = [
        ["bank reads per cycle", "%.2f" % budget["reads per cycle"]],
        ["reuse word hits per cycle", "%.2f" % budget["reuse hits per cycle"]],
        ["bank writes per cycle", "%.2f" % budget["writes per cycle"]],
        ["accesses per bank per cycle", "%.3f" % ((budget["reads per cycle"] +
                                                   budget["writes per cycle"]) / BANKS)],
    ]
    for count, share in budget["demand"].items():
        rows.append(["bank cycles asked for %d accesses" % count, "%.1f%%" % (100 * share)])
    rows.append(["cycles needing two rows of one bank", str(budget["two rows of one bank"])])
    for wait, words in budget["waits"].items():
        label = "words with no free cycle in four" if wait == "forced" else \
            "words written in free cycle %d of four" % (wait + 1)
        rows.append([label, str(words)])
    rows.append(["greedy schedule, engine cycles", str(budget["greedy cycles"])])
    for cause, count in budget["greedy cuts"].items():
        rows.append(["greedy cycles cut, %s" % cause, str(count)])
    rows.append(["greedy schedule, bytes per 1,000 cycles", "%.0f" % budget["greedy figure"]])
    budget_table = rst_table(["bank access budget at 16 bytes a cycle", "model estimate"], rows)
    return loss_table, counter_table, candidate_table, budget_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target", type=int, default=32768)
    parser.add_argument("--out", default="runs/throughput_model.rst")
    parser.add_argument("--stages", action="store_true",
                        help="run the cycle model of the workload and print its tables")
    args = parser.parse_args()

    if args.stages:
        for table in stages(args.seed, args.target):
            print(table + "\n")
        return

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
