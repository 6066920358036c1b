"""DC Report queue, region matcher and the report path that sets WAKE.

    table = [region_entry(offset=14, width=4, value=0x9, type44=False)] + [0] * 255
    path = ReportPath(table)
    path.report(message)              # framing.Message; returns "stored", "discarded" or "dropped"
    word = path.queue.read()          # QUEUE_DATA
    path.queue.pop()                  # QUEUE_POP

Queue entry slot h occupies u_msgq words 8h to 8h + 7.
"""

from .framing import MESSAGE_BITS, bits_to_int

QUEUE_ENTRIES = 64
ENTRY_WORDS = 8
TABLE_ENTRIES = 256


def entry_words(bits, inverted):
    """Eight queue words of a polarity-corrected message, bit 0 in bit 31 of word 0."""
    padded = list(bits[:MESSAGE_BITS]) + [0] * (ENTRY_WORDS * 32 - MESSAGE_BITS)
    words = [bits_to_int(padded[32 * k:32 * k + 32]) for k in range(ENTRY_WORDS)]
    words[7] |= (inverted & 1) << 5
    return words


def region_entry(offset, width, value, type44=False, condition=False, chained=False, valid=True):
    """Region table word; width is the field width in bits, 1 to 16."""
    return ((int(valid) << 31) | (int(type44) << 30) | ((offset & 0xFF) << 22)
            | (((width - 1) & 0xF) << 18) | (int(condition) << 17) | (int(chained) << 16)
            | (value & 0xFFFF))


def entry_holds(entry, bits, msg_type, previous_held):
    if not entry >> 31 & 1:
        return False
    if (44 if entry >> 30 & 1 else 43) != msg_type:
        return False
    offset = entry >> 22 & 0xFF
    width = (entry >> 18 & 0xF) + 1
    if offset + width > MESSAGE_BITS:
        return False
    if entry >> 16 & 1 and not previous_held:
        return False
    return bits_to_int(bits[offset:offset + width]) == entry & 0xFFFF


def match_report(table, bits, msg_type):
    """Lowest holding entry without CONDITION, or None when the report does not match."""
    previous_held = False
    match = None
    for index in range(TABLE_ENTRIES):
        entry = table[index] if index < len(table) else 0
        held = entry_holds(entry, bits, msg_type, previous_held)
        if held and match is None and not entry >> 17 & 1:
            match = index
        previous_held = held
    return match


class MessageQueue:
    """64-entry queue with LOCKED, discards from an unlocked head and drops at a locked one."""

    def __init__(self):
        self.memory = [0] * (QUEUE_ENTRIES * ENTRY_WORDS)
        self.head = 0
        self.count = 0
        self.locked = False
        self.read_word = 0
        self.discards = 0
        self.drops = 0
        self.loss = False

    @property
    def full(self):
        return self.count == QUEUE_ENTRIES

    def status(self):
        """QUEUE_STATUS register value."""
        return self.count | (self.head << 8) | (int(self.locked) << 16)

    def arrive(self, bits, inverted):
        if self.full:
            self.loss = True
            if self.locked:
                self.drops = (self.drops + 1) & 0xFFFFFFFF
                return "dropped"
            self.head = (self.head + 1) % QUEUE_ENTRIES
            self.count -= 1
            self.discards = (self.discards + 1) & 0xFFFFFFFF
            outcome = "discarded"
        else:
            outcome = "stored"
        slot = (self.head + self.count) % QUEUE_ENTRIES
        self.memory[slot * ENTRY_WORDS:(slot + 1) * ENTRY_WORDS] = entry_words(bits, inverted)
        self.count += 1
        return outcome

    def pop(self):
        if self.count:
            self.head = (self.head + 1) % QUEUE_ENTRIES
            self.count -= 1
            self.read_word = 0
        self.locked = False

    def read(self):
        """QUEUE_DATA: next word of the oldest entry, or 0 when empty."""
        if not self.count:
            return 0
        word = self.memory[self.head * ENTRY_WORDS + self.read_word]
        self.read_word = (self.read_word + 1) % ENTRY_WORDS
        self.locked = True
        return word


class ReportPath:
    """Matcher, queue, MATCH and WAKE for the messages that the framer finds."""

    def __init__(self, table):
        self.table = list(table)
        self.queue = MessageQueue()
        self.match = 0
        self.wake = False

    def report(self, message):
        """Handle one framer message; returns the queue outcome, or None for other types."""
        if not message.is_report:
            return None
        matched = match_report(self.table, message.bits, message.msg_type)
        outcome = self.queue.arrive(message.bits, message.inverted)
        if matched is not None:
            self.match = matched | (1 << 31)
            self.wake = True
        return outcome
