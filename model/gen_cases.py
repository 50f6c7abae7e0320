#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test vectors of the top-level testbench
# ============================================================================
"""Writes one folder per bench run under tests/cases/<run>/. Every file is
hex for $readmemh and starts with a // line. The seed of each run is fixed.

stream.hex, one line per framer word, 80 bits:
    [79:72]   idle cycles the framer waits before offering the word
    [71:67]   zero
    [66]      the word must be taken in the cycle in which it is first
              offered (full-load spans); the run fails on any hold
    [65]      in_cfg
    [64]      in_last
    [63:0]    in_data

chain.hex, one line per data symbol in stream order, 16 bits:
    [3:0]     0  the symbol must follow an empty or configuration slot
              1  the symbol must take the slot right after the previous one
              2  either; its chaining is bit i of the expect file index k,
                 for the i-th symbol with code 2
              3  either; both give the same output (c2 is zero on purpose)
    [4]       code 2 with a profile switch just before the symbol; the run
              fails unless at least one such symbol is seen chained
    [15:8]    segment, counted up by every core reset of the run

expect.hex, one line per output beat, 256 bits, 30 beats per data symbol in
stream order. When A symbols have code 2, expect_<k>.hex (k = 0 to 2^A-1,
decimal) replaces it, and bit i of k is 1 when the i-th code-2 symbol took
the slot right after its predecessor. A is at most 3.

events.hex, one line per bench action, in order, 320 bits:
    [319:256] din      TAP data shifted in
    [255:224] trigger  the action starts once the framer has reached this word
    [223:192] hold     the framer does not start this word before the action
                       is done (all ones: no hold)
    [191:184] kind     see KIND_* below
    [183:176] flags
    [175:160] delay    core cycles between the trigger and the action
    [159:144] arg
    [143:128] length   TAP data register length
    [127:64]  mask
    [63:0]    value

    KIND_CORE_RESET   rst_n low for arg cycles; the framer resumes at word
                      value. flags[0]: the resume word is offered during the
                      reset; flags[1]: the next action starts while rst_n is
                      still low
    KIND_TAP_SCAN     arg[3:0] loaded into the IR unless arg[8]; a data scan
                      of length bits shifts din in, and the captured bits
                      under mask must equal value. arg[9]: the IR scan goes
                      from Capture-IR to Exit1-IR with no shift. A length of
                      0 goes from Capture-DR to Exit1-DR. flags[0]: both
                      scans stop in the Pause state halfway and resume
                      through Exit2
    KIND_WAIT_PARKED  waits for the lane to park (in_ready falls while
                      in_valid is low), then arg cycles. flags[0]: the idle
                      power window starts here
    KIND_WAIT_DRAIN   waits until value symbols have left the IFFT bus or
                      were discarded by a reset, then arg cycles. flags[0]:
                      waits only for the first beat of symbol value
    KIND_POLL_MBIST   reads MBIST_STATUS until done, at most arg times, and
                      compares under mask with value, twice. flags[0]: the
                      fail bits named by +fault_bit and +fault_mask are
                      added to value, and the run needs +sram_fault or
                      +sram_coupling
    KIND_POLL_LANE    reads LANE_STATUS until the bits under mask equal
                      value, at most arg times
    KIND_WAIT_CYCLES  waits delay cycles
    KIND_TAP_ABORT    loads arg[3:0] into the IR, starts a data scan and
                      resets the TAP by jtag_trst_n after length bits, then
                      reads IDCODE in the first TCK cycle after the reset
    KIND_XFER_RESET   writes MBIST_RUN = 1 and resets arg core cycles after
                      the falling TCK edge of Update-DR. flags[1]: rst_n for
                      16 cycles, resuming at word value; flags[2]: jtag_trst_n
    KIND_BOTH_RESET   rst_n for arg cycles and jtag_trst_n together, resume
                      at word value, then IDCODE read right after
    KIND_TMS_RESET    five TCK cycles with TMS high, then Run-Test/Idle
    KIND_MODE_RESET   rst_n low for arg cycles, resuming at word value, and
                      counts the cycles from its release to in_ready. flags[0]:
                      test_mode is 1, and the count must be two cycles less
                      than the last one with flags[0] at 0
    KIND_STATUS_CLEAR reads MBIST_STATUS while the status is cleared: rst_n
                      falls arg ps (signed) after the rising TCK edge that
                      enters Capture-DR, for 16 cycles. The captured bits
                      under mask must equal value or be all zero. flags[0]:
                      the fail bits of +fault_bit and +fault_mask are added
                      to value; flags[1]: MBIST_RUN is loaded with 0 in place
                      of the reset, and the capture follows on the shortest
                      TAP path

meta.hex, 32-bit words:
    0  stream words             1  data symbols
    2  code-2 symbols (A)       3  events
    4  flags: [0] workload figures, [1] a switch-followed symbol must chain
    5  first symbol of the throughput window
    6  symbols in the throughput window
    7  watchdog, core cycles
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from thp_model import (  # noqa: E402
    ENGINES, ENGINE_TONES, GROUPS, TONES, CoefficientWrite, Lane, pack_row,
    packet_length, precode_sequence)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

KIND_CORE_RESET = 1
KIND_TAP_SCAN = 2
KIND_WAIT_PARKED = 3
KIND_WAIT_DRAIN = 4
KIND_POLL_MBIST = 5
KIND_POLL_LANE = 6
KIND_WAIT_CYCLES = 7
KIND_TAP_ABORT = 8
KIND_XFER_RESET = 9
KIND_BOTH_RESET = 10
KIND_TMS_RESET = 11
KIND_MODE_RESET = 12
KIND_STATUS_CLEAR = 13

IR_IDCODE = 0x1
IR_SCAN_MODE = 0x2
IR_MBIST_RUN = 0x3
IR_MBIST_STATUS = 0x4
IR_LANE_STATUS = 0x5
IR_BYPASS = 0xF
IR_KEEP = 0x100
IR_CAPTURED = 0x200
IDCODE = 0x10701001

LANE_FRAMING = 0x1
LANE_CONFIG = 0x2
LANE_PARKED = 0x4
LANE_BIST = 0x8

NO_HOLD = 0xFFFFFFFF
RESET_CYCLES = 16
MAX_AMBIGUOUS = 3

# A symbol is taken as certain to follow an empty slot when the timeline
# below puts its completion this many cycles after its predecessor's. The
# spec's figure is 60; the rest covers credit stalls of up to about 20 cycles
# and the unknown cost of configuration packets in the distributor.
CERTAIN_GAP = 110
PAUSE = 100000

# Waits after which every earlier symbol has left the lane, and the least
# length of a TAP scan in core cycles (16 TCK cycles of 22.5).
DRAINING_KINDS = (KIND_WAIT_DRAIN, KIND_WAIT_PARKED, KIND_POLL_MBIST,
                  KIND_POLL_LANE, KIND_XFER_RESET, KIND_BOTH_RESET,
                  KIND_STATUS_CLEAR)
TAP_SCAN_CYCLES = 300

# Rows of a full configuration fill the queues until their slots reach the
# engines, and data sent straight after them would be held by the queue
# credits, so direct chaining is promised only once they have left.
SETTLE = 600


# ----------------------------------------------------------------------------
# Profiles
# ----------------------------------------------------------------------------

def nonzero_complex(rng, limit=2047):
    while True:
        value = (rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
        if value != (0, 0):
            return value


class Profile:
    """Bit allocation and coefficient rows of one profile."""

    def __init__(self, loads, rng, c2_zero=False, row_loads=None, gain_range=(16, 4095)):
        self.loads = list(loads)
        self.row_loads = list(row_loads) if row_loads is not None else list(loads)
        self.allocation = []
        for group in range(GROUPS):
            word = 0
            for lane in range(8):
                word |= (self.loads[8 * group + lane] & 0xF) << (4 * lane)
            self.allocation.append(word)
        self.rows = [[0] * ENGINE_TONES for _ in range(ENGINES)]
        for tone in range(TONES):
            c1 = nonzero_complex(rng)
            c2 = (0, 0) if c2_zero else nonzero_complex(rng)
            gain = rng.randint(*gain_range)
            self.rows[tone // ENGINE_TONES][tone % ENGINE_TONES] = pack_row(
                c1, c2, gain, self.row_loads[tone])


def full_loads():
    return [8] * TONES


def random_loads(rng, zero_share=0.15):
    return [0 if rng.random() < zero_share else rng.choice((2, 4, 6, 8)) for _ in range(TONES)]


# ----------------------------------------------------------------------------
# Timeline used to classify chaining
# ----------------------------------------------------------------------------

class Timeline:
    """Framer and distributor times with no back-pressure. Only differences
    between symbols of one segment are used."""

    def __init__(self):
        self.clock = 0
        self.distributor = 0

    def pause(self):
        self.clock += PAUSE

    def packet(self, idles, needs):
        takes = []
        for idle in idles:
            self.clock += idle
            takes.append(self.clock)
            self.clock += 1
        for word in needs:
            word = min(max(word, 0), len(takes) - 1)
            self.distributor = max(self.distributor + 1, takes[word] + 1)
        return self.distributor


def group_needs(loadings):
    needs = []
    total = 0
    for group in range(GROUPS):
        total += sum(loadings[8 * group:8 * group + 8])
        needs.append((total - 1) // 64 if total else 0)
    return needs


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class SymbolRecord:
    def __init__(self, symbol, code, segment, switched):
        self.symbol = symbol
        self.code = code
        self.segment = segment
        self.switched = switched


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.words = []
        self.events = []
        self.symbols = []
        self.segment = 0
        self.timeline = Timeline()
        self.pending_idle = 0
        self.flags = 0
        self.window = (0, 0)
        self.watchdog_extra = 0
        self.new_segment()

    # --- segment state for chaining

    def new_segment(self):
        self.timeline = Timeline()
        self.previous_complete = None
        self.previous_malformed = False
        self.packets_between = 0
        self.slot_between = False
        self.pause_between = False
        self.held_between = False
        self.switch_between = False
        self.uncertainty = 0

    def history_break(self):
        self.previous_complete = None

    # --- stream words

    def idle(self, cycles):
        """Idle cycles before the next word; long waits become a bench pause."""
        if cycles > 255:
            self.wait_cycles(cycles)
        else:
            self.pending_idle += cycles

    def emit(self, data_words, configuration, idles=None, needs=None, due=False):
        if idles is None:
            idles = [0] * len(data_words)
        idles = list(idles)
        idles[0] += self.pending_idle
        self.pending_idle = 0
        if due and any(idles[1:]):
            raise ValueError("a full-load span has idle cycles inside a packet")
        for index, (data, idle) in enumerate(zip(data_words, idles)):
            if idle > 255:
                raise ValueError("idle count above 255")
            last = index == len(data_words) - 1
            flags = (int(due) << 2) | (int(configuration) << 1) | int(last)
            self.words.append((idle, flags, data & ((1 << 64) - 1)))
        item = self.lane.packet(list(data_words), configuration)
        complete = self.timeline.packet(idles, needs if needs is not None else range(len(data_words)))
        return item, complete, idles

    # --- configuration packets

    def header(self, opcode, profile, engine=0, mask=0):
        return (opcode << 60) | (profile << 56) | (engine << 48) | mask

    def configuration(self, words, idles=None):
        item, _, _ = self.emit(words, True, idles)
        self.packets_between += 1
        self.uncertainty += 2
        if isinstance(item, CoefficientWrite):
            self.slot_between = True
        return item

    def write_allocation(self, profile_index, profile, mask=(1 << GROUPS) - 1):
        body = [profile.allocation[w] | (self.rng.getrandbits(32) << 32)
                for w in range(GROUPS) if (mask >> w) & 1]
        self.configuration([self.header(2, profile_index, 0, mask)] + body)

    def write_rows(self, profile_index, engine, rows, mask=(1 << ENGINE_TONES) - 1):
        body = [rows[k] for k in range(ENGINE_TONES) if (mask >> k) & 1]
        self.configuration([self.header(1, profile_index, engine, mask)] + body)

    def configure(self, profile_index, profile):
        # Engine 7 first, because its rows stay longest in its queue.
        self.write_allocation(profile_index, profile)
        for engine in reversed(range(ENGINES)):
            self.write_rows(profile_index, engine, profile.rows[engine])

    def switch(self, profile_index):
        self.configuration([self.header(3, profile_index)])
        self.switch_between = True

    # --- data packets

    def packet_words(self):
        return packet_length(self.lane.loadings(self.lane.active))

    def symbol_words(self):
        return [self.rng.getrandbits(64) for _ in range(self.packet_words())]

    def data(self, words=None, idles=None, allow_ambiguous=False, length=None, due=False):
        """One data packet. By default the words are random and the packet has
        the length of the active profile; length cuts or pads it. With due set,
        every word must be taken in the cycle in which it is offered."""
        if words is None:
            words = self.symbol_words()
        expected = len(words)
        if length is not None:
            words = (words + [self.rng.getrandbits(64) for _ in range(length)])[:length]
        idles = (list(idles or []) + [0] * len(words))[:len(words)]
        loadings = self.lane.loadings(self.lane.active)
        needs = group_needs(loadings)

        code = self.classify(idles, needs)
        if code == 2 and not self.lane.profile_uses_history(self.lane.active):
            code = 3
        wait = CERTAIN_GAP
        while code == 2 and not allow_ambiguous:
            saved = (self.timeline.clock, self.pause_between)
            self.timeline.clock += wait
            code = self.classify(idles, needs)
            self.timeline.clock, self.pause_between = saved
            if code != 2:
                self.wait_cycles(wait)
            wait += 30

        switched = self.switch_between
        item, complete, idles = self.emit(words, False, idles, needs, due)
        code = self.classify_emitted(item, idles, complete)
        if code == 2 and self.ambiguous_count() >= MAX_AMBIGUOUS:
            raise ValueError("%s: too many ambiguous symbols" % self.name)
        self.symbols.append(SymbolRecord(item, code, self.segment, switched and code == 2))

        self.previous_complete = complete
        self.previous_malformed = len(words) != expected
        self.packets_between = 0
        self.slot_between = False
        self.pause_between = False
        self.held_between = False
        self.switch_between = False
        self.uncertainty = 0
        return item

    def ambiguous_count(self):
        return sum(1 for record in self.symbols if record.code == 2)

    def direct(self, idles):
        return (self.packets_between == 0 and not self.held_between
                and not any(idles) and not self.previous_malformed)

    def classify(self, idles, needs):
        """Chaining code from the timeline, before the words are emitted."""
        if self.previous_complete is None or self.slot_between or self.pause_between:
            return 0
        idles = list(idles)
        idles[0] += self.pending_idle
        if self.direct(idles):
            return 1
        saved = (self.timeline.clock, self.timeline.distributor)
        complete = self.timeline.packet(idles, needs)
        self.timeline.clock, self.timeline.distributor = saved
        if complete - self.previous_complete >= CERTAIN_GAP + self.uncertainty:
            return 0
        return 2

    def classify_emitted(self, symbol, idles, complete):
        if self.previous_complete is None or self.slot_between or self.pause_between:
            return 0
        if self.direct(idles):
            return 1
        if complete - self.previous_complete >= CERTAIN_GAP + self.uncertainty:
            return 0
        return 2 if symbol.uses_history() else 3

    # --- bench actions

    def event(self, kind, hold=True, flags=0, delay=0, arg=0, length=0,
              din=0, mask=0, value=0):
        trigger = len(self.words)
        if hold is True:
            hold_word = trigger
        elif hold is False:
            hold_word = NO_HOLD
        else:
            hold_word = hold
        self.events.append((din, trigger, hold_word, kind, flags, delay, arg,
                            length, mask, value))
        if hold_word != trigger:
            return
        self.held_between = True
        if kind in DRAINING_KINDS:
            self.pause_between = True
            self.timeline.pause()
        elif kind == KIND_TAP_SCAN:
            self.timeline.clock += TAP_SCAN_CYCLES
        else:
            self.timeline.clock += delay

    def wait_cycles(self, cycles):
        self.event(KIND_WAIT_CYCLES, delay=cycles)

    def drain(self, extra=0):
        self.event(KIND_WAIT_DRAIN, arg=extra, value=len(self.symbols))

    def wait_output(self, symbol, beats):
        """Waits until the given symbol's first beat has left, then beats cycles."""
        self.event(KIND_WAIT_DRAIN, hold=False, flags=1, arg=beats, value=symbol)

    def tap_scan(self, ir, length, din=0, mask=0, value=0, hold=True, pause=False):
        self.event(KIND_TAP_SCAN, hold=hold, flags=1 if pause else 0, arg=ir,
                   length=length, din=din, mask=mask, value=value)

    def tap_write(self, ir, length, value, hold=True):
        self.tap_scan(ir, length, din=value, hold=hold)

    def lane_status(self, mask, value, hold=True):
        self.tap_scan(IR_LANE_STATUS, 4, mask=mask, value=value, hold=hold)

    def poll_lane(self, mask, value, polls=40):
        self.event(KIND_POLL_LANE, arg=polls, mask=mask, value=value)

    def poll_mbist(self, value=1, flags=0, polls=60, hold=True):
        self.event(KIND_POLL_MBIST, hold=hold, flags=flags, arg=polls,
                   mask=(1 << 34) - 1, value=value)

    def wait_parked(self, after=0, flags=0):
        self.event(KIND_WAIT_PARKED, arg=after, flags=flags)

    def status_across_reset(self, offset_ps, flags=1, value=1):
        """MBIST_STATUS captured while rst_n falls; the next segment starts."""
        if not -20000 < offset_ps < 32768:
            raise ValueError("the reset must fall after the edge that enters Select-DR")
        self.event(KIND_STATUS_CLEAR, flags=flags, arg=offset_ps & 0xFFFF,
                   mask=(1 << 34) - 1, value=value)
        self.after_core_reset(keep_tables=False)

    def status_across_clear(self, flags=1, value=1):
        """MBIST_STATUS captured right after MBIST_RUN is loaded with 0."""
        self.event(KIND_STATUS_CLEAR, flags=flags | 2, mask=(1 << 34) - 1, value=value)

    def core_reset(self, trigger_delay=0, cycles=RESET_CYCLES, offer_during=False,
                   keep_tables=False, overlap=False):
        """Core reset; the words after this call form the next segment."""
        flags = (1 if offer_during else 0) | (2 if overlap else 0)
        self.event(KIND_CORE_RESET, hold=len(self.words), flags=flags, delay=trigger_delay,
                   arg=cycles, value=len(self.words))
        self.after_core_reset(keep_tables)

    def mode_reset(self, test_mode):
        """Core reset whose release-to-ready count is checked."""
        self.event(KIND_MODE_RESET, hold=len(self.words), flags=1 if test_mode else 0,
                   arg=RESET_CYCLES, value=len(self.words))
        self.after_core_reset(keep_tables=True)

    def after_core_reset(self, keep_tables):
        self.lane.core_reset(keep_tables)
        self.segment += 1
        self.new_segment()

    def bist_done(self):
        self.lane.bist_run()
        self.history_break()

    # --- output

    def chained_vector(self, k):
        ambiguous = 0
        chained = []
        for record in self.symbols:
            if record.code == 1:
                chained.append(True)
            elif record.code == 2:
                chained.append(bool((k >> ambiguous) & 1))
                ambiguous += 1
            else:
                chained.append(False)
        return chained

    def write(self, root):
        # The bench takes the events in trigger order and stops its search
        # for holding events at the first one triggered after the word.
        for index, event in enumerate(self.events):
            if event[2] < event[1] or (index and event[1] < self.events[index - 1][1]):
                raise ValueError("%s: events out of trigger order" % self.name)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            if old.startswith("expect") and old.endswith(".hex"):
                os.remove(os.path.join(folder, old))
        banner = "// generated by model/gen_cases.py, run %s\n" % self.name

        with open(os.path.join(folder, "stream.hex"), "w") as handle:
            handle.write(banner)
            for idle, flags, data in self.words:
                value = (idle << 72) | (flags << 64) | data
                handle.write("%020x\n" % value)

        with open(os.path.join(folder, "chain.hex"), "w") as handle:
            handle.write(banner)
            for record in self.symbols:
                value = record.code | (int(record.switched) << 4) | (record.segment << 8)
                handle.write("%04x\n" % value)

        ambiguous = self.ambiguous_count()
        symbols = [record.symbol for record in self.symbols]
        variants = {}
        for k in range(1 << ambiguous):
            variants[k] = precode_sequence(symbols, self.chained_vector(k))
        for k, beats in variants.items():
            name = "expect.hex" if ambiguous == 0 else "expect_%d.hex" % k
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(banner)
                for beat in beats:
                    handle.write("%064x\n" % beat)

        with open(os.path.join(folder, "events.hex"), "w") as handle:
            handle.write(banner)
            for din, trigger, hold, kind, flags, delay, arg, length, mask, value in self.events:
                line = (din << 256) | (trigger << 224) | (hold << 192) | (kind << 184)
                line |= (flags << 176) | (delay << 160) | (arg << 144) | (length << 128)
                line |= (mask << 64) | value
                handle.write("%080x\n" % line)

        if any(record.switched for record in self.symbols):
            self.flags |= 2
        meta = [len(self.words), len(self.symbols), ambiguous, len(self.events),
                self.flags, self.window[0], self.window[1], self.watchdog()]
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            handle.write(banner)
            for value in meta:
                handle.write("%08x\n" % value)

        codes = [record.code for record in self.symbols]
        print("%-12s %5d words %4d symbols %3d events  codes 0:%d 1:%d 2:%d 3:%d  files %d"
              % (self.name, len(self.words), len(self.symbols), len(self.events),
                 codes.count(0), codes.count(1), codes.count(2), codes.count(3),
                 len(variants)))

    def watchdog(self):
        cycles = sum(word[0] + 1 for word in self.words)
        for event in self.events:
            kind, delay, arg = event[3], event[5], event[6]
            cycles += delay + 1500
            if kind in (KIND_POLL_MBIST, KIND_POLL_LANE):
                cycles += 1000 * arg
            if kind == KIND_WAIT_DRAIN:
                cycles += 600 + arg
            if kind == KIND_WAIT_PARKED:
                cycles += 2000 + arg
            if kind == KIND_CORE_RESET:
                cycles += arg
        return 2 * cycles + 40 * len(self.symbols) + 20000 + self.watchdog_extra


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def setup(run, profiles, active=1):
    """Writes every given profile and makes the given one active. A profile
    can be written only while it is not active, so the lane moves away first
    when the target is already active."""
    others = sorted(index for index in profiles if index != active)
    if run.lane.active == active:
        spare = others[0] if others else (active + 1) % 4
        run.configure(spare, profiles.get(spare, profiles[active]))
        run.switch(spare)
    run.configure(active, profiles[active])
    run.switch(active)
    for index in others:
        run.configure(index, profiles[index])
    run.wait_cycles(SETTLE)


def run_workload():
    run = Run("workload", 101)
    setup(run, {1: Profile(full_loads(), run.rng)})
    for _ in range(56):
        run.data()
    run.wait_parked(flags=1)
    run.flags |= 1
    run.window = (6, 40)
    return run


def run_full_load():
    """Full-load streams of data alone from every phase of the 60-cycle grid.
    After each reset the first word is taken in grid cycle 0 and its packet
    keeps the lane awake, and the first of the 40 packets starts in grid cycle
    120 + phase, late enough to follow an empty slot. Profile 0 is active
    after the reset."""
    run = Run("full_load", 1212)
    setup(run, {1: Profile(full_loads(), run.rng)})
    run.configure(0, Profile(full_loads(), run.rng))
    run.wait_cycles(SETTLE)
    for phase in range(60):
        run.drain(extra=50)
        run.core_reset(keep_tables=True)
        run.data()
        run.idle(90 + phase)
        for _ in range(40):
            run.data(due=True)
    return run


def run_partial():
    run = Run("partial", 202)
    rng = run.rng
    mixed = Profile(random_loads(rng), rng)
    light_loads = [0] * TONES
    for tone in rng.sample(range(TONES), 16):
        light_loads[tone] = 2
    for tone in range(90, 120):
        light_loads[tone] = 0
    light = Profile(light_loads, rng)

    # Loading mismatch between table and row, and codes outside 0, 2, 4, 6, 8
    table = random_loads(rng, 0.1)
    rows = list(table)
    for tone in rng.sample(range(TONES), 60):
        rows[tone] = rng.choice((0, 2, 4, 6, 8, 1, 3, 9, 15))
    for tone in rng.sample(range(TONES), 10):
        table[tone] = rng.choice((5, 7, 10, 14))
    mismatch = Profile(table, rng, row_loads=rows)

    setup(run, {1: mixed, 2: light, 3: mismatch})
    for _ in range(6):
        run.data()
    run.switch(2)
    for _ in range(6):
        run.data()
    run.switch(3)
    for _ in range(5):
        run.data()
    run.switch(1)
    run.data()
    run.data(idles=[0, 3])
    run.data()

    # Lone symbol after a long gap
    run.drain(extra=400)
    run.data()
    run.switch(2)
    run.data()
    run.data()

    # Symbols that skip one or two all-zero groups, then row writes to
    # several engines in a row and two whole profiles
    for skipped in (1, 2):
        loads = full_loads()
        for tone in range(40, 40 + 8 * skipped):
            loads[tone] = 0
        setup(run, {0: Profile(loads, rng)}, active=0)
        for _ in range(12):
            run.data(idles=[120] + [0] * (run.packet_words() - 1))
        for engine in (4, 5, 3, 4, 4, 6, 4, 2, 4, 4):
            run.write_rows(1, engine, mixed.rows[engine])
        run.configure(3, light)
        run.configure(1, mixed)
        run.switch(1)
        for _ in range(3):
            run.data()
        run.switch(3)
        run.data()

    # Symbols that load one engine alone arrive far faster than their
    # slots, so its input queue fills up and the stream holds on credit. The
    # free field counts start from a quiet reset.
    run.drain(extra=50)
    run.core_reset(keep_tables=True)
    for engine in (4, 1):
        loads = [0] * TONES
        for tone in range(30 * engine, 30 * engine + 30):
            loads[tone] = 2
        setup(run, {2: Profile(loads, rng)}, active=2)
        for _ in range(30):
            run.data()

        # Whole-row writes to the loaded engine between its symbols keep its
        # queue at the limit while items of every size meet the credit count
        if engine == 4:
            for _ in range(12):
                run.write_rows(1, engine, mixed.rows[engine])
                run.data()
    return run


def run_gaps():
    run = Run("gaps", 303)
    rng = run.rng
    flat = Profile(full_loads(), rng, c2_zero=True)
    full = Profile(full_loads(), rng)
    setup(run, {1: flat, 2: full})

    # Random framer gaps; c2 is zero so either chaining gives the same output
    for index in range(18):
        idles = [0] * 30
        for word in range(30):
            if rng.random() < 0.12:
                idles[word] = 1 if rng.random() < 0.6 else rng.randint(2, 3)
        if index in (5, 11):
            idles[0] = rng.randint(5, 40)
        run.data(idles=idles)

    # Gaps with history in use
    run.drain()
    run.switch(2)
    for _ in range(4):
        run.data()
    run.data(idles=[0] * 14 + [1] + [0] * 15, allow_ambiguous=True)
    for _ in range(3):
        run.data()
    run.data(idles=[1] + [0] * 29, allow_ambiguous=True)
    run.data()
    run.data()
    run.idle(200)
    for _ in range(4):
        run.data()
    return run


def run_reconfig():
    run = Run("reconfig", 404)
    rng = run.rng
    first = Profile(full_loads(), rng, gain_range=(200, 900))
    second = Profile(full_loads(), rng, gain_range=(1500, 4095))
    third = Profile(full_loads(), rng)
    setup(run, {1: first, 2: second})

    for _ in range(5):
        run.data()

    # Sparse coefficient rewrite of the inactive profile in mid-traffic
    rewrite = Profile(full_loads(), rng, gain_range=(1500, 4095))
    run.write_rows(2, 3, rewrite.rows[3], mask=(1 << 0) | (1 << 7) | (1 << 13) | (1 << 29))
    for _ in range(3):
        run.data()

    # Profile 2 in flight while it is rewritten behind a switch
    run.switch(2)
    run.data()
    for _ in range(3):
        run.data()
    run.switch(1)
    run.write_rows(2, 0, rewrite.rows[0], mask=0x2AAAAAAA)
    run.write_rows(2, 7, rewrite.rows[7], mask=(1 << 30) - 1)
    run.data()
    # Thirty rows fill engine 7's queue at full load, so the distributor may
    # hold for queue space and this symbol may miss the next slot.
    run.held_between = True
    run.data(allow_ambiguous=True)

    # Switches between gains with the next symbol directly behind; two phases
    run.write_allocation(3, third)
    for engine in range(ENGINES):
        run.write_rows(3, engine, third.rows[engine])
    for phase in (0, 15):
        run.idle(CERTAIN_GAP + 40 + phase)
        for _ in range(3):
            run.data()
        run.switch(3 if phase == 0 else 2)
        run.data(allow_ambiguous=True)
        run.data()
        run.data()

    # Two whole-engine writes in a row, so that both slots of an engine take
    # a row in every turn, then symbols on each written profile
    fourth = Profile(full_loads(), rng)
    fifth = Profile(full_loads(), rng)
    for engine in range(ENGINES):
        run.write_rows(3, engine, fourth.rows[engine])
        run.write_rows(1, engine, fifth.rows[engine])
    run.switch(3)
    run.data()
    run.data()
    run.switch(1)
    run.data()
    run.data()

    # Symbols 33 cycles apart, then engine 2's queue filled with coefficient
    # rows while data waits behind them. Each pass starts from a quiet reset,
    # which keeps the tables, and the second pass waits one cycle longer
    # after its first symbol, so the two meet the credit counts on opposite
    # cycle parities. The wait must fall between symbols, because a parked
    # lane stops the distributor's clock. Profile 0 has no inter-symbol term,
    # so the slot that each symbol takes leaves its output unchanged.
    spaced = Profile(full_loads(), rng, c2_zero=True)
    run.configure(0, spaced)
    run.wait_cycles(SETTLE)
    for delay in (3, 4):
        run.drain(extra=50)
        run.core_reset(keep_tables=True)
        run.data()
        run.data(idles=[delay])
        for _ in range(10):
            run.data(idles=[3])
        for profile_index in (3, 1):
            run.write_rows(profile_index, 2, Profile(full_loads(), rng).rows[2])
        for _ in range(4):
            run.data(idles=[3])
    run.switch(3)
    run.data()
    run.data()

    # Three writes to one engine straight after k symbols on profile 0 (full
    # load, no inter-symbol term) from a quiet reset, so that the engine's
    # queue stands 6, 4 or 2 fields off a row boundary, then a switch and one
    # symbol on the written profile. The stream has no idle cycle from the
    # reset on. In the first set the whole profile is written after the
    # reset, and for the upper engines its rows fill the queue, so the stream
    # is held for queue space. In the second it is written before the reset,
    # which keeps it, and the queues start empty.
    def three_writes(profile_index, engine, count):
        for _ in range(count):
            run.held_between = True
            run.data()
        for mask in (0x3FFF8000, 0x3FFFFFFF, 0x00000001):
            run.write_rows(profile_index, engine, Profile(full_loads(), rng).rows[engine], mask=mask)
        run.switch(profile_index)
        run.data()

    for engine in (0, 3, 7):
        for count in (1, 2, 3):
            run.drain(extra=50)
            run.core_reset(keep_tables=True)
            run.configure(1, Profile(full_loads(), rng))
            three_writes(1, engine, count)
    run.configure(2, Profile(full_loads(), rng))
    run.wait_cycles(SETTLE)
    for engine in (4, 7):
        for count in (1, 2, 3):
            run.drain(extra=50)
            run.core_reset(keep_tables=True)
            three_writes(2, engine, count)

    # Coefficient bursts, on a seed of their own that gives back-to-back
    # unaligned writes to one engine
    run.drain(extra=50)
    run.core_reset(keep_tables=True)
    run.rng = random.Random(31212)
    config_burst(run)
    return run


def run_errors():
    run = Run("errors", 505)
    rng = run.rng
    first = Profile(random_loads(rng), rng)
    zero = Profile(random_loads(rng), rng)
    spare = Profile(random_loads(rng), rng)
    rolloff = Profile(random_loads(rng, 0.0)[:200] + [0] * 40, rng)
    setup(run, {1: first, 0: zero, 3: rolloff})
    run.data()
    run.data()
    run.lane_status(LANE_FRAMING | LANE_CONFIG | LANE_BIST, 0)

    def settle_and_check(value):
        run.drain(extra=100)
        run.lane_status(LANE_FRAMING | LANE_CONFIG | LANE_BIST, value)

    def quiet_reset():
        run.drain(extra=50)
        run.core_reset(keep_tables=True)
        run.wait_cycles(40)

    # Short data packet
    words = run.symbol_words()
    run.data(words=words, length=len(words) - 3)
    run.drain()
    run.data()
    run.data()
    settle_and_check(LANE_FRAMING)

    # Long data packet, after a reset that clears the flags; profile 0 is
    # active, and the extra words come late and with gaps
    quiet_reset()
    run.lane_status(LANE_FRAMING | LANE_CONFIG | LANE_BIST, 0)
    words = run.symbol_words()
    run.data(words=words, length=len(words) + 4, idles=[0] * len(words) + [40, 0, 2, 3])
    run.drain()
    run.data()
    settle_and_check(LANE_FRAMING)

    # One extra word only, which is also the packet's in_last, in a profile
    # whose top tones carry no bits
    quiet_reset()
    run.switch(3)
    words = run.symbol_words()
    run.data(words=words, length=len(words) + 1)
    run.drain()
    run.data()
    settle_and_check(LANE_FRAMING)

    # Unknown opcode
    quiet_reset()
    run.configuration([(0x7 << 60) | (2 << 56) | 0x3, rng.getrandbits(64), rng.getrandbits(64)])
    run.drain()
    run.data()
    settle_and_check(LANE_CONFIG)

    # Coefficient and bit-allocation writes to the active profile are dropped
    quiet_reset()
    run.write_rows(0, 2, spare.rows[2], mask=0x0000F00F)
    run.write_allocation(0, spare, mask=0x3)
    run.drain()
    run.data()
    settle_and_check(LANE_CONFIG)

    # Short configuration packet: the missing rows are written as zero
    quiet_reset()
    header = run.header(1, 1, 5, 0x000001F0)
    run.configuration([header] + spare.rows[5][4:7])
    run.switch(1)
    run.drain()
    run.data()
    run.data()
    settle_and_check(LANE_FRAMING)

    # Long configuration packet
    quiet_reset()
    header = run.header(2, 2, 0, 0x3FFFFFFF)
    run.configuration([header] + [w | (rng.getrandbits(32) << 32) for w in spare.allocation]
                      + [rng.getrandbits(64), rng.getrandbits(64)])
    for engine in range(ENGINES):
        run.write_rows(2, engine, spare.rows[engine])
    run.switch(2)
    run.drain()
    run.data()
    run.data()
    settle_and_check(LANE_FRAMING)

    # A switch with one word too many still switches
    quiet_reset()
    run.configuration([run.header(3, 1), rng.getrandbits(64)])
    run.drain()
    run.data()
    settle_and_check(LANE_FRAMING)

    # Writes with an empty mask are one word long; the coefficient write
    # still takes its slot
    quiet_reset()
    run.configuration([run.header(1, 3, 6, 0), rng.getrandbits(64)])
    run.drain()
    run.data()
    settle_and_check(LANE_FRAMING)
    quiet_reset()
    run.configuration([run.header(2, 3, 0, 0), rng.getrandbits(64)])
    run.drain()
    run.data()
    settle_and_check(LANE_FRAMING)

    # Both flags, then traffic still correct
    run.configuration([(0xC << 60) | (1 << 56)])
    words = run.symbol_words()
    run.drain()
    run.data(words=words, length=len(words) - 1)
    run.drain()
    run.data()
    run.data()
    settle_and_check(LANE_FRAMING | LANE_CONFIG)
    return run


def run_reset_core():
    run = Run("reset_core", 606)
    rng = run.rng
    first = Profile(full_loads(), rng)
    zero = Profile(random_loads(rng), rng)

    def fresh():
        setup(run, {1: first, 0: zero})

    fresh()
    for _ in range(4):
        run.data()

    # Mid-traffic at the minimum length, the next word offered during reset
    cut = len(run.words) + 45
    for _ in range(8):
        run.data()
    trigger_at(run, cut, lambda: run.core_reset(trigger_delay=7, offer_during=True))
    fresh()
    for _ in range(5):
        run.data()

    # Next word offered in the first cycle after the reset ends
    cut = len(run.words) + 20
    for _ in range(6):
        run.data()
    trigger_at(run, cut, lambda: run.core_reset(trigger_delay=rng.randint(0, 29)))
    fresh()
    for _ in range(4):
        run.data()

    # Resets from random points of traffic, inside configuration too
    for _ in range(3):
        start = len(run.words)
        for _ in range(3):
            run.data()
        run.write_rows(2, rng.randint(0, 7), first.rows[0], mask=rng.getrandbits(30) | 1)
        run.data()
        run.data()
        cut = rng.randint(start, len(run.words) - 1)
        trigger_at(run, cut, lambda: run.core_reset(trigger_delay=rng.randint(0, 60),
                                                    offer_during=rng.random() < 0.5))
        fresh()
        for _ in range(3):
            run.data()

    # Reset while read-out is streaming
    run.drain()
    run.data()
    run.data()
    run.wait_output(len(run.symbols) - 2, 12)
    run.core_reset()
    fresh()
    run.data()

    # Quiet reset keeps the tables and returns to profile 0
    run.drain(extra=50)
    run.core_reset(keep_tables=True)
    for _ in range(3):
        run.data()

    # In test mode the reset bypasses the synchronizer, then the lane runs
    # again in func mode
    run.drain(extra=50)
    run.mode_reset(test_mode=False)
    run.tap_write(IR_SCAN_MODE, 1, 1)
    run.mode_reset(test_mode=True)
    run.tap_write(IR_SCAN_MODE, 1, 0)
    run.switch(1)
    for _ in range(3):
        run.data()
    return run


def trigger_at(run, word, add_events):
    """Adds events whose trigger is an earlier word of the stream."""
    count = len(run.events)
    add_events()
    for index in range(count, len(run.events)):
        event = list(run.events[index])
        event[1] = word
        run.events[index] = tuple(event)
    # The bench takes the events in trigger order.
    run.events.sort(key=lambda item: item[1])


def run_reset_tap():
    run = Run("reset_tap", 707)
    rng = run.rng
    first = Profile(full_loads(), rng)

    def fresh():
        setup(run, {1: first})

    fresh()
    run.data()

    # TAP reset in the middle of a status read, with traffic running
    run.event(KIND_TAP_ABORT, hold=False, arg=IR_LANE_STATUS, length=2)
    for _ in range(14):
        run.data()

    # Both resets together in mid-traffic
    cut = len(run.words) + 70
    for _ in range(6):
        run.data()
    trigger_at(run, cut, lambda: run.event(KIND_BOTH_RESET, hold=len(run.words), arg=RESET_CYCLES,
                                           value=len(run.words)))
    run.after_core_reset(keep_tables=False)
    fresh()
    run.data()
    run.data()

    # A long core reset; the TAP reads the core's status as zero meanwhile
    run.drain()
    run.core_reset(cycles=1500, overlap=True)
    run.lane_status(0xF, 0)
    fresh()
    run.data()
    run.data()

    # Resets in each cycle of the MBIST request crossing
    for delay in (0, 1, 2, 3, 4, 6, 9, 11, 12, 13, 14, 15):
        run.drain()
        run.event(KIND_XFER_RESET, flags=4, arg=delay)
        run.poll_lane(LANE_BIST, 0)
        run.bist_done()
        fresh()
        run.data()
        run.data()
    for delay in (0, 1, 2, 3, 12):
        run.drain()
        run.event(KIND_XFER_RESET, flags=2, arg=delay, value=len(run.words))
        run.after_core_reset(keep_tables=False)
        run.poll_mbist()
        run.tap_write(IR_MBIST_RUN, 1, 0)
        run.bist_done()
        fresh()
        run.data()
        run.data()
    return run


def run_park():
    run = Run("park", 808)
    rng = run.rng
    setup(run, {1: Profile(random_loads(rng), rng)})

    # Not parked while symbols are in flight
    run.lane_status(LANE_PARKED, 0, hold=False)
    for _ in range(3):
        run.data()
    run.wait_parked()
    run.lane_status(0xF, LANE_PARKED)
    run.data()
    run.data()

    # Wake in the first cycle after parking and in each of the next few
    for after in range(6):
        run.wait_parked(after=after)
        run.data()
        run.data(idles=[rng.randint(0, 2) for _ in range(run.packet_words())])
    return run


def bist_from_parked(run, flags=0, before_clear=None):
    run.wait_parked()
    run.lane_status(0xF, LANE_PARKED)
    run.tap_write(IR_MBIST_RUN, 1, 1)
    run.lane_status(LANE_BIST | LANE_FRAMING | LANE_CONFIG, LANE_BIST)
    run.tap_scan(IR_MBIST_STATUS, 34, mask=1, value=0)
    run.poll_mbist(flags=flags)
    if before_clear is None:
        run.tap_write(IR_MBIST_RUN, 1, 0)
    else:
        before_clear()
    run.poll_lane(LANE_BIST, 0)
    run.tap_scan(IR_MBIST_STATUS, 34, mask=1, value=0)
    run.bist_done()


def run_mbist():
    run = Run("mbist", 909)
    rng = run.rng
    first = Profile(full_loads(), rng)
    second = Profile(random_loads(rng), rng)
    setup(run, {1: first})
    run.data()
    run.data()

    bist_from_parked(run)
    setup(run, {1: first, 2: second})
    for _ in range(3):
        run.data()

    # Request in the middle of a slow packet: the packet completes, then the run
    run.switch(2)
    words = run.symbol_words()
    idles = [0, 0] + [45] * (len(words) - 2)
    trigger = len(run.words) + 2
    run.data(words=words, idles=idles)

    def request():
        run.tap_write(IR_MBIST_RUN, 1, 1, hold=False)
        run.poll_mbist(hold=False)
        run.tap_write(IR_MBIST_RUN, 1, 0, hold=False)

    trigger_at(run, trigger, request)
    run.bist_done()
    setup(run, {3: second, 1: first})
    run.switch(3)
    run.data()
    run.data()
    run.switch(1)
    run.data()
    return run


def run_mbist_fault():
    run = Run("mbist_fault", 1010)

    # Status captured while rst_n falls, at offsets from the TCK edge that
    # enters Capture-DR; the request is kept, so each reset is followed by a
    # new run. The request is then cleared with a capture right behind it.
    def captures():
        for offset_ps in (-15000, 5000, 12000, 19000):
            run.status_across_reset(offset_ps)
            run.poll_mbist(flags=1)
        run.status_across_clear()

    bist_from_parked(run, flags=1, before_clear=captures)
    return run


def run_tap():
    run = Run("tap", 1111)
    run.tap_scan(IR_KEEP, 32, mask=0xFFFFFFFF, value=IDCODE)
    pattern = 0xA5C3
    bypass = (pattern << 1) & 0xFFFF
    run.tap_scan(IR_BYPASS, 16, din=pattern, mask=0xFFFF, value=bypass)
    for code in (0x0, 0x6, 0x7, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE):
        run.tap_scan(code, 16, din=pattern ^ code, mask=0xFFFF, value=((pattern ^ code) << 1) & 0xFFFF)
    run.tap_scan(IR_IDCODE, 32, mask=0xFFFFFFFF, value=IDCODE)
    run.tap_scan(IR_SCAN_MODE, 1, din=1, mask=1, value=0)
    run.tap_scan(IR_SCAN_MODE, 1, din=0, mask=1, value=1)
    run.tap_scan(IR_SCAN_MODE, 1, din=0, mask=1, value=0)
    run.tap_scan(IR_IDCODE, 32, mask=0xFFFFFFFF, value=IDCODE, pause=True)
    run.tap_scan(IR_BYPASS, 16, din=pattern, mask=0xFFFF, value=bypass, pause=True)
    run.tap_scan(IR_SCAN_MODE, 1, din=1, mask=1, value=0, pause=True)
    run.tap_scan(IR_SCAN_MODE, 2, din=0, mask=3, value=1, pause=True)
    run.tap_scan(IR_LANE_STATUS, 4, mask=LANE_FRAMING | LANE_CONFIG | LANE_BIST, value=0)
    run.tap_scan(IR_MBIST_STATUS, 34, mask=(1 << 34) - 1, value=0)
    run.event(KIND_TMS_RESET)
    run.tap_scan(IR_KEEP, 32, mask=0xFFFFFFFF, value=IDCODE)

    # Scans that leave Capture through Exit1 with no shift: a data register
    # is loaded with what it captured, and the instruction becomes 0001
    run.tap_scan(IR_SCAN_MODE, 1, din=1, mask=1, value=0)
    run.tap_scan(IR_KEEP, 0)
    run.tap_scan(IR_KEEP, 1, din=0, mask=1, value=1)
    run.tap_scan(IR_BYPASS, 8, din=0x5A, mask=0xFF, value=0xB4)
    run.tap_scan(IR_CAPTURED, 32, mask=0xFFFFFFFF, value=IDCODE)
    run.tap_scan(IR_BYPASS, 40, din=0xF0F0_1234_5, mask=(1 << 40) - 1,
                 value=(0xF0F0_1234_5 << 1) & ((1 << 40) - 1))
    return run


def run_random():
    run = Run("random", 1212)
    rng = run.rng
    profiles = {
        1: Profile(random_loads(rng), rng),
        2: Profile(full_loads(), rng, c2_zero=True),
        3: Profile(random_loads(rng, 0.4), rng),
    }
    setup(run, profiles)
    active = 1
    allowed = 2
    for _ in range(36):
        choice = rng.random()
        if choice < 0.12:
            target = rng.choice([p for p in (1, 2, 3) if p != active])
            run.switch(target)
            active = target
        elif choice < 0.2:
            target = rng.choice([p for p in (0, 1, 2, 3) if p != active])
            fresh = Profile(random_loads(rng), rng)
            if target in profiles:
                fresh = Profile(profiles[target].loads, rng)
            engine = rng.randint(0, 7)
            run.write_rows(target, engine, fresh.rows[engine], mask=rng.getrandbits(30) | 1)
        elif choice < 0.25:
            run.idle(rng.randint(1, 120))
        idles = None
        if rng.random() < 0.3:
            count = run.packet_words()
            idles = [rng.choice((0, 0, 0, 1, 2)) for _ in range(count)]
        permit = allowed > 0 and rng.random() < 0.3
        run.data(idles=idles, allow_ambiguous=permit)
        if run.symbols[-1].code == 2:
            allowed -= 1
    return run


def burst_mask(rng):
    """A coefficient write's row mask, of one of eight kinds."""
    kind = rng.choice(("full", "no29", "random_no29", "random_29", "sparse", "head", "tail", "zero"))
    full = (1 << ENGINE_TONES) - 1
    if kind == "full":
        return full
    if kind == "no29":
        return full & ~(1 << 29)
    if kind == "random_no29":
        return (rng.getrandbits(30) | 1) & ~(1 << 29)
    if kind == "random_29":
        return rng.getrandbits(30) | 1 | (1 << 29)
    if kind == "sparse":
        mask = 0
        for _ in range(rng.randint(1, 4)):
            mask |= 1 << rng.randint(0, 29)
        return mask
    if kind == "head":
        return (1 << rng.randint(1, 29)) - 1
    if kind == "tail":
        return full & ~((1 << rng.randint(1, 28)) - 1)
    return 1


def config_burst(run):
    """Coefficient writes of mixed masks to one engine or a few, between
    symbols at full load, then symbols on both written profiles. Writes to
    one engine come back to back, so both slots of the engine are often
    configuration slots whose rows start off a queue row boundary."""
    rng = run.rng
    active = Profile(full_loads(), rng, c2_zero=True)
    other = Profile(full_loads(), rng)
    setup(run, {1: active, 2: other, 3: other})
    for _ in range(rng.randint(0, 3)):
        run.held_between = True
        run.data()
    engines = rng.choice([[1], [3], [5], [7], [1, 3, 5, 7], list(range(ENGINES))])
    config_share = rng.choice([0.5, 0.7, 0.9])
    for _ in range(rng.randint(30, 50)):
        if rng.random() < config_share:
            engine = rng.choice(engines)
            fresh = Profile(full_loads(), rng)
            run.write_rows(rng.choice([2, 3]), engine, fresh.rows[engine], mask=burst_mask(rng))
        else:
            run.held_between = True
            run.data()
        run.held_between = True
    for profile in (2, 3):
        run.switch(profile)
        for _ in range(3):
            run.held_between = True
            run.data()


def run_tap_negative():
    """The tap run with one wrong expectation, which the bench must fail:
    after the IR scan with no shift it expects zero in place of IDCODE."""
    run = run_tap()
    run.name = "tap_negative"
    for index, event in enumerate(run.events):
        if event[3] == KIND_TAP_SCAN and event[6] == IR_CAPTURED:
            run.events[index] = event[:9] + (0,)
    return run


RUNS = [run_workload, run_partial, run_gaps, run_reconfig, run_errors,
        run_reset_core, run_reset_tap, run_park, run_mbist, run_mbist_fault,
        run_tap, run_random, run_tap_negative, run_full_load]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES, help="folder of the run folders")
    options = parser.parse_args()
    for builder in RUNS:
        builder().write(options.out)


if __name__ == "__main__":
    main()
