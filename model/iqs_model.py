# ----------------------------------------------------------------------------
# iqs_model.py : bit-exact reference model of the serializer
# ----------------------------------------------------------------------------

import math
import zlib

ID_BASE = 0x4951_5300
PHASES = 16
ONE = 0x1000

FRAME_DATA = 1
FRAME_RESTART = 2

SYM_ACK = 0x4000
SYM_NAK = 0x8000
SYM_CREDIT = 0xC000
SYM_RSTACK = 0xE000


def rstack(epoch, credit):
    return SYM_RSTACK | ((epoch & 1) << 12) | (credit & 0xFF)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def payload_beats(blocks):
    return math.ceil(148 * blocks / 16)


def packet_words(blocks):
    return math.ceil(148 * blocks / 64)


def frame_length(blocks):
    return payload_beats(blocks) + 4


def ring_words(blocks):
    return math.ceil(frame_length(blocks) / 4)


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------

class Resampler:
    def __init__(self, coef, step, taps):
        self.coef = coef
        self.step = max(step & 0xFFFF, ONE)
        self.taps = taps
        self.line_i = [0] * taps
        self.line_q = [0] * taps
        self.pos = 0

    def filter(self, line, phase):
        acc = sum(self.coef[phase][k] * line[k] for k in range(self.taps))
        return sat16((acc + 1024) >> 11)

    def push(self, sample_i, sample_q):
        self.line_i = [sample_i] + self.line_i[:-1]
        self.line_q = [sample_q] + self.line_q[:-1]
        if self.pos < ONE:
            phase = (self.pos >> 8) & 0xF
            self.pos = self.pos + self.step - ONE
            return self.filter(self.line_i, phase), self.filter(self.line_q, phase)
        self.pos -= ONE
        return None


# ----------------------------------------------------------------------------
# Compressor and packer
# ----------------------------------------------------------------------------

def block_exponent(values):
    for exponent in range(8):
        if all(-256 <= (v >> exponent) <= 255 for v in values):
            return exponent
    return 7


def compress(samples):
    """Eight (I, Q) pairs to one 148-bit block."""
    assert len(samples) == 8
    exponent = block_exponent([v for pair in samples for v in pair])
    block = exponent
    for k, (value_i, value_q) in enumerate(samples):
        block |= ((value_i >> exponent) & 0x1FF) << (4 + 18 * k)
        block |= ((value_q >> exponent) & 0x1FF) << (13 + 18 * k)
    return block


def pack(blocks):
    """B blocks to the packet's payload beats (16 bits each)."""
    bits = 0
    for index, block in enumerate(blocks):
        bits |= block << (148 * index)
    return [(bits >> (16 * j)) & 0xFFFF for j in range(payload_beats(len(blocks)))]


def pack_words(blocks):
    bits = 0
    for index, block in enumerate(blocks):
        bits |= block << (148 * index)
    return [(bits >> (64 * j)) & (2**64 - 1) for j in range(packet_words(len(blocks)))]


# ----------------------------------------------------------------------------
# Carrier stream
# ----------------------------------------------------------------------------

def carrier_stream(samples, coef, step, blocks, taps):
    """Packets of one carrier from its input samples.

    Returns a list of (payload beats, input samples needed to close the
    packet). The resampler starts from its reset state.
    """
    resampler = Resampler(coef, step, taps)
    outputs = []
    block_list = []
    packets = []
    for count, (sample_i, sample_q) in enumerate(samples, start=1):
        result = resampler.push(sample_i, sample_q)
        if result is None:
            continue
        outputs.append(result)
        if len(outputs) == 8:
            block_list.append(compress(outputs))
            outputs = []
            if len(block_list) == blocks:
                packets.append((pack(block_list), count))
                block_list = []
    return packets


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def crc32_beats(beats):
    data = bytearray()
    for beat in beats:
        data += bytes((beat & 0xFF, beat >> 8))
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def data_frame(carrier, blocks, seq, count, payload):
    assert len(payload) == payload_beats(blocks)
    beats = [(FRAME_DATA << 14) | (carrier << 12) | (blocks << 8) | (seq & 0xFF),
             (payload_beats(blocks) << 8) | (count & 0xFF)] + list(payload)
    crc = crc32_beats(beats)
    return beats + [crc & 0xFFFF, crc >> 16]


def restart_frame(epoch):
    beats = [(FRAME_RESTART << 14) | (epoch & 1), 0]
    crc = crc32_beats(beats)
    return beats + [crc & 0xFFFF, crc >> 16]


# ----------------------------------------------------------------------------
# Coefficient table
# ----------------------------------------------------------------------------

def coefficient_table(taps):
    """Windowed-sinc fractional-delay filters, one per phase.

    Phases 14 and 15 hold large gains instead, so saturation and every
    block exponent are reached with moderate inputs.
    """
    table = []
    centre = (taps - 1) / 2
    for phase in range(PHASES):
        if phase >= 14:
            sign = 1 if phase == 14 else -1
            row = [sign * (2047 - 301 * k) if k % 2 == 0 else -sign * (1500 - 97 * k)
                   for k in range(taps)]
        else:
            delay = (phase + 0.37) / PHASES
            weights = []
            for k in range(taps):
                t = k - centre - delay
                sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
                window = 0.54 + 0.46 * math.cos(math.pi * (k - centre) / (taps / 2 + 0.5))
                weights.append(sinc * window)
            scale = 1900 / sum(weights)
            row = [int(round(w * scale)) for w in weights]
        table.append([max(-2048, min(2047, c)) for c in row])
    return table


def coefficient_word(table, phase, tap):
    return table[phase][tap] & 0xFFF
