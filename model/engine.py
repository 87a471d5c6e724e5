# Engine: command lists, loads, runs and the level writer

from . import fp
from .fiber import ChunkSram, Scanner, UnloadedRead, coiterate

OP_NOP = 0
OP_LOAD = 1
OP_RUN = 3

TARGET_VALUE_A = 4
TARGET_VALUE_B = 5

# the engine's LANES, set from the first synthesis
DEFAULT_LANES = 6

BUSY = 1 << 0
DONE = 1 << 1
ERROR = 1 << 2


class OverlappingOutput(Exception):
    pass


def wrap_line(line, offset):
    # wrap within the bank
    return line & 0x300 | (line + offset) & 0xFF


def field(value, low, width):
    return value >> low & (1 << width) - 1


def encode_load(target, count, source, dest):
    return OP_LOAD | target << 4 | count << 8 | source << 17 | dest << 27


def encode_run(segment_bases, coordinate_bases, out_seg0, out_crd0, out_val,
               out_seg1=0, out_crd1=0, union=0, repeat=0, drop_empty=0, write_each=0):
    command = OP_RUN | union << 4 | repeat << 5 | drop_empty << 7 | write_each << 8
    for scanner in range(4):
        command |= segment_bases[scanner] << (10 + 20 * scanner)
        command |= coordinate_bases[scanner] << (20 + 20 * scanner)
    command |= out_seg0 << 90 | out_crd0 << 100 | out_seg1 << 110 | out_crd1 << 120
    return command | out_val << 130


def pack_entries(entries):
    lines = []
    for first in range(0, len(entries), 16):
        data = 0
        for slot, entry in enumerate(entries[first:first + 16]):
            data |= (entry & 0xFFFF) << (16 * slot)
        lines.append(data)
    return lines


def unpack_entries(line):
    return [line >> (16 * slot) & 0xFFFF for slot in range(16)]


class ValueSram:
    def __init__(self, lanes):
        self.lanes = lanes
        self.blocks = [None] * 256

    def write_line(self, line, data):
        # drop lanes at and above LANES
        for half in range(2):
            block = data >> (128 * half) & (1 << 16 * self.lanes) - 1
            self.blocks[(2 * line + half) & 0xFF] = block

    def block(self, index):
        block = self.blocks[index]
        if block is None:
            raise UnloadedRead("value block %d read before it was loaded" % index)
        return [block >> (16 * lane) & 0xFFFF for lane in range(self.lanes)]


class RunStatistics:
    def __init__(self):
        self.matches = 0
        self.steps = 0
        self.first_match = None
        self.last_match = None
        self.outer_emitted = 0
        self.result_lines = 0
        self.matches_per_result = []

    def ideal_span(self):
        if self.first_match is None:
            return 0
        return self.last_match - self.first_match + 1


class Engine:
    def __init__(self, banks, lanes=DEFAULT_LANES):
        self.banks = banks
        self.lanes = lanes
        self.chunks = [ChunkSram() for _ in range(4)]
        self.scanners = [Scanner(chunk) for chunk in self.chunks]
        self.values = [ValueSram(lanes), ValueSram(lanes)]
        self.registers = {"LIST_ADDR": 0, "LIST_LEN": 0, "STATUS": 0,
                          "MATCHES": 0, "MATCH_SPAN": 0, "OUT_COUNT": 0}
        self.lines_read = set()
        self.lines_written = set()
        self.runs = []

    def reads(self):
        counts = []
        for scanner in self.scanners:
            counts += [scanner.segment.reads, scanner.coordinate.reads]
        return counts

    def read_bank(self, line):
        self.lines_read.add(line)
        return self.banks[line]

    def write_bank(self, line, data):
        self.lines_written.add(line)
        self.banks[line] = data

    # command list

    def start(self, list_addr, list_len):
        list_addr &= 0x3FF
        list_len &= 0xFF
        self.registers["LIST_ADDR"] = list_addr
        self.registers["LIST_LEN"] = list_len
        completed = 0
        status = 0
        for index in range(list_len):
            command = self.read_bank(wrap_line(list_addr, index))
            if not self.execute(command):
                status |= ERROR
                break
            completed += 1
        self.registers["STATUS"] = status | DONE | completed << 8
        return self.registers["STATUS"]

    def execute(self, command):
        op = field(command, 0, 4)
        if op == OP_NOP:
            return True
        if op == OP_LOAD:
            if field(command, 4, 3) > TARGET_VALUE_B:
                return False
            self.load(command)
            return True
        if op == OP_RUN:
            if field(command, 5, 2) == 3:
                return False
            self.run(command)
            return True
        return False

    def load(self, command):
        target = field(command, 4, 3)
        count = field(command, 8, 9)
        source = field(command, 17, 10)
        dest = field(command, 27, 8)
        for index in range(count):
            data = self.read_bank(wrap_line(source, index))
            if target < TARGET_VALUE_A:
                self.chunks[target].write_line((dest + index) % 64, data)
            else:
                self.values[target - TARGET_VALUE_A].write_line((dest + index) % 128, data)

    # co-iteration and lanes

    def outer_results(self, repeat, union):
        scanner_0, scanner_1, scanner_2, scanner_3 = self.scanners
        if repeat == 0:
            outer = coiterate(scanner_0.fiber(0), scanner_2.fiber(0), union)
            return [step for step in outer if step is not None]
        if repeat == 1:
            return [(coordinate, position, None) for coordinate, position in scanner_0.fiber(0)]
        return [(coordinate, None, position) for coordinate, position in scanner_2.fiber(0)]

    def inner_fibers(self, repeat, position_a, position_b):
        scanner_1, scanner_3 = self.scanners[1], self.scanners[3]
        if repeat == 1:
            return scanner_1.fiber(position_a), scanner_3.fiber(0)
        if repeat == 2:
            return scanner_1.fiber(0), scanner_3.fiber(position_b)
        fiber_a = scanner_1.fiber(position_a) if position_a is not None else []
        fiber_b = scanner_3.fiber(position_b) if position_b is not None else []
        return fiber_a, fiber_b

    def lane_terms(self, match, union):
        coordinate, position_a, position_b = match
        lanes_a = self.values[0].block(position_a & 0xFF) if position_a is not None else None
        lanes_b = self.values[1].block(position_b & 0xFF) if position_b is not None else None
        terms = []
        for lane in range(self.lanes):
            a = lanes_a[lane] if lanes_a else None
            b = lanes_b[lane] if lanes_b else None
            terms.append(fp.union_term(a, b) if union else fp.multiply(a, b))
        return terms

    def result_line(self, lanes):
        data = 0
        for lane, value in enumerate(lanes):
            data |= value << (32 * lane)
        return data

    def run(self, command):
        union = field(command, 4, 1)
        repeat = field(command, 5, 2)
        drop_empty = field(command, 7, 1)
        write_each = field(command, 8, 1)
        for scanner in range(4):
            self.scanners[scanner].start(field(command, 10 + 20 * scanner, 10),
                                         field(command, 20 + 20 * scanner, 10))
        out_seg0, out_crd0, out_seg1, out_crd1, out_val = (
            field(command, low, 10) for low in (90, 100, 110, 120, 130))

        # co-iterate both levels, counting inner steps
        statistics = RunStatistics()
        emitted = []
        for coordinate, position_a, position_b in self.outer_results(repeat, union):
            fiber_a, fiber_b = self.inner_fibers(repeat, position_a, position_b)
            matches = []
            for step in coiterate(fiber_a, fiber_b, union):
                if step is not None:
                    matches.append(step)
                    if statistics.first_match is None:
                        statistics.first_match = statistics.steps
                    statistics.last_match = statistics.steps
                statistics.steps += 1
            statistics.matches += len(matches)
            if drop_empty and not matches:
                continue
            emitted.append((coordinate, matches))

        # compute results
        results = []
        for coordinate, matches in emitted:
            terms = [self.lane_terms(match, union) for match in matches]
            if write_each:
                results += [self.result_line(lanes) for lanes in terms]
            else:
                sums = [fp.reduce_fiber([lanes[lane] for lanes in terms]) for lane in range(self.lanes)]
                results.append(self.result_line(sums))

        # pack the output arrays
        count = len(emitted)
        arrays = [(out_seg0, [0, count]), (out_crd0, [coordinate for coordinate, _ in emitted])]
        if write_each:
            running = [0]
            for _, matches in emitted:
                running.append(running[-1] + len(matches))
            inner = [match[0] for _, matches in emitted for match in matches]
            arrays += [(out_seg1, running), (out_crd1, inner)]
        writes = {}
        for first, entries in arrays:
            for index, data in enumerate(pack_entries(entries)):
                self.stage(writes, wrap_line(first, index), data)
        for index, data in enumerate(results):
            self.stage(writes, wrap_line(out_val, index), data)
        for line, data in writes.items():
            self.write_bank(line, data)

        statistics.outer_emitted = count
        statistics.result_lines = len(results)
        statistics.matches_per_result = [len(matches) for _, matches in emitted]
        self.runs.append(statistics)
        self.registers["MATCHES"] = statistics.matches
        self.registers["MATCH_SPAN"] = statistics.ideal_span()
        self.registers["OUT_COUNT"] = count << 16 | len(results)

    def stage(self, writes, line, data):
        if line in writes:
            raise OverlappingOutput("bank line %d written twice by one RUN" % line)
        writes[line] = data
