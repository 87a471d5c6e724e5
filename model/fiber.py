# Chunk SRAMs, held-word readers and co-iteration

ENTRIES = 1024


class UnloadedRead(Exception):
    pass


class ChunkSram:
    def __init__(self):
        self.words = [None] * 256

    def write_line(self, line, data):
        for word in range(4):
            self.words[(4 * line + word) & 0xFF] = data >> (64 * word) & (1 << 64) - 1

    def read(self, address):
        word = self.words[address]
        if word is None:
            raise UnloadedRead("chunk word %d read before it was loaded" % address)
        return word


class WordReader:
    def __init__(self, sram):
        self.sram = sram
        self.held_address = None
        self.held_word = 0
        self.reads = 0

    def clear(self):
        self.held_address = None

    def entry(self, index):
        address = index >> 2 & 0xFF

        # read the SRAM only for a word other than the held one
        if address != self.held_address:
            self.held_word = self.sram.read(address)
            self.held_address = address
            self.reads += 1
        return self.held_word >> (16 * (index & 3)) & 0xFFFF


class Scanner:
    def __init__(self, sram):
        self.segment = WordReader(sram)
        self.coordinate = WordReader(sram)
        self.segment_base = 0
        self.coordinate_base = 0

    def start(self, segment_base, coordinate_base):
        self.segment.clear()
        self.coordinate.clear()
        self.segment_base = segment_base
        self.coordinate_base = coordinate_base

    def fiber(self, number):
        first = self.segment.entry((self.segment_base + number) % ENTRIES)
        end = self.segment.entry((self.segment_base + number + 1) % ENTRIES)
        return [(self.coordinate.entry((self.coordinate_base + position) % ENTRIES), position)
                for position in range(first, end)]


def coiterate(fiber_a, fiber_b, union):
    """Steps of one fiber pair: (coordinate, qa, qb) for a match, None otherwise."""
    steps = []
    a = b = 0
    while a < len(fiber_a) or b < len(fiber_b):
        head_a = fiber_a[a] if a < len(fiber_a) else None
        head_b = fiber_b[b] if b < len(fiber_b) else None

        # pop the smaller head, or both when equal
        if head_a is not None and head_b is not None and head_a[0] == head_b[0]:
            steps.append((head_a[0], head_a[1], head_b[1]))
            a += 1
            b += 1
        elif head_b is None or (head_a is not None and head_a[0] < head_b[0]):
            steps.append((head_a[0], head_a[1], None) if union else None)
            a += 1
        else:
            steps.append((head_b[0], None, head_b[1]) if union else None)
            b += 1

    # count the step that pops the stops of two empty fibers
    if not steps:
        steps.append(None)
    return steps
