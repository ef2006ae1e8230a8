# =============================================================================
# band_model.py : word-level reference model of the band compressor
# =============================================================================

import collections
import math

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

WHITE           = 0x00000000
BLACK           = 0xFFFFFFFF
WORD_MASK       = 0xFFFFFFFF

HISTORY_SLOTS   = 16
HISTORY_BANKS   = 8
SLOT_WORDS      = 32
INDEX_ENTRIES   = 512
STEERING_DELAY  = 5
STREAMS         = 4
SCREEN_STREAMS  = (0, 1)
HASH_STREAMS    = (2, 3)

TARGET_CONTROL  = 0
TARGET_LENGTH   = 1
TARGET_OFFSET   = 2

REGISTER_WIDTH  = 0
REGISTER_PERIOD = 1
REGISTER_SHIFT0 = 2
REGISTER_SHIFT1 = 3

CONFIG_IN_PLANE = 1 << 15
ROW_SHORT       = 1 << 16
ROW_LONG        = 1 << 17
CONFIG_ERROR    = 1 << 18
BAND_IN_PLANE   = 1 << 19
BAND_FLAGS      = (CONFIG_IN_PLANE | ROW_SHORT | ROW_LONG | CONFIG_ERROR
                   | BAND_IN_PLANE)
INPUT_HELD      = 1 << 20
IDCODE          = 0x2B4C1001

LONG_ROWS       = 32
LONG_IDCODE     = 0x0B4C2001

BIST_SETTLE     = 4
BIST_CLOSE      = 11
MARCH_STEPS     = 10
BIST_PORTS      = 2

TOKEN_KINDS = ("literal", "copy", "white", "black", "end")

Transfer = collections.namedtuple(
    "Transfer", "data config band_start row_end plane_end",
    defaults=(False, False, False, False))

Token = collections.namedtuple(
    "Token", "kind plane row column length distance shift word")

WordRecord = collections.namedtuple(
    "WordRecord",
    "plane row column word run hits reloaded reads matched tokens")


# -----------------------------------------------------------------------------
# Input hold flag
# -----------------------------------------------------------------------------

class InputHeld:
    """STATUS bit 20, stepped once a core clock cycle.

    The word-level model has no cycles, so the bit is kept apart from it. A
    step takes the port in that cycle and whether the input stage takes a
    plane-opening band-start word out of its input buffer in it.
    """

    def __init__(self):
        self.value = False

    def reset(self):
        self.value = False

    def step(self, valid, config, ready, band_take=False):
        held = valid and not config and not ready
        self.value = (self.value and not band_take) or held
        return self.value

    def status(self):
        return INPUT_HELD if self.value else 0


# -----------------------------------------------------------------------------
# Word functions
# -----------------------------------------------------------------------------

def word_hash(word):
    return ((word & 0x1FF) ^ ((word >> 9) & 0x1FF) ^ ((word >> 18) & 0x1FF)
            ^ (word >> 27))


def word_key(word):
    return (word & 0xFFFF) ^ (word >> 16)


def head_entry(row, column):
    return 0x8000 | ((row & 0x7F) << 8) | column


def hit_distance(entry, row):
    if not entry & 0x8000:
        return None
    tag = (entry >> 8) & 0x7F
    if tag == (row - 1) & 0x7F:
        return 1
    if tag == (row - 3) & 0x7F:
        return 3
    return None


def history_place(row, column, history_rows=HISTORY_SLOTS):
    """Bank and address of history word (row, column)."""
    bank = (column + row) % HISTORY_BANKS
    address = (row % history_rows) * SLOT_WORDS + column // HISTORY_BANKS
    return bank, address


def idcode(history_rows=HISTORY_SLOTS):
    return LONG_IDCODE if history_rows == LONG_ROWS else IDCODE


def bist_phases(history_rows=HISTORY_SLOTS):
    """Cycles of each phase of a BIST run, from the cycle after it is taken."""
    march = MARCH_STEPS * history_rows * SLOT_WORDS * BIST_PORTS
    return (("settle", BIST_SETTLE), ("march", march), ("close", BIST_CLOSE),
            ("head clearing", INDEX_ENTRIES))


def signed_shift(value):
    return value - 512 if value & 0x100 else value


def config_word(target, index, value):
    return (target << 28) | (index << 21) | value


def table_value(code, length):
    return (length << 16) | code


def reset_table(symbols):
    length = math.ceil(math.log2(symbols))
    return [(index, length) for index in range(symbols)]


def transfer_entry(transfer):
    return (transfer.data
            | int(transfer.plane_end) << 32
            | int(transfer.row_end) << 33
            | int(transfer.band_start) << 34
            | int(transfer.config) << 35)


def entry_transfer(entry):
    return Transfer(entry & WORD_MASK, bool(entry >> 35 & 1),
                    bool(entry >> 34 & 1), bool(entry >> 33 & 1),
                    bool(entry >> 32 & 1))


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

class Stream:
    __slots__ = ("loaded", "distance", "shift", "load_number")

    def __init__(self):
        self.loaded = False
        self.distance = 0
        self.shift = 0
        self.load_number = 0

    def offset(self):
        return (self.distance, self.shift)


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class BandModel:

    def __init__(self, symbols=32, record=False, trace=None,
                 history_rows=HISTORY_SLOTS):
        if history_rows not in (HISTORY_SLOTS, LONG_ROWS):
            raise ValueError(f"{history_rows} history rows")
        self.symbols = symbols
        self.record = record
        self.trace = trace
        self.history_rows = history_rows
        self.longest_period = history_rows - 1
        self.history = [[0] * (history_rows * SLOT_WORDS)
                        for _ in range(HISTORY_BANKS)]
        self.heads = [[0] * INDEX_ENTRIES for _ in range(2)]
        self.links = [[0] * INDEX_ENTRIES for _ in range(2)]
        self.reset()

    # Reset and BIST

    def reset(self):
        self.width = 256
        self.period = 1
        self.shift0 = 0
        self.shift1 = 0
        self.length_table = reset_table(self.symbols)
        self.offset_table = reset_table(self.symbols)
        self.status = 0

        self.plane_open = False
        self.packet = None
        self.dropping = False
        self.plane = -1
        self.row = 0
        self.column = 0
        self.row_valid = [False] * self.history_rows
        self.streams = [Stream() for _ in range(STREAMS)]
        self.results = collections.deque(maxlen=STEERING_DELAY)
        self.previous_match = None
        self.previous_granted = [False] * STREAMS
        self.open_kind = None
        self.open_start = None
        self.open_length = 0
        self.alive = {}

        self.bit_buffer = 0
        self.bit_count = 0
        self.output = []
        self.tokens = []
        self.words = []
        self.pending_tokens = []

        self.token_counts = collections.Counter()
        self.length_symbols = collections.Counter()
        self.offset_symbols = collections.Counter()
        self.reads_requested = [0] * STREAMS
        self.reads_merged = [0] * STREAMS
        self.lost_reads = [0] * STREAMS
        self.pixel_words = 0
        self.match_words = 0

        self._clear_heads()

    def bist(self):
        # March C- leaves its own data in the history and links. Neither is
        # used before it is written again, so the model keeps the old data.
        self._clear_heads()
        self.row_valid = [False] * self.history_rows

    def _clear_heads(self):
        for bank in self.heads:
            bank[:] = [0] * INDEX_ENTRIES

    # Input transfers

    def run(self, transfers):
        start = len(self.output)
        for transfer in transfers:
            self.feed(*transfer)
        return self.output[start:]

    def feed(self, data, config=False, band_start=False, row_end=False,
             plane_end=False):
        start = len(self.output)
        self._frame(data, config, band_start, row_end, plane_end)
        return self.output[start:]

    def _frame(self, data, config, band_start, row_end, plane_end):
        if config:
            if self.packet is None:
                self.packet = "drop" if self.plane_open else "apply"
                if self.plane_open:
                    self.status |= CONFIG_IN_PLANE
            if self.packet == "apply":
                self._write_config(data)
            if row_end:
                self.packet = None
            return
        self.packet = None

        if self.dropping:
            if band_start:
                self.status |= BAND_IN_PLANE
            if row_end or plane_end:
                self.dropping = False
            if plane_end:
                self._end_plane()
            return

        if not self.plane_open:
            self._open_plane(band_start)
        elif band_start:
            self.status |= BAND_IN_PLANE

        last_column = self.column == self.width - 1
        self._pixel(data)
        if row_end or plane_end:
            if not last_column:
                self.status |= ROW_SHORT
                while self.column != 0:
                    self._pixel(WHITE)
            if plane_end:
                self._end_plane()
        elif last_column:
            self.status |= ROW_LONG
            self.dropping = True

    # Configuration

    def _write_config(self, data):
        target = data >> 28
        index = (data >> 21) & 0x7F
        value = data & 0x1FFFFF
        if target == TARGET_CONTROL:
            if index == REGISTER_WIDTH and 1 <= value <= 256:
                if value != self.width:
                    self.row_valid = [False] * self.history_rows
                self.width = value
            elif index == REGISTER_PERIOD and 1 <= value <= self.longest_period:
                self.period = value
            elif index == REGISTER_SHIFT0 and value < 512:
                self.shift0 = signed_shift(value)
            elif index == REGISTER_SHIFT1 and value < 512:
                self.shift1 = signed_shift(value)
            else:
                self.status |= CONFIG_ERROR
        elif target in (TARGET_LENGTH, TARGET_OFFSET):
            length = value >> 16
            if index < self.symbols and length <= 16:
                table = (self.length_table if target == TARGET_LENGTH
                         else self.offset_table)
                table[index] = (value & 0xFFFF, length)
            else:
                self.status |= CONFIG_ERROR
        else:
            self.status |= CONFIG_ERROR

    # Framing

    def _open_plane(self, band_start):
        self.plane_open = True
        self.plane += 1
        if band_start:
            self.row = 0
            self.row_valid = [False] * self.history_rows
            self.status &= ~BAND_FLAGS
        for index, shift in zip(SCREEN_STREAMS, (self.shift0, self.shift1)):
            stream = self.streams[index]
            stream.loaded = True
            stream.distance = self.period
            stream.shift = shift
        for index in HASH_STREAMS:
            self.streams[index].loaded = False
        self.results.clear()
        self.previous_match = None

    def _end_plane(self):
        self.plane_open = False
        self._emit(Token("end", self.plane, None, None, None, None, None,
                         None))
        self.pending_tokens = []

    def _row_end(self):
        self._close_open()
        self.row_valid[self.row % self.history_rows] = True
        self.row += 1
        self.column = 0

    # One pixel word

    def _pixel(self, word):
        row = self.row
        column = self.column
        run = word in (WHITE, BLACK)
        self.pending_tokens = []
        hits = (None, None)
        reloaded = ()
        reads = {}
        matched = frozenset()

        self.pixel_words += 1
        if not run:
            self.match_words += 1
            hits = self._search(word, row, column)
            self._insert(word, row, column)
            steering = (self.results[0]
                        if len(self.results) == STEERING_DELAY
                        else frozenset())
            reloaded = self._reload(hits, steering, column)
            granted, reads = self._arbitrate(row, column, steering, reloaded)
            matched = self._match(word, row, column, granted)
            self.previous_match = (row, column)
            self.previous_granted = granted
        else:
            self.previous_match = None

        self._write_history(word, row, column)
        self._select(word, run, matched, row, column)
        self.results.append(matched)

        self.column += 1
        if self.column == self.width:
            self._row_end()
        assert len(self.pending_tokens) <= 2

        if self.record or self.trace:
            record = WordRecord(self.plane, row, column, word, run, hits,
                                reloaded, reads, matched,
                                tuple(self.pending_tokens))
            if self.record:
                self.words.append(record)
            if self.trace:
                self.trace.write(format_record(record) + "\n")

    # Hash index

    def _search(self, word, row, column):
        bank = (row + 1) % 2
        first = self.heads[bank][word_hash(word)]
        distance = hit_distance(first, row)
        if distance is None:
            return (None, None)
        tag = (first >> 8) & 0x7F
        link = self.links[bank][((tag >> 1) & 1) << 8 | (first & 0xFF)]
        hit1 = None
        if link & 0xFFFF == word_key(word):
            hit1 = (distance, first & 0xFF)
        previous = link >> 16
        hit2 = None
        previous_distance = hit_distance(previous, row)
        if previous_distance is not None:
            hit2 = (previous_distance, previous & 0xFF)
        return (hit1, hit2)

    def _insert(self, word, row, column):
        bank = row % 2
        bucket = word_hash(word)
        address = ((row >> 1) & 1) << 8 | column
        self.links[bank][address] = ((self.heads[bank][bucket] << 16)
                                     | word_key(word))
        self.heads[bank][bucket] = head_entry(row, column)

    # Candidate streams

    def _reload(self, hits, steering, column):
        reloaded = []
        for index, hit in zip(HASH_STREAMS, hits):
            if hit is None or index in steering:
                continue
            distance, hit_column = hit
            offset = (distance, 32 * (hit_column - column))
            stream = self.streams[index]
            if stream.loaded and stream.offset() == offset:
                continue
            stream.loaded = True
            stream.distance, stream.shift = offset
            stream.load_number += 1
            reloaded.append(index)
        return tuple(reloaded)

    def _arbitrate(self, row, column, steering, reloaded):
        used = [0] * HISTORY_BANKS
        used[(column + row) % HISTORY_BANKS] = 1

        requests = []
        for index, stream in enumerate(self.streams):
            if not stream.loaded:
                continue
            source = row - stream.distance
            read_column = column + ((stream.shift + 31) >> 5)
            if not 0 <= read_column < self.width:
                continue
            if index in steering and index not in reloaded:
                priority = 0
            elif index in SCREEN_STREAMS:
                priority = 1
            else:
                priority = 2
            bank, address = history_place(source, read_column,
                                          self.history_rows)
            requests.append((priority, index, bank, address))
        requests.sort()

        granted = [False] * STREAMS
        reads = {}
        issued = set()
        for priority, index, bank, address in requests:
            self.reads_requested[index] += 1
            if (bank, address) in issued:
                granted[index] = True
                self.reads_merged[index] += 1
                reads[index] = "merged"
            elif used[bank] < 2:
                used[bank] += 1
                issued.add((bank, address))
                granted[index] = True
                reads[index] = "granted"
            else:
                self.lost_reads[index] += 1
                reads[index] = "lost"
        return granted, reads

    def _history_word(self, source, column):
        bank, address = history_place(source, column, self.history_rows)
        return self.history[bank][address]

    def _write_history(self, word, row, column):
        bank, address = history_place(row, column, self.history_rows)
        self.history[bank][address] = word

    def _match(self, word, row, column, granted):
        matched = []
        for index, stream in enumerate(self.streams):
            if not stream.loaded:
                continue
            source = row - stream.distance
            if not self.row_valid[source % self.history_rows]:
                continue
            step = stream.shift >> 5
            fraction = stream.shift & 31
            trail_column = column + step
            lead_column = trail_column + 1

            if fraction == 0:
                lead = 0
                if 0 <= trail_column < self.width:
                    if not granted[index]:
                        continue
                    trail = self._history_word(source, trail_column)
                else:
                    trail = WHITE
            else:
                if 0 <= lead_column < self.width:
                    if not granted[index]:
                        continue
                    lead = self._history_word(source, lead_column)
                else:
                    lead = WHITE
                if 0 <= trail_column < self.width:
                    carried = (index in SCREEN_STREAMS
                               and self.previous_match == (row, column - 1)
                               and self.previous_granted[index])
                    if not carried:
                        continue
                    trail = self._history_word(source, trail_column)
                else:
                    trail = WHITE

            window = ((lead << 32 | trail) >> fraction) & WORD_MASK
            if window == word:
                matched.append(index)
        return frozenset(matched)

    # Selector

    def _select(self, word, run, matched, row, column):
        if run:
            kind = "black" if word == BLACK else "white"
            if self.open_kind == kind:
                self.open_length += 1
            else:
                self._close_open()
                self._open(kind, row, column)
            return

        if self.open_kind in ("white", "black"):
            self._close_open()
        if self.open_kind == "copy":
            staying = {index: state for index, state in self.alive.items()
                       if index in matched
                       and self.streams[index].load_number == state[0]}
            if staying:
                self.alive = staying
                self.open_length += 1
                return
            self._close_open()

        if matched:
            self._open("copy", row, column)
            self.alive = {index: (self.streams[index].load_number,
                                  self.streams[index].offset())
                          for index in matched}
        else:
            self._emit(Token("literal", self.plane, row, column, 1, None,
                             None, word))

    def _open(self, kind, row, column):
        self.open_kind = kind
        self.open_start = (row, column)
        self.open_length = 1

    def _close_open(self):
        if self.open_kind is None:
            return
        row, column = self.open_start
        if self.open_kind == "copy":
            distance, shift = self.alive[min(self.alive)][1]
            token = Token("copy", self.plane, row, column, self.open_length,
                          distance, shift, None)
            self.alive = {}
        else:
            token = Token(self.open_kind, self.plane, row, column,
                          self.open_length, None, None, None)
        self.open_kind = None
        self._emit(token)

    # Coder and packer

    def _emit(self, token):
        self.tokens.append(token)
        self.pending_tokens.append(token)
        self.token_counts[token.kind] += 1
        if token.kind == "literal":
            self._put(0b0, 1)
            self._put(token.word, 32)
        elif token.kind == "copy":
            self._put(0b10, 2)
            self._put_length(token.length)
            self._put_offset(token.distance, token.shift)
        elif token.kind == "white":
            self._put(0b110, 3)
            self._put_length(token.length)
        elif token.kind == "black":
            self._put(0b1110, 4)
            self._put_length(token.length)
        else:
            self._put(0b1111, 4)
            self._flush()

    def _put_symbol(self, table, symbol):
        code, length = table[symbol]
        self._put(code, length)

    def _put_length(self, length):
        last = self.symbols - 1
        if length < self.symbols:
            symbol = length - 1
        else:
            symbol = last
        self.length_symbols[symbol] += 1
        self._put_symbol(self.length_table, symbol)
        if symbol == last:
            self._put(length - 1, 8)

    def _put_offset(self, distance, shift):
        last = self.symbols - 1
        if (distance, shift) == (self.period, self.shift0):
            self.offset_symbols[0] += 1
            self._put_symbol(self.offset_table, 0)
            return
        if (distance, shift) == (self.period, self.shift1):
            self.offset_symbols[1] += 1
            self._put_symbol(self.offset_table, 1)
            return
        assert distance in (1, 3) and shift % 32 == 0
        step = shift // 32
        magnitude = abs(step)
        symbol = 2 + magnitude if magnitude < self.symbols - 3 else last
        self.offset_symbols[symbol] += 1
        self._put_symbol(self.offset_table, symbol)
        self._put(0 if distance == 1 else 1, 1)
        self._put(1 if step < 0 else 0, 1)
        if symbol == last:
            self._put(magnitude, 8)

    def _put(self, value, count):
        if count == 0:
            return
        self.bit_buffer = (self.bit_buffer << count) | (value & ((1 << count) - 1))
        self.bit_count += count
        while self.bit_count >= 32:
            self.bit_count -= 32
            self.output.append(((self.bit_buffer >> self.bit_count) & WORD_MASK,
                                False))
            self.bit_buffer &= (1 << self.bit_count) - 1

    def _flush(self):
        if self.bit_count:
            self._put(0, 32 - self.bit_count)
        data, _ = self.output[-1]
        self.output[-1] = (data, True)

    # Figures

    def history_accesses(self):
        """Reads and writes of the history macros. Every pixel word is
        written, and a merged read costs no access."""
        reads = sum(requested - merged - lost for requested, merged, lost
                    in zip(self.reads_requested, self.reads_merged,
                           self.lost_reads))
        return reads, self.pixel_words

    def summary(self):
        return {
            "pixel_words": self.pixel_words,
            "match_words": self.match_words,
            "output_words": len(self.output),
            "tokens": {kind: self.token_counts[kind] for kind in TOKEN_KINDS},
            "reads_requested": list(self.reads_requested),
            "reads_merged": list(self.reads_merged),
            "lost_reads": list(self.lost_reads),
            "status": self.status,
        }


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

def format_record(record):
    fields = [f"p{record.plane:<2d} r{record.row:<3d} c{record.column:<3d} "
              f"{record.word:08x}"]
    if record.run:
        fields.append("run")
    else:
        hits = " ".join("-" if hit is None else f"{hit[0]}:{hit[1]}"
                        for hit in record.hits)
        fields.append(f"hits {hits}")
        if record.reloaded:
            fields.append("load " + ",".join(map(str, record.reloaded)))
        reads = " ".join(f"{index}{state[0]}"
                         for index, state in sorted(record.reads.items()))
        fields.append(f"reads {reads or '-'}")
        fields.append("match " + (",".join(map(str, sorted(record.matched)))
                                  or "-"))
    for token in record.tokens:
        if token.kind == "copy":
            fields.append(f"copy({token.length},{token.distance},{token.shift})")
        elif token.kind in ("white", "black"):
            fields.append(f"{token.kind}({token.length})")
        else:
            fields.append(token.kind)
    return "  ".join(fields)
