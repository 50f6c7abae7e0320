# ============================================================================
# thp_model.py : bit-exact reference model of the precoder lane
# ============================================================================

TONES = 240
GROUPS = 30
ENGINES = 8
ENGINE_TONES = 30
PROFILES = 4
BEATS = 30
WORD_BITS = 64

OPCODE_COEFFICIENT = 1
OPCODE_BIT_ALLOCATION = 2
OPCODE_SWITCH = 3

VALID_LOADINGS = (0, 2, 4, 6, 8)


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed_field(word, low, width):
    return wrap((word >> low) & ((1 << width) - 1), width)


def unsigned_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def complex_product(p, q):
    return (p[0] * q[0] - p[1] * q[1], p[0] * q[1] + p[1] * q[0])


def popcount(value):
    return bin(value).count("1")


def loading_bits(code):
    return code if code in VALID_LOADINGS else 0


# ----------------------------------------------------------------------------
# Coefficient row
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, word):
        self.word = word
        self.c1 = (signed_field(word, 0, 12), signed_field(word, 12, 12))
        self.c2 = (signed_field(word, 24, 12), signed_field(word, 36, 12))
        self.gain = unsigned_field(word, 48, 12)
        self.load = unsigned_field(word, 60, 4)


def pack_row(c1, c2, gain, load):
    word = c1[0] & 0xFFF
    word |= (c1[1] & 0xFFF) << 12
    word |= (c2[0] & 0xFFF) << 24
    word |= (c2[1] & 0xFFF) << 36
    word |= (gain & 0xFFF) << 48
    word |= (load & 0xF) << 60
    return word


# ----------------------------------------------------------------------------
# Bit splitting
# ----------------------------------------------------------------------------

def tone_loadings(allocation_words):
    loadings = []
    for word in allocation_words:
        for lane in range(8):
            loadings.append(loading_bits((word >> (4 * lane)) & 0xF))
    return loadings


def packet_length(loadings):
    return (sum(loadings) + WORD_BITS - 1) // WORD_BITS


def split_bits(words, loadings):
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (WORD_BITS * index)
    fields = []
    position = 0
    for bits in loadings:
        fields.append((stream >> position) & ((1 << bits) - 1))
        position += bits
    return fields


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def map_field(tone_field, bits):
    if bits == 0:
        return (0, 0)
    half = bits // 2
    index_i = (tone_field >> half) & ((1 << half) - 1)
    index_q = tone_field & ((1 << half) - 1)
    offset = (1 << half) - 1
    return (2 * index_i - offset, 2 * index_q - offset)


# ----------------------------------------------------------------------------
# Precoder
# ----------------------------------------------------------------------------

def precode_tone(point, row, history, u_previous):
    half = loading_bits(row.load) // 2
    scaled = complex_product(row.c2, history)
    v = [wrap((point[d] << 10) - (scaled[d] >> 14), 15) for d in range(2)]
    feedback = complex_product(row.c1, u_previous)
    p = [wrap(feedback[d] >> 10, 15) for d in range(2)]
    x = [wrap(v[d] - p[d], 15) for d in range(2)]
    if half == 0:
        u = (0, 0)
    else:
        u = tuple(wrap(x[d], half + 11) for d in range(2))
    y = (row.gain * u[0], row.gain * u[1])
    history_next = (y[0] >> 4, y[1] >> 4)
    output = tuple(wrap((y[d] + (1 << 11)) >> 12, 16) for d in range(2))
    return u, history_next, output


def precode_symbol(fields, rows, history):
    u_previous = (0, 0)
    outputs = []
    histories = []
    for tone in range(TONES):
        row = rows[tone]
        point = map_field(fields[tone], loading_bits(row.load))
        u, history_next, output = precode_tone(point, row, history[tone], u_previous)
        outputs.append(output)
        histories.append(history_next)
        u_previous = u
    return outputs, histories


# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

def tone_word(output):
    return (output[0] & 0xFFFF) | ((output[1] & 0xFFFF) << 16)


def beat_words(outputs):
    beats = []
    for beat in range(BEATS):
        value = 0
        for lane in range(8):
            value |= tone_word(outputs[8 * beat + lane]) << (32 * lane)
        beats.append(value)
    return beats


ZERO_HISTORY = [(0, 0)] * TONES


# ----------------------------------------------------------------------------
# Packets and lane state
# ----------------------------------------------------------------------------

class Symbol:
    """A data slot: tone fields, rows in force and profile, in stream order."""

    def __init__(self, profile, fields, rows, words_expected, words_received):
        self.profile = profile
        self.fields = fields
        self.rows = rows
        self.words_expected = words_expected
        self.words_received = words_received

    def uses_history(self):
        return any(
            (row.c2[0] or row.c2[1]) and loading_bits(row.load)
            for row in self.rows
        )


class CoefficientWrite:
    """A configuration slot on the grid."""

    def __init__(self, profile, engine, mask):
        self.profile = profile
        self.engine = engine
        self.mask = mask


class Lane:
    def __init__(self):
        self.active = 0
        self.allocation = [[None] * GROUPS for _ in range(PROFILES)]
        self.rows = [[[None] * ENGINE_TONES for _ in range(PROFILES)] for _ in range(ENGINES)]
        self.framing_error = False
        self.config_error = False

    # resets and BIST

    def core_reset(self, keep_tables=True):
        self.active = 0
        self.framing_error = False
        self.config_error = False
        if not keep_tables:
            self.forget_tables()

    def bist_run(self):
        self.forget_tables()

    def forget_tables(self):
        self.allocation = [[None] * GROUPS for _ in range(PROFILES)]
        self.rows = [[[None] * ENGINE_TONES for _ in range(PROFILES)] for _ in range(ENGINES)]

    # table access

    def loadings(self, profile):
        words = self.allocation[profile]
        if None in words:
            raise ModelError("bit allocation of profile %d not written" % profile)
        return tone_loadings(words)

    def tone_rows(self, profile):
        rows = []
        for engine in range(ENGINES):
            for tone in range(ENGINE_TONES):
                word = self.rows[engine][profile][tone]
                if word is None:
                    raise ModelError("row %d of engine %d, profile %d not written"
                                     % (tone, engine, profile))
                rows.append(Row(word))
        return rows

    def profile_uses_history(self, profile):
        return any((row.c2[0] or row.c2[1]) and loading_bits(row.load)
                   for row in self.tone_rows(profile))

    # packets

    def packet(self, words, configuration):
        """Takes one packet (its words up to in_last) and returns a slot item or None."""
        if configuration:
            return self.configuration_packet(words)
        return self.data_packet(words)

    def data_packet(self, words):
        profile = self.active
        loadings = self.loadings(profile)
        expected = packet_length(loadings)
        received = len(words)
        if received != expected:
            self.framing_error = True
        body = list(words[:expected]) + [0] * max(0, expected - received)
        fields = split_bits(body, loadings)
        return Symbol(profile, fields, self.tone_rows(profile), expected, received)

    def configuration_packet(self, words):
        header = words[0]
        opcode = unsigned_field(header, 60, 4)
        profile = unsigned_field(header, 56, 2)
        engine = unsigned_field(header, 48, 3)
        mask = unsigned_field(header, 0, 30)

        if opcode == OPCODE_SWITCH:
            if len(words) != 1:
                self.framing_error = True
            self.active = profile
            return None

        if opcode not in (OPCODE_COEFFICIENT, OPCODE_BIT_ALLOCATION):
            self.config_error = True
            return None

        if profile == self.active:
            self.config_error = True
            return None

        count = popcount(mask)
        if len(words) != 1 + count:
            self.framing_error = True
        body = list(words[1:1 + count]) + [0] * max(0, 1 + count - len(words))
        targets = [index for index in range(GROUPS) if (mask >> index) & 1]

        if opcode == OPCODE_BIT_ALLOCATION:
            for index, word in zip(targets, body):
                self.allocation[profile][index] = word & 0xFFFFFFFF
            return None

        for index, word in zip(targets, body):
            self.rows[engine][profile][index] = word
        return CoefficientWrite(profile, engine, mask)


# ----------------------------------------------------------------------------
# Symbol sequence to beats
# ----------------------------------------------------------------------------

def precode_sequence(symbols, chained):
    """Precodes symbols in order. chained[i] tells whether symbol i took the slot
    right after symbol i-1, so that its history is symbol i-1's h_next."""
    beats = []
    history_next = ZERO_HISTORY
    for index, symbol in enumerate(symbols):
        history = history_next if (index > 0 and chained[index]) else ZERO_HISTORY
        outputs, history_next = precode_symbol(symbol.fields, symbol.rows, history)
        beats.extend(beat_words(outputs))
    return beats


def split_packets(words):
    """Cuts a list of (data, cfg, last) stream words into packets."""
    packets = []
    current = []
    configuration = False
    for data, cfg, last in words:
        if not current:
            configuration = bool(cfg)
        current.append(data)
        if last:
            packets.append((current, configuration))
            current = []
    if current:
        raise ModelError("stream ends inside a packet")
    return packets
