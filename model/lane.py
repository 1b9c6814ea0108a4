from dataclasses import dataclass, field, replace

from channel import UI_PER_WORD, unpack_word

NUM_TAPS = 3
MAX_TAPS = 3

HUNT = 0
VERIFY = 1
LOCKED = 2

AUTOMATIC = 3
SEQUENCES = {0: (7, 6), 1: (15, 14), 2: (31, 28)}

# words between acceptance and the result at the pins
CHECKER_DELAY = 3
FINISH_DELAY = 5
DATA_STATE_DELAY = 7
ERROR_STATE_DELAY = 4

ADAPT_CTRL = 0x00
MU = 0x01
CTLE_CFG = 0x02
TAP1 = 0x04
TAP2 = 0x05
TAP3 = 0x06
LEVEL = 0x07
CTLE_CODE = 0x08
CHK_CTRL = 0x09
LOL_CFG = 0x0A
CMD = 0x0B
STATUS = 0x0C
UI_LO = 0x10
UI_HI = 0x11
CHECKED_LO = 0x12
CHECKED_HI = 0x13
ERRORS_LO = 0x14
ERRORS_HI = 0x15
CLASS0 = 0x18

COUNTER_REGISTERS = [UI_LO, UI_HI, CHECKED_LO, CHECKED_HI, ERRORS_LO, ERRORS_HI] + [CLASS0 + k for k in range(8)]

CMD_CAPTURE = 1
CMD_CLEAR = 2
CMD_RESYNC = 4

TAP_SCALE = 1024
TAP_MIN, TAP_MAX = -65536, 65535
LEVEL_MIN, LEVEL_MAX = 0, 131071
PRE_MIN, PRE_MAX = -32768, 32767
INTERVAL_MAX = 65535
MU_MAX = 10

UI_MASK = (1 << 56) - 1
ERRORS_MASK = (1 << 48) - 1
CLASS_MAX = (1 << 32) - 1
SNAP_ERRORS_MAX = (1 << 12) - 1


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(bit):
    return 1 if bit else -1


@dataclass
class AdaptState:
    taps: list = field(default_factory=lambda: [0] * MAX_TAPS)
    level: int = 0
    pre: int = 0
    interval: int = 0
    code: int = 8

    def tap(self, k):
        return self.taps[k - 1] // TAP_SCALE

    def data_level(self):
        return self.level // TAP_SCALE

    def copy(self):
        return replace(self, taps=list(self.taps))


@dataclass
class CheckResult:
    before: int
    state: int
    locked: bool = False
    errors: int = 0
    classes: list = field(default_factory=lambda: [0] * 8)


class Checker:
    def __init__(self):
        self.state = HUNT
        self.sequence = 0
        self.inversion = 0
        self.history = []
        self.last_lock = None
        self.window_words = 0
        self.window_errors = 0
        self.events = 0

    def resync(self):
        self.state = HUNT
        self.clear_window()

    def clear_window(self):
        self.window_words = 0
        self.window_errors = 0

    def hunt(self, bits, previous, poly):
        if not any(bits) or all(bits):
            return
        candidates = [0, 1, 2] if poly == AUTOMATIC else [poly]
        joined = previous + bits
        for sequence in candidates:
            first, second = SEQUENCES[sequence]
            parity = [joined[UI_PER_WORD + i] ^ joined[UI_PER_WORD + i - first] ^ joined[UI_PER_WORD + i - second]
                      for i in range(UI_PER_WORD)]
            if not any(parity):
                inversion = 0
            elif all(parity):
                inversion = 1
            else:
                continue
            self.sequence = sequence
            self.inversion = inversion
            self.history = [bit ^ inversion for bit in bits]
            self.state = VERIFY
            return

    def reference(self):
        first, second = SEQUENCES[self.sequence]
        history = list(self.history)
        for _ in range(UI_PER_WORD):
            history.append(history[-first] ^ history[-second])
        return history[-UI_PER_WORD - 2:]

    def process(self, bits, previous, poly, lol_window, lol_threshold):
        before = self.state
        if self.state == HUNT:
            self.hunt(bits, previous, poly)
            return CheckResult(before, self.state)

        reference = self.reference()
        expected = reference[2:]
        error_bits = [bits[i] ^ self.inversion ^ expected[i] for i in range(UI_PER_WORD)]
        self.history = expected
        result = CheckResult(before, self.state)

        if self.state == VERIFY:
            if any(error_bits):
                self.state = HUNT
            else:
                self.state = LOCKED
                self.clear_window()
                pattern = (self.sequence, self.inversion)
                if pattern != self.last_lock:
                    self.events += 1
                self.last_lock = pattern
        else:
            result.locked = True
            result.errors = sum(error_bits)
            for i in range(UI_PER_WORD):
                if error_bits[i]:
                    pattern = [reference[i + j] ^ self.inversion for j in range(3)]
                    result.classes[4 * pattern[0] + 2 * pattern[1] + pattern[2]] += 1
            self.window_words += 1
            self.window_errors += result.errors
            if self.window_errors > lol_threshold:
                self.state = HUNT
                self.clear_window()
            elif self.window_words >= lol_window + 1:
                self.clear_window()

        first, _ = SEQUENCES[self.sequence]
        if self.state != HUNT and not any(self.history[-first:]):
            self.state = HUNT
            self.clear_window()
        result.state = self.state
        return result


class LaneModel:
    """Word-level model of one lane tile, driven by the events of a lane case."""

    def __init__(self):
        self.adapt_ctrl = 0
        self.mu = 0
        self.ctle_cfg = 0
        self.chk_ctrl = AUTOMATIC
        self.lol_cfg = 0x0010_0000

        self.initial = AdaptState()
        self.states = []
        self.samples = []
        self.decisions = []
        self.correlations = []
        self.checks = []

        self.checker = Checker()
        self.locked_after = []
        self.locks = []
        self.finished = 0

        self.ui_count = 0
        self.checked = 0
        self.errors = 0
        self.classes = [0] * 8
        self.snap_errors = 0
        self.shadow = {"ui": 0, "checked": 0, "errors": 0, "classes": [0] * 8}
        self.snap_events = 0

        self.error_counts = []
        self.codes = []

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CMD:
            if data & CMD_CAPTURE:
                self.capture()
            if data & CMD_CLEAR:
                self.ui_count = 0
                self.checked = 0
                self.errors = 0
                self.classes = [0] * 8
                self.snap_errors = 0
            if data & CMD_RESYNC:
                self.checker.resync()
            return
        if address not in (ADAPT_CTRL, MU, CTLE_CFG, TAP1, TAP2, TAP3, LEVEL, CTLE_CODE, CHK_CTRL, LOL_CFG):
            return

        # the state seen by words already in the pipeline depends on the cycle of the write
        if self.samples:
            raise ValueError("register 0x%02X is written only before the first word" % address)
        if address == ADAPT_CTRL:
            self.adapt_ctrl = data & 0x1F
        elif address == MU:
            self.mu = data & 0x0F0F
        elif address == CTLE_CFG:
            self.ctle_cfg = data
        elif address in (TAP1, TAP2, TAP3):
            k = address - TAP1 + 1
            if k <= NUM_TAPS:
                self.initial.taps[k - 1] = to_signed(data, 7) * TAP_SCALE
        elif address == LEVEL:
            self.initial.level = (data & 0x7F) * TAP_SCALE
        elif address == CTLE_CODE:
            self.initial.code = data & 0xF
        elif address == CHK_CTRL:
            if (data & 3) != self.chk_ctrl:
                self.snap_events += 1
            self.chk_ctrl = data & 3
        elif address == LOL_CFG:
            self.lol_cfg = data & 0xFFFF00FF

    def visible_state(self):
        index = len(self.samples) - FINISH_DELAY - 1
        return self.state(index)

    def read(self, address):
        state = self.visible_state()
        if address == ADAPT_CTRL:
            return self.adapt_ctrl
        if address == MU:
            return self.mu
        if address == CTLE_CFG:
            return self.ctle_cfg
        if address in (TAP1, TAP2, TAP3):
            k = address - TAP1 + 1
            return state.tap(k) & 0x7F if k <= NUM_TAPS else 0
        if address == LEVEL:
            return state.data_level()
        if address == CTLE_CODE:
            return state.code
        if address == CHK_CTRL:
            return self.chk_ctrl
        if address == LOL_CFG:
            return self.lol_cfg
        if address == STATUS:
            return self.status()
        shadow = self.shadow
        counters = {
            UI_LO: shadow["ui"] & 0xFFFFFFFF,
            UI_HI: shadow["ui"] >> 32,
            CHECKED_LO: shadow["checked"] & 0xFFFFFFFF,
            CHECKED_HI: shadow["checked"] >> 32,
            ERRORS_LO: shadow["errors"] & 0xFFFFFFFF,
            ERRORS_HI: shadow["errors"] >> 32,
        }
        for k in range(8):
            counters[CLASS0 + k] = shadow["classes"][k]
        return counters.get(address, 0)

    def status(self):
        checker = self.checker
        sequence, inversion = checker.last_lock if checker.last_lock else (0, 0)
        locked = 1 if checker.state == LOCKED else 0
        return locked | inversion << 1 | sequence << 2 | checker.state << 4

    def snap_event_count(self):
        return self.snap_events + self.checker.events

    def capture(self):
        self.shadow = {"ui": self.ui_count, "checked": self.checked, "errors": self.errors,
                       "classes": list(self.classes)}

    def snap_capture(self):
        state = self.visible_state()
        record = state.tap(1) & 0x7F
        if NUM_TAPS >= 2:
            record |= (state.tap(2) & 0x7F) << 7
        if NUM_TAPS >= 3:
            record |= (state.tap(3) & 0x7F) << 14
        record |= state.data_level() << 21 | state.code << 28 | self.snap_errors << 32
        self.snap_errors = 0
        return record

    # word path

    def state(self, index):
        return self.initial if index < 0 else self.states[index]

    def previous_decisions(self, word):
        if word <= 0:
            return [0] * UI_PER_WORD
        return self.decisions[word - 1]

    def decide(self, word):
        state = self.state(word - DATA_STATE_DELAY)
        taps = [state.tap(k) for k in range(1, NUM_TAPS + 1)]
        history = self.previous_decisions(word)[-NUM_TAPS:]
        bits = []
        for sample in self.samples[word]:
            threshold = sum(taps[k - 1] * sign(history[-k]) for k in range(1, NUM_TAPS + 1))
            bit = 1 if sample >= threshold else 0
            bits.append(bit)
            history = history[1:] + [bit]
        self.decisions.append(bits)

    def correlate(self, word):
        state = self.state(word - ERROR_STATE_DELAY)
        taps = [state.tap(k) for k in range(1, NUM_TAPS + 1)]
        level = state.data_level()
        previous = self.previous_decisions(word)
        joined = previous + self.decisions[word] + self.decisions[word + 1][:1]
        signs = [sign(bit) for bit in joined]
        corr_tap = [0] * NUM_TAPS
        corr_level = 0
        corr_pre = 0
        for i in range(UI_PER_WORD):
            at = UI_PER_WORD + i
            threshold = sum(taps[k - 1] * signs[at - k] for k in range(1, NUM_TAPS + 1))
            error_sign = 1 if self.samples[word][i] >= threshold + signs[at] * level else -1
            for k in range(1, NUM_TAPS + 1):
                corr_tap[k - 1] += error_sign * signs[at - k]
            corr_level += error_sign * signs[at]
            corr_pre += error_sign * signs[at + 1]
        return corr_tap, corr_level, corr_pre

    def adapt(self, word, correlations):
        corr_tap, corr_level, corr_pre = correlations
        state = self.state(word - 1).copy()
        mu_tap = min(self.mu & 0xF, MU_MAX)
        mu_level = min((self.mu >> 8) & 0xF, MU_MAX)
        for k in range(1, NUM_TAPS + 1):
            if self.adapt_ctrl >> (k - 1) & 1:
                state.taps[k - 1] = saturate(state.taps[k - 1] + corr_tap[k - 1] * (1 << mu_tap), TAP_MIN, TAP_MAX)
        if self.adapt_ctrl >> 3 & 1:
            state.level = saturate(state.level + corr_level * (1 << mu_level), LEVEL_MIN, LEVEL_MAX)
        if self.adapt_ctrl >> 4 & 1:
            threshold = max(self.ctle_cfg & 0xFFFF, 1)
            interval = self.ctle_cfg >> 16
            state.pre = saturate(state.pre + corr_pre, PRE_MIN, PRE_MAX)
            state.interval = min(state.interval + 1, INTERVAL_MAX)
            if state.interval >= interval and (state.pre >= threshold or state.pre <= -threshold):
                step = 1 if state.pre > 0 else -1
                state.code = saturate(state.code + step, 0, 15)
                state.pre = 0
                state.interval = 0
        self.states.append(state)

    def check(self, word):
        was_locked = self.checker.state == LOCKED
        result = self.checker.process(self.decisions[word], self.previous_decisions(word), self.chk_ctrl,
                                      self.lol_cfg & 0xFF, self.lol_cfg >> 16)
        self.checks.append(result)
        self.locked_after.append(1 if self.checker.state == LOCKED else 0)
        if self.checker.state == LOCKED and not was_locked:
            self.locks.append((word, self.checker.sequence, self.checker.inversion))

    def finish(self, word):
        result = self.checks[word]
        if result.locked:
            self.checked = (self.checked + UI_PER_WORD) & UI_MASK
            self.errors = (self.errors + result.errors) & ERRORS_MASK
            for k in range(8):
                self.classes[k] = min(self.classes[k] + result.classes[k], CLASS_MAX)
            self.snap_errors = min(self.snap_errors + result.errors, SNAP_ERRORS_MAX)
        self.error_counts.append(result.errors)
        self.codes.append(self.states[word].code)
        self.finished += 1

    def accept(self, samples):
        if len(samples) != UI_PER_WORD:
            raise ValueError("a word holds %d samples" % UI_PER_WORD)
        word = len(self.samples)
        self.samples.append(list(samples))
        self.ui_count = (self.ui_count + UI_PER_WORD) & UI_MASK
        self.decide(word)
        if word >= 1:
            self.adapt(word - 1, self.correlate(word - 1))
        if word >= CHECKER_DELAY:
            self.check(word - CHECKER_DELAY)
        if word >= FINISH_DELAY:
            self.finish(word - FINISH_DELAY)

    # case files

    def run(self, lines):
        for number, line in enumerate(lines, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "w" and len(fields) == 3:
                self.write(int(fields[1], 16), int(fields[2], 16))
            elif kind == "d" and len(fields) == 3 and fields[1] in ("0", "1"):
                samples = unpack_word(fields[2])
                if fields[1] == "1":
                    self.accept(samples)
            elif kind == "i" and len(fields) == 2 and fields[1].isdigit():
                pass
            else:
                raise ValueError("line %d not understood: %r" % (number, line))

    def expected(self, reads):
        count = len(self.samples)
        lines = []
        for word in range(count - FINISH_DELAY):
            lines.append("e %d %d" % (word, self.error_counts[word]))
        for word in range(count - CHECKER_DELAY):
            lines.append("k %d %d" % (word, self.locked_after[word]))
        for word in range(count - FINISH_DELAY):
            lines.append("c %d %d" % (word, self.codes[word]))
        self.capture()
        for address in reads:
            lines.append("r %02X %08X" % (address, self.read(address)))
        return lines


def run_case(lines, reads):
    model = LaneModel()
    model.run(lines)
    return model, model.expected(reads)
