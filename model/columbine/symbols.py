"""Symbol selection: epoch parity search, running mean of |prompt| and the 3-bit quantizer.

    selector = SymbolSelector()
    for dump in dumps:
        code = selector.push(dump.epoch, dump.prompt_i)    # 3-bit code or None

selector.parity is SYMBOL_PARITY. restart() is DEC_RESTART.
"""

EPOCHS_PER_DECISION = 100


def quantize(symbol, mean):
    """3-bit code of a soft symbol against the running mean m."""
    magnitude = abs(symbol)
    if magnitude >= mean + (mean >> 1):
        level = 3
    elif magnitude >= mean:
        level = 2
    elif magnitude >= mean >> 1:
        level = 1
    else:
        level = 0
    return 4 + level if symbol >= 0 else 3 - level


class SymbolSelector:
    """Prompt sums of one channel in, soft symbol codes out."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.parity = 0
        self.mean = 0
        self.changes = [0, 0]
        self.previous = None

    def push(self, epoch, prompt):
        """Steps 1 to 4 for dump e = epoch with prompt sum x_e; returns a symbol code or None."""
        previous = self.previous
        if previous is not None and (prompt < 0) != (previous < 0):
            self.changes[epoch & 1] += 1

        self.mean = self.mean + ((abs(prompt) - self.mean) >> 4)

        code = None
        if (epoch & 1) != self.parity and previous is not None:
            code = quantize(previous + prompt, self.mean)

        if (epoch + 1) % EPOCHS_PER_DECISION == 0:
            self.parity = 1 if self.changes[1] > self.changes[0] else 0
            self.changes = [0, 0]

        self.previous = prompt
        return code

    def run(self, dumps):
        codes = []
        for dump in dumps:
            code = self.push(dump.epoch, dump.prompt_i)
            if code is not None:
                codes.append(code)
        return codes
