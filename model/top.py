# Top level: banks, refill copy and four engines

from .engine import DEFAULT_LANES, Engine, wrap_line


class SharedLine(Exception):
    pass


class Top:
    def __init__(self, lanes=DEFAULT_LANES):
        self.banks = [0] * 1024
        self.engines = [Engine(self.banks, lanes) for _ in range(4)]

    def refill(self, memory, axi_address, bank_line, count, to_memory=False):
        # copy one 32-byte beat per bank line, wrapping within the bank
        first = axi_address >> 5
        for index in range(count):
            line = wrap_line(bank_line, index)
            if to_memory:
                memory[first + index] = self.banks[line]
            else:
                self.banks[line] = memory[first + index]

    def run_lists(self, lists):
        for engine, (list_addr, list_len) in zip(self.engines, lists):
            engine.start(list_addr, list_len)
        self.check_independent()

    def check_independent(self):
        # reject shared lines, since the banks grant engines in any order
        for index, engine in enumerate(self.engines):
            for other_index, other in enumerate(self.engines):
                if index == other_index:
                    continue
                shared = engine.lines_written & (other.lines_written | other.lines_read)
                if shared:
                    raise SharedLine("engines %d and %d share bank lines %s"
                                     % (index, other_index, sorted(shared)[:8]))
