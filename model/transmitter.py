import numpy as np

from model import rs, trellis

DVBS = 0
DSS = 1
SYNC_BYTE = 0x47
GROUP_SYNC_BYTE = 0xB8
DSS_SYNC_DEFAULT = 0x1D
BRANCHES = 12
CELL = 17
INTERLEAVER_DELAY = (BRANCHES - 1) * CELL * BRANCHES  # 2244 bytes end to end

# Uniform 3-bit quantizer, thresholds at multiples of 2/7 of the signal amplitude. A noiseless
# symbol lands on level 0 or 7, which keeps the node test's metric growth low on the right
# hypothesis. A step of 0.4 decodes slightly better but lifts the right hypothesis into the
# range of the wrong ones at the punctured rates.
QUANTIZER_STEP = 2.0 / 7.0


class Standard:
    def __init__(self, std):
        self.std = std
        if std == DVBS:
            self.packet = 188
            self.codeword = 204
            self.superframe = 1632
            self.codewords_per_superframe = 8
        else:
            self.packet = 130
            self.codeword = 146
            self.superframe = 876
            self.codewords_per_superframe = 6


STANDARDS = {DVBS: Standard(DVBS), DSS: Standard(DSS)}


# ENERGY DISPERSAL

def prbs_group():
    """PRBS bytes for one group of eight packets, 8 * 188 - 1 bytes after the first sync byte."""
    register = [1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0]  # r1 .. r15
    out = np.zeros(8 * 188 - 1, dtype=np.int64)
    for index in range(len(out)):
        value = 0
        for _ in range(8):
            bit = register[13] ^ register[14]
            register = [bit] + register[:-1]
            value = (value << 1) | bit
        out[index] = value
    return out


PRBS_GROUP = prbs_group()


def disperse(packets, first_number):
    """Energy dispersal of DVB-S packets (rows of 188 bytes), packet numbers from first_number."""
    packets = np.array(packets, dtype=np.int64)
    for row in range(len(packets)):
        place = (first_number + row) % 8
        start = place * 188
        packets[row, 1:] ^= PRBS_GROUP[start:start + 187]
        if place == 0:
            packets[row, 0] = GROUP_SYNC_BYTE
    return packets


def descramble(packet, place):
    """Inverse of the dispersal for one packet at group place 0..7; the sync byte leaves as 0x47."""
    packet = np.array(packet, dtype=np.int64)
    start = place * 188
    packet[1:] ^= PRBS_GROUP[start:start + 187]
    packet[0] = SYNC_BYTE
    return packet


# TRANSPORT PACKETS

def make_packets(std, first_number, count, seed, dss_sync=DSS_SYNC_DEFAULT):
    """Packets numbered first_number .. ; bytes 1..3 hold the number, the rest is random."""
    standard = STANDARDS[std]
    rng = np.random.default_rng(seed)
    packets = rng.integers(0, 256, size=(count, standard.packet), dtype=np.int64)
    numbers = (first_number + np.arange(count)) & 0xFFFFFF
    packets[:, 0] = SYNC_BYTE if std == DVBS else dss_sync
    packets[:, 1] = numbers >> 16
    packets[:, 2] = (numbers >> 8) & 0xFF
    packets[:, 3] = numbers & 0xFF
    return packets


# INTERLEAVER

def interleave_positions(first_channel, last_channel):
    """Interleaver-input index y of each channel byte x in [first_channel, last_channel).

    Channel byte 0 carries y = 0, the first byte of a superframe, on branch 0; branch
    j = x mod 12 is delayed j * 17 cells, so x = y + 204 * (y mod 12).
    """
    x = np.arange(first_channel, last_channel)
    branch = x % BRANCHES
    return x - CELL * BRANCHES * branch


def deinterleave_positions(first_y, last_y):
    """Channel byte x of each interleaver-input index y in [first_y, last_y)."""
    y = np.arange(first_y, last_y)
    return y + CELL * BRANCHES * (y % BRANCHES)


# CHANNEL

class Transmission:
    """Everything the model sends, and the reference it must get back."""
    pass


def quantize(amplitude):
    return np.clip(np.floor(amplitude / QUANTIZER_STEP) + 4, 0, 7).astype(np.int64)


def transmit(std, rate, phase, mapping, seed, channel_bytes, es_n0_db=None,
             start_byte=0, dss_sync=DSS_SYNC_DEFAULT, byte_errors=None, sync_override=None,
             noise_seed=None, payload_override=None, payload_column=None):
    """Builds a channel stream of about channel_bytes bytes from channel byte start_byte.

    Channel byte 0 is the start of the superframe of packet 0. Packets before packet 0 fill
    the interleaver, so the stream is steady from its first symbol. byte_errors maps a channel
    byte index to an XOR mask applied in the channel; sync_override maps a packet number to a
    sync byte that replaces the transmitted one before the RS encoder. payload_column maps a byte
    index to the value that every packet carries there, and payload_override maps (packet number,
    byte index) to the value of one packet. Both change the transport stream ahead of the
    dispersal, so the expected output carries them too.
    """
    standard = STANDARDS[std]
    pattern = trellis.PATTERNS[rate]
    n = standard.codeword
    warmup = 4
    first_channel = start_byte - warmup
    last_channel = start_byte + channel_bytes
    lowest_y = int(interleave_positions(first_channel, first_channel + BRANCHES).min())
    first_packet = int(np.floor(lowest_y / n)) - 1
    if std == DVBS:
        first_packet -= first_packet % 8
    last_packet = int(np.ceil(last_channel / n)) + 1
    count = last_packet - first_packet

    # Packets, dispersal and RS
    plain = make_packets(std, first_packet, count, seed, dss_sync)
    if payload_column:
        for index, value in payload_column.items():
            plain[:, index] = value
    if payload_override:
        for (number, index), value in payload_override.items():
            if first_packet <= number < last_packet:
                plain[number - first_packet, index] = value
    sent = disperse(plain, first_packet) if std == DVBS else plain.copy()
    if sync_override:
        for number, value in sync_override.items():
            sent[number - first_packet, 0] = value
    codewords = rs.encode(sent)
    stream = codewords.reshape(-1)
    first_y = first_packet * n

    # Interleave and corrupt
    y = interleave_positions(first_channel, last_channel)
    channel = stream[y - first_y]
    if byte_errors:
        for index, value in byte_errors.items():
            if first_channel <= index < last_channel:
                channel[index - first_channel] ^= value

    # Convolutional code and puncturing
    bits = ((channel[:, None] >> np.arange(7, -1, -1)[None, :]) & 1).reshape(-1)
    periods = len(bits) // pattern.bits
    bits = bits[:periods * pattern.bits]
    x, y_bits = trellis.encode_bits(bits)
    serial = trellis.puncture(x, y_bits, rate)

    # First code bit: the last bit at or before channel byte start_byte with the wanted phase
    first_info = 8 * warmup
    slot_of_info = first_info % pattern.bits
    period_of_info = first_info // pattern.bits
    first_slot = min(s for s, (i, _) in enumerate(pattern.order) if i >= slot_of_info)
    first_code = period_of_info * pattern.period + first_slot
    begin = first_code - ((first_code - phase) % pattern.period)
    serial = serial[begin:]
    serial = serial[:len(serial) // 2 * 2]

    # Symbols
    amplitude = 2.0 * serial - 1.0
    a = amplitude[0::2]
    b = amplitude[1::2]
    i_amp, q_amp = trellis.unmap_amplitudes(a, b, mapping)
    if es_n0_db is not None:
        sigma = 10.0 ** (-es_n0_db / 20.0)
        generator = np.random.default_rng(seed + 1000003 if noise_seed is None else noise_seed)
        noise = generator.standard_normal((len(i_amp), 2))
        i_amp = i_amp + sigma * noise[:, 0]
        q_amp = q_amp + sigma * noise[:, 1]
    symbols = np.stack([quantize(i_amp), quantize(q_amp)], axis=1)

    # Leading offset: symbols before the one carrying the first bit of the next superframe start
    superframe_start = -((-start_byte) // standard.superframe) * standard.superframe
    info = 8 * (superframe_start - first_channel)
    start_code = (info // pattern.bits) * pattern.period + min(
        s for s, (i, _) in enumerate(pattern.order) if i >= info % pattern.bits)
    offset = (start_code - begin) // 2

    result = Transmission()
    result.std = std
    result.rate = rate
    result.phase = phase
    result.mapping = mapping
    result.seed = seed
    result.es_n0_db = es_n0_db
    result.dss_sync = dss_sync
    result.symbols = symbols
    result.offset = offset
    result.first_packet = first_packet
    result.plain = plain
    result.packet_numbers = first_packet + np.arange(count)
    result.channel = channel
    result.first_channel = first_channel
    result.begin_code = begin
    return result


def expected_stream(transmission):
    """Packets from number 0 as the decoder should output them."""
    start = -transmission.first_packet
    packets = transmission.plain[start:].copy()
    if transmission.std == DVBS:
        packets[:, 0] = SYNC_BYTE
    return packets
