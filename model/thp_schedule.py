#!/usr/bin/env python3
# ============================================================================
# thp_schedule.py : slot grid, realignment and queue budgets
# ============================================================================

import sys

HANDOFF = 62
ENGINES = 8
PAIRS = 15
ENGINE_TONES = 30
QUEUE_FIELDS = 512
BANK_STRIPES = 128
SPEC_REGION_STRIPES = (29, 25, 22, 18, 14, 11, 7, 3)


# ----------------------------------------------------------------------------
# Grid formulas
# ----------------------------------------------------------------------------

def slot_start(n):
    return 60 * (n // 2) + 31 * (n % 2)


def engine_start(e, n):
    return slot_start(n) + HANDOFF * e


def turn_cycle(e, n, k):
    return engine_start(e, n) + 2 + 2 * k


def pair_write(e, n, j):
    return engine_start(e, n) + 4 * j + 17


def pair_beat(e, j):
    return (ENGINE_TONES * e + 2 * j) // 8


def beat_read(n, b):
    return 30 * n + b + 480


def pair_read(e, n, j):
    return beat_read(n, pair_beat(e, j))


def admitted_slot(complete, last_slot):
    """First slot after last_slot with 30 n >= complete + 8."""
    n = last_slot + 1
    while 30 * n < complete + 8:
        n += 1
    return n


# ----------------------------------------------------------------------------
# Realignment region sizes
# ----------------------------------------------------------------------------

def region_entries(e, slots):
    entries = []
    for n in slots:
        for j in range(PAIRS):
            entries.append((PAIRS * n + j, pair_write(e, n, j), pair_read(e, n, j)))
    entries.sort()
    return entries


def least_stripes_by_reuse(e, slots, same_cycle_reuse):
    """Least S for which every position is written again only after its read."""
    entries = region_entries(e, slots)
    by_index = {index: (write, read) for index, write, read in entries}
    for stripes in range(1, BANK_STRIPES + 1):
        span = 8 * stripes
        good = True
        for index, write, read in entries:
            later = by_index.get(index + span)
            if later is None:
                continue
            if later[0] < read or (later[0] == read and not same_cycle_reuse):
                good = False
                break
        if good:
            return stripes
    return None


def peak_span_stripes(e, slots):
    """Largest span of positions in use at any write, in whole stripes. A
    position read in the cycle of a write is free, because a read of the word
    written in the same cycle returns the old word."""
    entries = region_entries(e, slots)
    writes = sorted(entry[1] for entry in entries)
    peak = 0
    for cycle in writes:
        live = [index for index, write, read in entries if write <= cycle < read]
        peak = max(peak, max(live) - min(live) + 1)
    return (peak + 7) // 8


# ----------------------------------------------------------------------------
# Bank and bus use
# ----------------------------------------------------------------------------

def bank_conflicts(slots, stripes):
    writes = {}
    reads = {}
    buses = {}
    for n in slots:
        for e in range(ENGINES):
            for j in range(PAIRS):
                position = (PAIRS * n + j) % (8 * stripes[e])
                bank = position % 8
                cycle = pair_write(e, n, j)
                writes.setdefault((cycle, bank), []).append((e, n, j))
                buses.setdefault((cycle - 1, e // 2), []).append((e, n, j))
                reads.setdefault((pair_read(e, n, j), bank), []).append((e, n, j))
    write_clash = sum(1 for users in writes.values() if len(users) > 1)
    read_clash = sum(1 for users in reads.values() if len(users) > 1)
    bus_clash = sum(1 for users in buses.values() if len(users) > 1)
    return write_clash, read_clash, bus_clash


def write_before_read(slots):
    worst = None
    for n in slots:
        for e in range(ENGINES):
            for j in range(PAIRS):
                margin = pair_read(e, n, j) - pair_write(e, n, j)
                worst = margin if worst is None else min(worst, margin)
    return worst


# ----------------------------------------------------------------------------
# Input queue need
# ----------------------------------------------------------------------------

def queue_need(e, symbols, slack, first_slot):
    """Peak fields held by engine e's queue at full load, every tone at 8 bits.
    Symbol i completes 30 cycles after symbol i-1, and group w of a symbol is
    split 29 - w cycles before it completes."""
    first_complete = 30 * first_slot - 8 - slack
    events = []
    pushed_rows = []
    last_slot = first_slot - 1
    for i in range(symbols):
        complete = first_complete + 30 * i
        n = admitted_slot(complete, last_slot)
        last_slot = n
        for k in range(ENGINE_TONES):
            tone = ENGINE_TONES * e + k
            arrive = complete - 29 + tone // 8
            leave = turn_cycle(e, n, k)
            events.append((arrive, leave))
            pushed_rows.append(leave)
    field_peak = peak_overlap(events)

    # A queue row is freed once its eight fields have all left.
    row_events = []
    for row in range(0, len(events), 8):
        members = events[row:row + 8]
        row_events.append((min(m[0] for m in members), max(m[1] for m in members)))
    row_peak = peak_overlap(row_events)
    return field_peak, 8 * row_peak


def credit_run(first_cycle, symbols, credit_latency):
    """Cycle run of the distributor against the queue credits of section 5.2 at
    full load. Returns stall cycles, slots skipped and engine 7's peak fields."""
    fields_of = [[0] * ENGINES for _ in range(30)]
    for tone in range(8 * 30):
        fields_of[tone // 8][tone // ENGINE_TONES] += 1
    free = [QUEUE_FIELDS] * ENGINES
    held = [0] * ENGINES
    credits = {}
    reads = {}
    row_fill = [0] * ENGINES
    stalls = 0
    skipped = 0
    peak = 0
    last_slot = None
    symbol = 0
    group = 0
    cycle = first_cycle
    horizon = first_cycle + 30 * symbols + 1200
    while cycle < horizon:
        for e, count in credits.pop(cycle, {}).items():
            free[e] += 8 * count
        for e in reads.pop(cycle, []):
            held[e] -= 1
            row_fill[e] += 1
            if row_fill[e] == 8:
                row_fill[e] = 0
                pulses = credits.setdefault(cycle + credit_latency, {})
                pulses[e] = pulses.get(e, 0) + 1
        if symbol < symbols:
            if min(free) < 8:
                stalls += 1
            else:
                for e in range(ENGINES):
                    free[e] -= fields_of[group][e]
                    held[e] += fields_of[group][e]
                group += 1
                if group == 30:
                    group = 0
                    floor = -1 if last_slot is None else last_slot
                    n = admitted_slot(cycle, floor)
                    if last_slot is not None and n != last_slot + 1:
                        skipped += n - last_slot - 1
                    last_slot = n
                    for e in range(ENGINES):
                        for k in range(ENGINE_TONES):
                            reads.setdefault(turn_cycle(e, n, k), []).append(e)
                    symbol += 1
        peak = max(peak, held[ENGINES - 1])
        cycle += 1
    return stalls, skipped, peak


def peak_overlap(intervals):
    changes = []
    for start, end in intervals:
        changes.append((start, 1))
        changes.append((end + 1, -1))
    changes.sort(key=lambda change: (change[0], change[1]))
    level = 0
    peak = 0
    for _, step in changes:
        level += step
        peak = max(peak, level)
    return peak


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    slots = range(0, 400)
    steady = range(40, 120)
    failures = []

    print("Realignment regions at full load, L = %d" % HANDOFF)
    print()
    print("  region  reuse after read  reuse same cycle  span  spec")
    reuse_after = []
    for e in range(ENGINES):
        after = least_stripes_by_reuse(e, slots, same_cycle_reuse=False)
        same = least_stripes_by_reuse(e, slots, same_cycle_reuse=True)
        span = peak_span_stripes(e, steady)
        reuse_after.append(after)
        print("  %6d  %16d  %16d  %4d  %4d" % (e, after, same, span, SPEC_REGION_STRIPES[e]))
        if after != SPEC_REGION_STRIPES[e]:
            failures.append("region %d needs %d stripes, the specification gives %d"
                            % (e, after, SPEC_REGION_STRIPES[e]))
    print("  %6s  %16d  %16s  %4s  %4d" % ("all", sum(reuse_after), "", "", sum(SPEC_REGION_STRIPES)))
    print()

    write_clash, read_clash, bus_clash = bank_conflicts(slots, SPEC_REGION_STRIPES)
    margin = write_before_read(slots)
    print("Bank and bus use over %d slots at full load" % len(slots))
    print()
    print("  bank cycles with two writes       %d" % write_clash)
    print("  bank cycles with two reads        %d" % read_clash)
    print("  slice bus cycles with two pairs   %d" % bus_clash)
    print("  least cycles from write to read   %d" % margin)
    print()
    if write_clash or read_clash or bus_clash:
        failures.append("bank or bus conflict")
    if margin < 1:
        failures.append("a pair is read before it is written")

    print("Input queue need at sustained full load (tone fields, of %d)" % QUEUE_FIELDS)
    print()
    print("  engine  fields  row-granular  worst slack")
    for e in range(ENGINES):
        worst = (0, 0, 0)
        for first_slot in (40, 41):
            for slack in range(30):
                fields, rows = queue_need(e, 60, slack, first_slot)
                if (fields, rows) > worst[:2]:
                    worst = (fields, rows, slack)
        print("  %6d  %6d  %12d  %11d" % (e, worst[0], worst[1], worst[2]))
    print()

    print("Distributor against queue credits at full load, 60 symbols, every phase")
    print()
    print("  credit latency  worst stall cycles  slots skipped  engine 7 peak fields")
    for latency in (1, 2, 4):
        results = [credit_run(1200 + phase, 60, latency) for phase in range(60)]
        stalls = max(result[0] for result in results)
        skipped = max(result[1] for result in results)
        peak = max(result[2] for result in results)
        print("  %14d  %18d  %13d  %20d" % (latency, stalls, skipped, peak))
        if skipped:
            failures.append("credit stalls skip %d slots at latency %d" % (skipped, latency))
    print()

    for failure in failures:
        print("MISMATCH " + failure)
    print("SCHEDULE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
