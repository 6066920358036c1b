"""K=7 rate 1/2 encoder (171, 133 octal), Viterbi decoder and the symbol-to-bit chain.

    symbols = encode(bits)                      # 0/1 code symbols, two a bit
    codes = symbol_codes(symbols, level=3)      # 3-bit soft codes
    decoder = Viterbi(depth=48)
    bit = decoder.step(first_code, second_code)  # decoded bit of step n - D, or None

    chain = DecoderChain(depth=48, flip_symbols=2000)
    for code in codes:
        chain.push(code)                        # chain.messages, chain.bits

A 0 symbol is sent as a positive value, so its best code is 7. ``Viterbi.worst_spread`` is the
largest path-metric spread, measured on unwrapped metrics, since the last restart.
"""

from .framing import Framer

G1_MASK = 0o171
G2_MASK = 0o133
STATES = 64
METRIC_MODULUS = 256
SURVIVOR_STEPS = 256
MIN_DEPTH = 35
MAX_DEPTH = 200


def parity(value):
    return bin(value).count("1") & 1


def branch_bits(register):
    """(g1, g2) for an encoder register with u_n in bit 6 and u_(n-6) in bit 0."""
    return parity(register & G1_MASK), parity(register & G2_MASK)


def encode(bits, state=0):
    """Code symbols (g1, g2 per bit, flattened) for an input bit sequence from a start state."""
    symbols = []
    for bit in bits:
        register = ((bit & 1) << 6) | state
        symbols.extend(branch_bits(register))
        state = register >> 1
    return symbols


def symbol_codes(symbols, level=3):
    """Soft codes for code symbols: 0 goes to 4 + level, 1 to 3 - level."""
    return [3 - level if symbol else 4 + level for symbol in symbols]


def effective_depth(traceback_depth):
    return min(max(traceback_depth, MIN_DEPTH), MAX_DEPTH)


def symbol_distance(code, bit):
    return code if bit else 7 - code


def modulo_less(first, second):
    """True when metric first is smaller than second under the 8-bit modulo comparison."""
    return 1 <= (second - first) % METRIC_MODULUS <= 127


BRANCH_TABLE = [[branch_bits((((t >> 5) & 1) << 6) | (((t & 31) << 1) | x)) for x in (0, 1)]
                for t in range(STATES)]


class Viterbi:
    """64-state ACS with 8-bit modulo metrics, survivor memory and traceback of depth D."""

    def __init__(self, depth=48):
        self.depth = effective_depth(depth)
        self.survivor = [0] * (2 * SURVIVOR_STEPS)
        self.restart()

    def restart(self):
        self.metrics = [0] * STATES
        self.true_metrics = [0] * STATES
        self.decisions = []
        self.steps = 0
        self.worst_spread = 0

    def step(self, a, b):
        """One branch of soft codes (a, b); returns the decoded bit of step n - D or None."""
        metrics = [0] * STATES
        true_metrics = [0] * STATES
        decisions = 0
        for t in range(STATES):
            base = (t & 31) << 1
            candidates = []
            for x in (0, 1):
                g1, g2 = BRANCH_TABLE[t][x]
                branch = symbol_distance(a, g1) + symbol_distance(b, g2)
                candidates.append(branch)
            m0 = (self.metrics[base] + candidates[0]) % METRIC_MODULUS
            m1 = (self.metrics[base | 1] + candidates[1]) % METRIC_MODULUS
            x = 1 if 1 <= (m0 - m1) % METRIC_MODULUS <= 127 else 0
            metrics[t] = m1 if x else m0
            true_metrics[t] = self.true_metrics[base | x] + candidates[x]
            decisions |= x << t
        self.metrics = metrics
        self.true_metrics = true_metrics
        self.worst_spread = max(self.worst_spread, max(true_metrics) - min(true_metrics))

        n = self.steps
        word = 2 * (n % SURVIVOR_STEPS)
        self.survivor[word] = decisions & 0xFFFFFFFF
        self.survivor[word + 1] = decisions >> 32
        self.decisions.append(decisions)
        if len(self.decisions) > SURVIVOR_STEPS:
            self.decisions.pop(0)
        self.steps += 1
        if n < self.depth:
            return None
        return self.traceback()

    def best_state(self):
        best = 0
        for state in range(1, STATES):
            if modulo_less(self.metrics[state], self.metrics[best]):
                best = state
        return best

    def traceback(self):
        state = self.best_state()
        for back in range(self.depth):
            x = (self.decisions[-1 - back] >> state) & 1
            state = ((state & 31) << 1) | x
        return (state >> 5) & 1


class DecoderChain:
    """Branch pairing with the flip counter, the Viterbi decoder and the framer.

    A symbol is handled completely (pairing, ACS, traceback, framer) before the next one counts.
    """

    def __init__(self, depth=48, flip_symbols=2000):
        self.viterbi = Viterbi(depth)
        self.framer = Framer()
        self.flip_symbols = flip_symbols & 0xFFFF
        self.restart()

    def restart(self):
        self.viterbi.restart()
        self.framer.restart()
        self.flip_counter = 0
        self.branch_offset = 0
        self.held = None
        self.flips = 0
        self.decoded_bits = 0
        self.bits = []
        self.messages = []

    def push(self, code):
        """One 3-bit symbol code; returns the Message found on this symbol or None."""
        if self.flip_symbols:
            self.flip_counter += 1
            if self.flip_counter == self.flip_symbols:
                self.flip_counter = 0
                self.branch_offset ^= 1
                self.flips = (self.flips + 1) & 0xFFFFFFFF
                if self.held is not None:
                    self.held = code
                return None
        if self.held is None:
            self.held = code
            return None
        first, self.held = self.held, None
        bit = self.viterbi.step(first, code)
        if bit is None:
            return None
        self.bits.append(bit)
        self.decoded_bits = (self.decoded_bits + 1) & 0xFFFFFFFF
        message = self.framer.push(bit)
        if message is not None:
            self.flip_counter = 0
            self.messages.append(message)
        return message

    def run(self, codes):
        found = []
        for code in codes:
            message = self.push(code)
            if message is not None:
                found.append(message)
        return found
