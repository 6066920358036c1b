"""CRC-24Q, L1S message building and the framer.

    bits = build_message(43, data_bits, preamble_index=0)
    framer = Framer()
    for bit in decoded_bits:
        message = framer.push(bit)      # Message or None

Bits are lists of 0/1, message bit 0 first.
"""

from collections import deque
from dataclasses import dataclass

PREAMBLES = (0x53, 0x9A, 0xC6)
MESSAGE_BITS = 250
CRC_BITS = 24
DATA_BITS = MESSAGE_BITS - 8 - 6 - CRC_BITS
CRC_POLYNOMIAL = 0x1864CFB
DC_REPORT_TYPES = (43, 44)


def crc24q(bits):
    """CRC-24Q of a bit sequence, first bit first, initial value 0, no final inversion."""
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL & 0xFFFFFF
    return register


def bytes_to_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def crc24q_bytes(data):
    return crc24q(bytes_to_bits(data))


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def build_message(msg_type, data_bits, preamble_index=0):
    """250-bit message: preamble, 6-bit type, 212 data bits (zero-padded), CRC-24Q."""
    data = list(data_bits)[:DATA_BITS]
    data += [0] * (DATA_BITS - len(data))
    head = int_to_bits(PREAMBLES[preamble_index], 8) + int_to_bits(msg_type, 6) + data
    return head + int_to_bits(crc24q(head), CRC_BITS)


@dataclass
class Message:
    bits: list
    inverted: int
    preamble_index: int
    msg_type: int
    bit_index: int

    @property
    def last_message_register(self):
        return self.msg_type | (self.inverted << 8) | (self.preamble_index << 9)

    @property
    def is_report(self):
        return self.msg_type in DC_REPORT_TYPES


def check_window(window):
    """Message found in a 250-bit window, as received first, then inverted; else None."""
    for inverted in (0, 1):
        bits = [bit ^ inverted for bit in window]
        preamble = bits_to_int(bits[:8])
        if preamble not in PREAMBLES:
            continue
        if crc24q(bits[:MESSAGE_BITS - CRC_BITS]) != bits_to_int(bits[MESSAGE_BITS - CRC_BITS:]):
            continue
        return Message(bits, inverted, PREAMBLES.index(preamble), bits_to_int(bits[8:14]), -1)
    return None


class Framer:
    """Sliding 250-bit framer with CRC_PASSES and LAST_MESSAGE."""

    def __init__(self):
        self.restart()
        self.crc_passes = 0
        self.last_message = 0

    def restart(self):
        self.window = deque(maxlen=MESSAGE_BITS)
        self.bits_seen = 0

    def push(self, bit):
        self.window.append(bit & 1)
        self.bits_seen += 1
        if self.bits_seen < MESSAGE_BITS:
            return None
        message = check_window(list(self.window))
        if message is None:
            return None
        message.bit_index = self.bits_seen - 1
        self.crc_passes = (self.crc_passes + 1) & 0xFFFFFFFF
        self.last_message = message.last_message_register
        return message

    def run(self, bits):
        found = []
        for bit in bits:
            message = self.push(bit)
            if message is not None:
                found.append(message)
        return found
