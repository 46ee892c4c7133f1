# =============================================================================
# secded.py : extended Hamming code of the table words
# =============================================================================

NONE = 0
SINGLE = 1
DOUBLE = 2


def columns(count):
    """Syndrome columns 3, 5, 6, 7, 9, ... of the first count data bits."""
    result = []
    value = 3
    while len(result) < count:
        if value & (value - 1):
            result.append(value)
        value += 1
    return result


class Code:
    def __init__(self, data_bits, check_bits, check_lsb, parity_bit):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.check_lsb = check_lsb
        self.parity_bit = parity_bit
        self.columns = columns(data_bits)
        if self.columns[-1] >= 1 << check_bits:
            raise ValueError("too many data bits for %d check bits" % check_bits)

        self.data_mask = (1 << data_bits) - 1
        self.check_mask = (1 << check_bits) - 1
        self.covered = (self.data_mask
                        | self.check_mask << check_lsb
                        | 1 << parity_bit)
        self.masks = [sum(1 << i for i, column in enumerate(self.columns)
                          if column >> j & 1)
                      for j in range(check_bits)]
        self.position = {column: i for i, column in enumerate(self.columns)}

    def checks(self, data):
        return sum(((data & mask).bit_count() & 1) << j
                   for j, mask in enumerate(self.masks))

    def encode(self, data):
        data &= self.data_mask
        word = data | self.checks(data) << self.check_lsb
        return word | ((word.bit_count() & 1) << self.parity_bit)

    def syndrome(self, word):
        data = word & self.data_mask
        stored = word >> self.check_lsb & self.check_mask
        return stored ^ self.checks(data), (word & self.covered).bit_count() & 1

    def decode(self, word):
        """Return (outcome, data) with outcome NONE, SINGLE or DOUBLE."""
        data = word & self.data_mask
        syndrome, parity = self.syndrome(word)

        if not parity:
            return (NONE if syndrome == 0 else DOUBLE), data
        if syndrome & (syndrome - 1) == 0:
            return SINGLE, data
        if syndrome in self.position:
            return SINGLE, data ^ 1 << self.position[syndrome]
        return DOUBLE, data

    def flags(self, word):
        """Read detection flags of a stored word (bit 7 single, bit 6 double)."""
        outcome = self.decode(word)[0]
        return {NONE: 0x00, SINGLE: 0x80, DOUBLE: 0x40}[outcome]


# ---------------------------------------------------------------------------
# Table words
# ---------------------------------------------------------------------------

NODE = Code(data_bits=57, check_bits=6, check_lsb=57, parity_bit=63)
ADJACENCY = Code(data_bits=26, check_bits=5, check_lsb=26, parity_bit=31)

_binding_codes = {}


def binding(labels):
    """Code of a binding word holding `labels` slots (MAX_BIND_LABELS)."""
    if labels not in _binding_codes:
        _binding_codes[labels] = Code(data_bits=20 * labels + 18, check_bits=7,
                                      check_lsb=120, parity_bit=127)
    return _binding_codes[labels]
