SRAM_COUNT = 4
DEPTH = 256
WIDTH = 64
LOG_DEPTH = 8
WORD_MASK = (1 << WIDTH) - 1

UP = 1
DOWN = -1

# March C-: (order, operations), each operation (kind, value)
MARCH_C_MINUS = [
    (UP, [("w", 0)]),
    (UP, [("r", 0), ("w", 1)]),
    (UP, [("r", 1), ("w", 0)]),
    (DOWN, [("r", 0), ("w", 1)]),
    (DOWN, [("r", 1), ("w", 0)]),
    (UP, [("r", 0)]),
]

OPERATION_COUNT = sum(len(operations) * DEPTH for _, operations in MARCH_C_MINUS)


def operations():
    """Every operation in execution order: (count, element, address, kind, value)."""
    count = 0
    for element, (order, steps) in enumerate(MARCH_C_MINUS):
        addresses = range(DEPTH) if order == UP else range(DEPTH - 1, -1, -1)
        for address in addresses:
            for kind, value in steps:
                yield count, element, address, kind, value
                count += 1


class Sram:
    def __init__(self):
        self.words = [0] * DEPTH
        self.stuck_ones = [0] * DEPTH
        self.stuck_zeros = [0] * DEPTH

    def add_fault(self, address, bit, value):
        if value:
            self.stuck_ones[address] |= 1 << bit
        else:
            self.stuck_zeros[address] |= 1 << bit

    def write(self, address, data):
        self.words[address] = data

    def read(self, address):
        return (self.words[address] | self.stuck_ones[address]) & ~self.stuck_zeros[address] & WORD_MASK


class LogEntry:
    def __init__(self, count, sram, element, address, difference):
        self.count = count
        self.sram = sram
        self.element = element
        self.address = address
        self.difference = difference

    def point(self):
        return (self.count, self.sram)

    def info(self):
        return self.address | self.sram << 8 | self.element << 12 | self.count << 16


class MemoryBist:
    def __init__(self):
        self.background = 0
        self.srams = [Sram() for _ in range(SRAM_COUNT)]
        self.log = []
        self.stored_point = None
        self.run_count = 0
        self.busy = False
        self.done = False

    def set_background(self, value):
        self.background = value & 0xFFFFFFFF

    def add_fault(self, sram, address, bit, value):
        if not (0 <= sram < SRAM_COUNT and 0 <= address < DEPTH and 0 <= bit < WIDTH and value in (0, 1)):
            raise ValueError("fault out of range: %r" % ((sram, address, bit, value),))
        self.srams[sram].add_fault(address, bit, value)

    def pattern(self, value):
        word = self.background << 32 | self.background
        return word ^ WORD_MASK if value else word

    def run(self, kind):
        if kind == "new":
            self.stored_point = None
            self.run_count = 0
        elif kind != "repeat":
            raise ValueError("unknown run command %r" % kind)
        self.log = []
        self.run_count = min(self.run_count + 1, 255)

        full = False
        for count, element, address, operation, value in operations():
            expected = self.pattern(value)
            for number, sram in enumerate(self.srams):
                if operation == "w":
                    sram.write(address, expected)
                    continue
                difference = sram.read(address) ^ expected
                if not difference:
                    continue
                if self.stored_point is not None and (count, number) <= self.stored_point:
                    continue
                self.log.append(LogEntry(count, number, element, address, difference))
                if len(self.log) == LOG_DEPTH:
                    full = True
                    break
            if full:
                break
        if full:
            self.stored_point = self.log[-1].point()
        self.done = True

    def status(self):
        fail = 1 if self.log else 0
        full = 1 if len(self.log) == LOG_DEPTH else 0
        return (int(self.busy) | int(self.done) << 1 | fail << 2 | full << 3
                | len(self.log) << 4 | self.run_count << 8)

    def point(self):
        if self.stored_point is None:
            return 0
        count, sram = self.stored_point
        return count | sram << 12 | 1 << 31

    def log_words(self, index):
        if index >= len(self.log):
            return (0, 0, 0)
        entry = self.log[index]
        return (entry.info(), entry.difference & 0xFFFFFFFF, entry.difference >> 32)


def failure_points(background, faults):
    """Every failing read of a whole run, found from the faults alone."""
    word = background << 32 | background
    points = set()
    for count, element, address, operation, value in operations():
        if operation != "r":
            continue
        for sram, fault_address, bit, stuck in faults:
            expected_bit = (word >> bit & 1) ^ value
            if fault_address == address and stuck != expected_bit:
                points.add((count, sram))
    return points


def run_case(lines):
    bist = MemoryBist()
    expected = []
    runs = 0
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "g" and len(fields) == 2:
            bist.set_background(int(fields[1], 16))
        elif fields[0] == "f" and len(fields) == 5:
            bist.add_fault(*(int(text) for text in fields[1:]))
        elif fields[0] == "run" and len(fields) == 2:
            bist.run(fields[1])
            runs += 1
            expected.append("run %d" % runs)
            expected.append("st %08X" % bist.status())
            expected.append("pt %08X" % bist.point())
            for index in range(LOG_DEPTH):
                expected.append("l %d %08X %08X %08X" % ((index,) + bist.log_words(index)))
        else:
            raise ValueError("line %d not understood: %r" % (number, line))
    return bist, expected
