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
# Input queues and their credits
# ----------------------------------------------------------------------------

# Cycles from a group's issue to the ingress bus register and to the queue's
# push, from a window read to the slice's credit pulse, and from that pulse
# to the distributor's count.
ISSUE_TO_BUS = 6
ISSUE_TO_PUSH = 8
READ_TO_PULSE = 2
PULSE_TO_COUNT = 2
QUEUE_COUNT = 519
WINDOW_ROWS = 4


def group_fields():
    fields = [[0] * ENGINES for _ in range(30)]
    for tone in range(8 * 30):
        fields[tone // 8][tone // ENGINE_TONES] += 1
    return fields


GROUP_FIELDS = group_fields()


class QueueRun:
    """Cycle run of the distributor, its free-field counts and the input
    queues with every tone at 8 bits. An item holds while a queue that it
    pushes into counts fewer than eight free fields. A slot reads its first
    four rows into its window from its start, one per cycle, and its fifth
    at the take that empties its first. A row is freed, in order, once every
    slot with fields in it has read it."""

    def __init__(self):
        self.free = [QUEUE_COUNT] * ENGINES
        self.least = [QUEUE_COUNT] * ENGINES
        self.counts = {}
        self.pushes = {}
        self.pulses = {}
        self.read = [{} for _ in range(ENGINES)]
        self.next_row = [0] * ENGINES
        self.last_pulse = [None] * ENGINES
        self.pushed = [0] * ENGINES
        self.freed = [0] * ENGINES
        self.peak = [0] * ENGINES
        self.held = 0
        self.symbol = 0
        self.last_slot = -1

    def admit(self, done):
        n = admitted_slot(done + 1, self.last_slot)
        self.last_slot = n
        first_field = ENGINE_TONES * self.symbol
        rot = first_field % 8
        first_row = first_field // 8
        last_row = (first_field + ENGINE_TONES - 1) // 8
        for e in range(ENGINES):
            start = engine_start(e, n)
            for k in range(last_row - first_row + 1):
                cycle = start + k if k < WINDOW_ROWS else start + 4 + 2 * (7 - rot)
                row = first_row + k
                self.read[e][row] = max(self.read[e].get(row, cycle), cycle)
            while (self.next_row[e] in self.read[e]
                   and (8 * self.next_row[e] + 7) // ENGINE_TONES <= self.symbol):
                pulse = self.read[e].pop(self.next_row[e]) + READ_TO_PULSE
                if self.last_pulse[e] is not None:
                    pulse = max(pulse, self.last_pulse[e] + 1)
                self.last_pulse[e] = pulse
                self.counts.setdefault(pulse + PULSE_TO_COUNT, []).append(e)
                self.pulses.setdefault(pulse, []).append(e)
                self.next_row[e] += 1
        self.symbol += 1

    def step(self, cycle, group):
        """Offers one group in this cycle (None for an idle cycle) and
        returns whether it issued."""
        for e in self.counts.pop(cycle, ()):
            self.free[e] += 8
        for e, fields in self.pushes.pop(cycle, ()):
            self.pushed[e] += fields
        for e in self.pulses.pop(cycle, ()):
            self.freed[e] += 8
        issued = False
        if group is not None:
            touched = [e for e in range(ENGINES) if GROUP_FIELDS[group][e]]
            if any(self.free[e] < 8 for e in touched):
                self.held += 1
            else:
                issued = True
                for e in touched:
                    self.free[e] -= GROUP_FIELDS[group][e]
                    self.pushes.setdefault(cycle + ISSUE_TO_PUSH, []).append((e, GROUP_FIELDS[group][e]))
                if group == 29:
                    self.admit(cycle + ISSUE_TO_BUS)
        for e in range(ENGINES):
            self.least[e] = min(self.least[e], self.free[e])
            self.peak[e] = max(self.peak[e], self.pushed[e] - self.freed[e])
        return issued

    def busy(self):
        return self.counts or self.pushes or self.pulses


def queue_run(starts):
    """Full-load symbols from a list of earliest first-group cycles; a held
    group is offered again in the next cycle, so a hold delays everything
    after it."""
    run = QueueRun()
    cycle = 0
    index = 0
    group = 0
    while index < len(starts) or run.busy():
        offer = None
        if index < len(starts) and (group > 0 or cycle >= starts[index]):
            offer = group
        if run.step(cycle, offer):
            group += 1
            if group == 30:
                group = 0
                index += 1
        cycle += 1
    return run


def full_load_starts(first, symbols, switch_every=0):
    """One symbol, then back-to-back symbols from cycle first; a switch every
    switch_every symbols costs one input cycle."""
    starts = [0]
    cycle = first
    for i in range(symbols):
        if switch_every and i and i % switch_every == 0:
            cycle += 1
        starts.append(cycle)
        cycle += 30
    return starts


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

    print("Input queues at full load, 40 symbols from every start phase")
    print()
    print("  engine  queue peak  count peak  (fields; 512 in the queue, %d counted)" % QUEUE_COUNT)
    runs = [queue_run(full_load_starts(180 + phase, 40)) for phase in range(60)]
    held = [run.held for run in runs]
    for e in range(ENGINES):
        peak = max(run.peak[e] for run in runs)
        counted = QUEUE_COUNT - min(run.least[e] for run in runs)
        print("  %6d  %10d  %10d" % (e, peak, counted))
        if peak > QUEUE_FIELDS:
            failures.append("engine %d's queue holds %d fields" % (e, peak))
    print()
    long_run = queue_run(full_load_starts(180, 6000, switch_every=97))
    print("  hold cycles, worst start phase                %d" % max(held))
    print("  hold cycles, all 60 start phases              %d" % sum(held))
    print("  hold cycles, 6000 symbols, switch every 97    %d" % long_run.held)
    print("  engine 7 queue peak in that run               %d" % long_run.peak[7])
    print()
    # At full load the distributor splits a group in every cycle, so a cycle
    # that it holds is never made up and reaches in_ready.
    if sum(held) or long_run.held:
        failures.append("the distributor holds a full-load stream for %d cycles"
                        % (sum(held) + long_run.held))
    if long_run.peak[7] > QUEUE_FIELDS:
        failures.append("engine 7's queue holds %d fields" % long_run.peak[7])

    for failure in failures:
        print("MISMATCH " + failure)
    print("SCHEDULE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
