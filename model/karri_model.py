# Karri-CMP reference model

from dataclasses import dataclass, field
from fractions import Fraction

ROWS = 128
COLUMNS = 256
RECIP_ONE = 0x8000
EXPONENT_MAX = 7

CONTEXTS_MIN = 8
CONTEXTS_MAX = 24
CONTEXTS_DEFAULT = 8
SUM_RESET = 16
COUNT_RESET = 1
COUNT_LIMIT = 64
SUM_BITS = 22
K_MAX = 15
UNARY_LIMIT = 16

WORD_BITS = 32
ROW_WORDS_MAX = 256


# Pixel coding steps

def quantize(pixel, recip, exponent):
    if not 0 <= pixel <= 0xFFFF:
        raise ValueError(f"pixel {pixel} is not 16-bit")
    if not 0 <= recip <= RECIP_ONE:
        raise ValueError(f"reciprocal {recip:#x} is above 0x8000")
    if not 0 <= exponent <= EXPONENT_MAX:
        raise ValueError(f"exponent {exponent} is out of range")
    total = (pixel * recip + (1 << (14 + exponent))) & 0xFFFFFFFF
    return total >> (15 + exponent)


def predict(west, north, northwest):
    if northwest >= max(west, north):
        return min(west, north)
    if northwest <= min(west, north):
        return max(west, north)
    return west + north - northwest


def fold(value, prediction):
    difference = (value - prediction) & 0xFFFF
    if difference >= 0x8000:
        difference -= 0x10000
    if difference >= 0:
        return 2 * difference
    return -2 * difference - 1


def unfold(residual, prediction):
    if residual & 1:
        difference = -((residual + 1) >> 1)
    else:
        difference = residual >> 1
    return (prediction + difference) & 0xFFFF


def activity_index(activity):
    if activity < 2:
        return activity
    leading = activity.bit_length() - 1
    below = (activity >> (leading - 1)) & 1
    return 2 * leading + below


def select_context(west, north, northwest, contexts):
    activity = abs(north - northwest) + abs(west - northwest)
    return min(activity_index(activity), contexts - 1)


def rice_parameter(total, count):
    for k in range(K_MAX + 1):
        if count << k >= total:
            return k
    return K_MAX


def rice_code(residual, k):
    """Return (code, length) with the first bit of the code in the top bit."""
    unary = residual >> k
    if unary < UNARY_LIMIT:
        ones = (1 << unary) - 1
        code = (ones << (k + 1)) | (residual & ((1 << k) - 1))
        return code, unary + 1 + k
    return (0xFFFF << 16) | residual, 32


def update_context(total, count, residual):
    total += residual
    count += 1
    if count == COUNT_LIMIT:
        total >>= 1
        count = COUNT_LIMIT // 2
    if total >= 1 << SUM_BITS:
        raise OverflowError(f"context sum {total} exceeds {SUM_BITS} bits")
    return total, count


def check_contexts(contexts):
    if not CONTEXTS_MIN <= contexts <= CONTEXTS_MAX:
        raise ValueError(f"CONTEXTS {contexts} is outside {CONTEXTS_MIN}..{CONTEXTS_MAX}")


# Context table

class ContextTable:
    def __init__(self, contexts):
        check_contexts(contexts)
        self.contexts = contexts
        self.reset()

    def reset(self):
        self.sums = [SUM_RESET] * self.contexts
        self.counts = [COUNT_RESET] * self.contexts

    def parameter(self, index):
        return rice_parameter(self.sums[index], self.counts[index])

    def update(self, index, residual):
        self.sums[index], self.counts[index] = update_context(
            self.sums[index], self.counts[index], residual)


# Row packer

class RowPacker:
    def __init__(self):
        self.start_row()

    def start_row(self):
        self.words = []
        self.pending = 0
        self.pending_bits = 0

    def append(self, code, length):
        self.pending = (self.pending << length) | code
        self.pending_bits += length
        while self.pending_bits >= WORD_BITS:
            self.pending_bits -= WORD_BITS
            self.words.append(self.pending >> self.pending_bits)
            self.pending &= (1 << self.pending_bits) - 1

    def finish(self):
        if self.pending_bits:
            self.words.append(self.pending << (WORD_BITS - self.pending_bits))
        words = self.words
        self.start_row()
        return words


# Frame coder

def code_frame(pixels, classes, exponents, recips, contexts=CONTEXTS_DEFAULT,
               trace=None):
    """Code one frame of a lane and return the bank words of each row.

    pixels and classes are lists of rows, exponents holds one value a row and
    recips the eight reciprocal steps. trace, when given, is a list that
    receives one tuple (row, column, q, context, k, residual, length) a pixel.
    """
    if len(recips) != 8:
        raise ValueError("eight reciprocal steps are needed")
    if not len(pixels) == len(classes) == len(exponents):
        raise ValueError("pixels, classes and exponents differ in row count")
    table = ContextTable(contexts)
    previous = None
    rows = []
    for row, (row_pixels, row_classes) in enumerate(zip(pixels, classes)):
        width = len(row_pixels)
        if previous is None:
            previous = [0] * width
        exponent = exponents[row]
        current = []
        packer = RowPacker()
        for column in range(width):
            value = quantize(row_pixels[column], recips[row_classes[column]], exponent)

            # predict from the stored neighbours
            north = previous[column]
            west = current[column - 1] if column else 0
            northwest = previous[column - 1] if column else 0
            prediction = predict(west, north, northwest)
            residual = fold(value, prediction)

            # code with the context as it was before this pixel
            index = select_context(west, north, northwest, contexts)
            k = table.parameter(index)
            code, length = rice_code(residual, k)
            packer.append(code, length)
            table.update(index, residual)

            current.append(value)
            if trace is not None:
                trace.append((row, column, value, index, k, residual, length))
        words = packer.finish()
        if len(words) > ROW_WORDS_MAX:
            raise ValueError(f"row {row} needs {len(words)} words")
        rows.append(words)
        previous = current
    return rows


def quantize_frame(pixels, classes, exponents, recips):
    return [[quantize(pixel, recips[cls], exponents[row])
             for pixel, cls in zip(row_pixels, row_classes)]
            for row, (row_pixels, row_classes) in enumerate(zip(pixels, classes))]


# Packets and stream beats

@dataclass
class Packet:
    lane: int
    frame: int
    row: int
    exponent: int
    words: list = field(default_factory=list)
    truncated: bool = False
    sof_error: bool = False

    def header(self):
        return make_header(self.lane, self.frame, self.row, self.exponent,
                           len(self.words), self.truncated, self.sof_error)

    def beats(self):
        return packet_beats(self.header(), self.words)


def make_header(lane, frame, row, exponent, length, truncated=False, sof_error=False):
    if not 0 <= length <= ROW_WORDS_MAX:
        raise ValueError(f"payload length {length} is out of range")
    return ((lane & 0x3) << 62
            | (frame & 0xFF) << 54
            | (row & 0x7F) << 47
            | (exponent & 0x7) << 44
            | length << 35
            | int(truncated) << 34
            | int(sof_error) << 33)


def split_header(header):
    return {
        "lane": header >> 62 & 0x3,
        "frame": header >> 54 & 0xFF,
        "row": header >> 47 & 0x7F,
        "exponent": header >> 44 & 0x7,
        "length": header >> 35 & 0x1FF,
        "truncated": bool(header >> 34 & 1),
        "sof_error": bool(header >> 33 & 1),
        "spare": header & ((1 << 33) - 1),
    }


def packet_beats(header, words):
    """Return the packet as a list of (out_last, out_data)."""
    data = [header]
    for index in range(0, len(words), 2):
        high = words[index]
        low = words[index + 1] if index + 1 < len(words) else 0
        data.append(high << 32 | low)
    return [(int(position == len(data) - 1), value) for position, value in enumerate(data)]


def lane_packets(lane, frames, recips, contexts=CONTEXTS_DEFAULT, first_frame=0):
    """Code frames of one lane into packets.

    frames is a list of (pixels, classes, exponents). The frame field counts
    from first_frame, modulo 256.
    """
    packets = []
    for offset, (pixels, classes, exponents) in enumerate(frames):
        frame = (first_frame + offset) & 0xFF
        rows = code_frame(pixels, classes, exponents, recips, contexts)
        for row, words in enumerate(rows):
            packets.append(Packet(lane, frame, row, exponents[row], words))
    return packets


def stream_beats(packets):
    beats = []
    for packet in packets:
        beats.extend(packet.beats())
    return beats


# Stream decoder

class StreamError(Exception):
    pass


def parse_beats(beats):
    """Split a lane's beats into packets, checking the framing."""
    packets = []
    position = 0
    while position < len(beats):
        last, header = beats[position]
        fields = split_header(header)
        if fields["spare"]:
            raise StreamError(f"beat {position}: header bits 32:0 are not zero")
        length = fields["length"]
        if length > ROW_WORDS_MAX:
            raise StreamError(f"beat {position}: payload length {length}")
        payload_beats = (length + 1) // 2
        end = position + payload_beats
        if end >= len(beats):
            raise StreamError(f"beat {position}: packet runs past the stream")
        words = []
        for index in range(position, end + 1):
            beat_last, data = beats[index]
            if beat_last != (index == end):
                raise StreamError(f"beat {index}: out_last is {beat_last}")
            if index > position:
                words.extend([data >> 32, data & 0xFFFFFFFF])
        if length % 2:
            if words.pop():
                raise StreamError(f"beat {end}: padding word is not zero")
        packets.append(Packet(fields["lane"], fields["frame"], fields["row"],
                              fields["exponent"], words, fields["truncated"],
                              fields["sof_error"]))
        position = end + 1
    return packets


class RowReader:
    def __init__(self, words):
        self.words = words
        self.position = 0
        self.limit = len(words) * WORD_BITS

    def bit(self):
        if self.position >= self.limit:
            raise StreamError("code runs past the end of the row")
        word = self.words[self.position // WORD_BITS]
        value = word >> (WORD_BITS - 1 - self.position % WORD_BITS) & 1
        self.position += 1
        return value

    def field(self, length):
        value = 0
        for _ in range(length):
            value = value << 1 | self.bit()
        return value

    def check_padding(self):
        if self.limit - self.position >= WORD_BITS:
            raise StreamError("row carries a whole unused word")
        if self.field(self.limit - self.position):
            raise StreamError("row padding is not zero")


def decode_row(words, previous, table, contexts):
    reader = RowReader(words)
    current = []
    for column in range(len(previous)):
        north = previous[column]
        west = current[column - 1] if column else 0
        northwest = previous[column - 1] if column else 0
        prediction = predict(west, north, northwest)
        index = select_context(west, north, northwest, contexts)
        k = table.parameter(index)

        # read the unary part, then the low bits or the escape
        unary = 0
        while unary < UNARY_LIMIT and reader.bit():
            unary += 1
        if unary == UNARY_LIMIT:
            residual = reader.field(16)
        else:
            residual = unary << k | reader.field(k)

        table.update(index, residual)
        current.append(unfold(residual, prediction))
    reader.check_padding()
    return current


def decode_lane(beats, contexts=CONTEXTS_DEFAULT, columns=COLUMNS):
    """Decode a lane's beats into frames of quantized rows.

    Returns a list of frames, each a dict with the frame number and lists of
    rows, exponents and headers. A truncated row decodes as None and ends
    its frame.
    """
    frames = []
    table = ContextTable(contexts)
    previous = None
    for packet in parse_beats(beats):
        if packet.row == 0 or not frames or frames[-1]["frame"] != packet.frame:
            if packet.row != 0:
                raise StreamError(f"frame {packet.frame} starts at row {packet.row}")
            frames.append({"frame": packet.frame, "lane": packet.lane,
                           "rows": [], "exponents": [], "ended": False})
            table.reset()
            previous = [0] * columns
        frame = frames[-1]
        if frame["ended"]:
            raise StreamError(f"frame {packet.frame} continues after a truncated row")
        if packet.row != len(frame["rows"]):
            raise StreamError(f"frame {packet.frame}: row {packet.row} out of order")
        if packet.lane != frame["lane"]:
            raise StreamError(f"frame {packet.frame}: lane changes inside the frame")
        frame["exponents"].append(packet.exponent)
        if packet.truncated or packet.sof_error:
            frame["rows"].append(None)
            frame["ended"] = True
            continue
        previous = decode_row(packet.words, previous, table, contexts)
        frame["rows"].append(previous)
    return frames


def reconstruct(value, recip, exponent):
    """Return the reconstruction q * 2^(15+e) / R as an exact fraction."""
    if recip <= 0:
        raise ValueError("reconstruction needs a reciprocal above 0")
    return Fraction(value << (15 + exponent), recip)


# Rate control

@dataclass
class RateSettings:
    budget: int = 28
    e_min: int = 0
    e_max: int = 7
    descriptor_mark: int = 8
    high_mark: int = 384
    low_mark: int = 128


def rate_decision(exponent, previous_changed, length, fill, descriptors, settings):
    """Return (exponent, changed) for the row that starts now.

    length is the last closed row's length in words (0 before the first),
    fill the bank fill and descriptors the descriptor count, all as the lane
    stood in the cycle in which the row's first pixel was in its input
    register.
    """
    if previous_changed:
        target = exponent
    elif (length > settings.budget or fill > settings.high_mark
          or descriptors > settings.descriptor_mark):
        target = exponent + 1
    elif 2 * length < settings.budget and fill < settings.low_mark:
        target = exponent - 1
    else:
        target = exponent
    target = min(max(target, settings.e_min), settings.e_max)
    return target, target != exponent


class RateControl:
    def __init__(self, settings=None):
        self.settings = settings or RateSettings()
        self.exponent = 0
        self.changed = False

    def decide(self, length, fill, descriptors):
        self.exponent, self.changed = rate_decision(
            self.exponent, self.changed, length, fill, descriptors, self.settings)
        return self.exponent
