# =============================================================================
# band_decoder.py : decoder and input framing for round trips
# =============================================================================

WHITE        = 0x00000000
BLACK        = 0xFFFFFFFF
WORD_MASK    = 0xFFFFFFFF
HISTORY_ROWS = 16


class DecodeError(Exception):
    pass


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

class Configuration:

    def __init__(self, symbols, history_rows=HISTORY_ROWS):
        self.symbols = symbols
        self.history_rows = history_rows
        self.width = 256
        self.period = 1
        self.shift0 = 0
        self.shift1 = 0
        bits = (symbols - 1).bit_length()
        self.tables = {1: [(index, bits) for index in range(symbols)],
                       2: [(index, bits) for index in range(symbols)]}

    def apply(self, word):
        """Apply one configuration word. True when it changes WIDTH, which
        leaves no earlier row valid."""
        target = word >> 28
        index = (word >> 21) & 0x7F
        value = word & 0x1FFFFF
        if target == 0:
            if index == 0 and 1 <= value <= 256:
                changed = value != self.width
                self.width = value
                return changed
            elif index == 1 and 1 <= value < self.history_rows:
                self.period = value
            elif index in (2, 3) and value < 512:
                shift = value - 512 if value >= 256 else value
                if index == 2:
                    self.shift0 = shift
                else:
                    self.shift1 = shift
        elif target in (1, 2) and index < self.symbols and value >> 16 <= 16:
            self.tables[target][index] = (value & 0xFFFF, value >> 16)
        return False

    def code_map(self, target):
        codes = {}
        for symbol, (code, length) in enumerate(self.tables[target]):
            if length == 0:
                continue
            key = (length, code & ((1 << length) - 1))
            if key in codes:
                raise DecodeError(f"table {target} repeats a code")
            codes[key] = symbol
        return codes


# -----------------------------------------------------------------------------
# Input framing
# -----------------------------------------------------------------------------

def input_planes(transfers, symbols=32, history_rows=HISTORY_ROWS):
    """Return the planes as rows of words after padding and cutting, and the
    configuration words applied between planes as (plane, words) pairs."""
    configuration = Configuration(symbols, history_rows)
    planes = []
    packets = []
    packet = None
    plane = None
    row = None
    dropping = False

    for data, config, band_start, row_end, plane_end in transfers:

        # Each word between planes is applied as it arrives, so a packet cut
        # short by a pixel word keeps the words before that pixel word.
        if config:
            if plane is None:
                if packet is None:
                    packet = []
                    packets.append((len(planes), packet))
                packet.append(data)
                configuration.apply(data)
            if row_end:
                packet = None
            continue
        packet = None

        if dropping:
            if row_end or plane_end:
                dropping = False
            if plane_end:
                planes.append(plane)
                plane = None
            continue

        if plane is None:
            plane = []
            row = []
        row.append(data)
        width = configuration.width
        if row_end or plane_end or len(row) == width:
            if len(row) == width and not (row_end or plane_end):
                dropping = True
            row.extend([WHITE] * (width - len(row)))
            plane.append(row)
            row = []
            if plane_end:
                planes.append(plane)
                plane = None
    return planes, packets


# -----------------------------------------------------------------------------
# Bit reader
# -----------------------------------------------------------------------------

class BitReader:

    def __init__(self, words):
        self.words = words
        self.position = 0

    def bit(self):
        index = self.position >> 5
        if index >= len(self.words):
            raise DecodeError("stream ends inside a token")
        offset = self.position & 31
        self.position += 1
        return (self.words[index] >> (31 - offset)) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def symbol(self, codes):
        value = 0
        for length in range(1, 17):
            value = (value << 1) | self.bit()
            if (length, value) in codes:
                return codes[(length, value)]
        raise DecodeError("no code matches")


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

def split_planes(output):
    streams = []
    current = []
    for data, last in output:
        current.append(data)
        if last:
            streams.append(current)
            current = []
    if current:
        raise DecodeError("output ends without tlast")
    return streams


def decode(output, packets, symbols=32, history_rows=HISTORY_ROWS):
    """Rebuild every plane from the output words (data, tlast) and the
    configuration words applied between planes."""
    configuration = Configuration(symbols, history_rows)
    schedule = {}
    for plane, words in packets:
        schedule.setdefault(plane, []).extend(words)

    rows = []
    first_valid = 0
    planes = []
    for plane, words in enumerate(split_planes(output)):
        for word in schedule.get(plane, []):
            if configuration.apply(word):
                first_valid = len(rows)
        first_row = len(rows)
        decode_plane(BitReader(words), configuration, rows, first_valid)
        planes.append(rows[first_row:])
    return planes


def decode_plane(reader, configuration, rows, first_valid):
    width = configuration.width
    last = configuration.symbols - 1
    length_codes = configuration.code_map(1)
    offset_codes = configuration.code_map(2)
    row = []

    def read_length():
        symbol = reader.symbol(length_codes)
        if symbol == last:
            return reader.bits(8) + 1
        return symbol + 1

    while True:
        if reader.bit() == 0:
            row.append(reader.bits(32))
        elif reader.bit() == 0:
            length = read_length()
            distance, shift = read_offset(reader, configuration, offset_codes)
            reference = len(rows) - distance
            if reference < first_valid:
                raise DecodeError("copy from a row that is not valid")
            source = rows[reference]
            if len(row) + length > width:
                raise DecodeError("copy crosses a row end")
            for _ in range(length):
                row.append(window(source, len(row), shift, width))
        elif reader.bit() == 0:
            length = read_length()
            if len(row) + length > width:
                raise DecodeError("run crosses a row end")
            row.extend([WHITE] * length)
        elif reader.bit() == 0:
            length = read_length()
            if len(row) + length > width:
                raise DecodeError("run crosses a row end")
            row.extend([BLACK] * length)
        else:
            if row:
                raise DecodeError("plane ends inside a row")
            tail = reader.position & 31
            if tail and reader.bits(32 - tail):
                raise DecodeError("padding is not zero")
            if reader.position != 32 * len(reader.words):
                raise DecodeError("words follow the end of the plane")
            return

        if len(row) == width:
            rows.append(row)
            row = []


def read_offset(reader, configuration, codes):
    last = configuration.symbols - 1
    symbol = reader.symbol(codes)
    if symbol == 0:
        return configuration.period, configuration.shift0
    if symbol == 1:
        return configuration.period, configuration.shift1
    distance = 3 if reader.bit() else 1
    negative = reader.bit()
    magnitude = reader.bits(8) if symbol == last else symbol - 2
    step = -magnitude if negative else magnitude
    return distance, 32 * step


def window(source, column, shift, width):
    start = 32 * column + shift
    step, fraction = start >> 5, start & 31

    def word_at(index):
        return source[index] if 0 <= index < width else WHITE

    value = word_at(step) | word_at(step + 1) << 32
    return (value >> fraction) & WORD_MASK


def round_trip(transfers, output, symbols=32, history_rows=HISTORY_ROWS):
    """True when the output decodes to the framed input pixels."""
    planes, packets = input_planes(transfers, symbols, history_rows)
    try:
        return decode(output, packets, symbols, history_rows) == planes
    except DecodeError:
        return False
