import random

UI_PER_WORD = 32
SAMPLE_MIN = -32
SAMPLE_MAX = 31

# feedback taps of b[n] = b[n-a] xor b[n-b] (ITU-T O.150)
POLYNOMIALS = {7: (7, 6), 15: (15, 14), 31: (31, 28)}


class PrbsGenerator:
    def __init__(self, order, state=None):
        self.first, self.second = POLYNOMIALS[order]
        if state is None:
            state = [1] * order
        if len(state) != order or not any(state):
            raise ValueError("PRBS state must hold %d bits, not all zero" % order)
        self.history = list(state)

    def next_bit(self):
        bit = self.history[-self.first] ^ self.history[-self.second]
        self.history.append(bit)
        del self.history[0]
        return bit

    def bits(self, count):
        return [self.next_bit() for _ in range(count)]


def prbs_bits(order, count, skip=0, inverted=False):
    generator = PrbsGenerator(order)
    generator.bits(skip)
    bits = generator.bits(count)
    if inverted:
        bits = [bit ^ 1 for bit in bits]
    return bits


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


class Channel:
    """Integer ISI channel: cursor, post-cursor and pre-cursor taps, uniform noise."""

    def __init__(self, cursor, post=(), pre=(), noise=0, seed=1):
        self.cursor = cursor
        self.post = list(post)
        self.pre = list(pre)
        self.noise = noise
        self.random = random.Random(seed)

    def samples(self, bits, errors=()):
        symbols = [2 * bit - 1 for bit in bits]
        errors = set(errors)
        count = len(symbols)

        def symbol(index):
            # the line idles low before and after the stream
            if 0 <= index < count:
                return symbols[index]
            return -1

        result = []
        for ui in range(count):
            main = -symbols[ui] if ui in errors else symbols[ui]
            value = self.cursor * main
            for k, tap in enumerate(self.post, start=1):
                value += tap * symbol(ui - k)
            for k, tap in enumerate(self.pre, start=1):
                value += tap * symbol(ui + k)
            if self.noise:
                value += self.random.randint(-self.noise, self.noise)
            result.append(clip(value))
        return result


def bit_noise_samples(bits, sign_flip_one_in, seed):
    """Random magnitude bits under the data sign, with rare sign flips."""
    generator = random.Random(seed)
    result = []
    for bit in bits:
        negative = bit ^ 1
        if generator.randrange(sign_flip_one_in) == 0:
            negative ^= 1
        magnitude = generator.getrandbits(5)
        result.append(magnitude - 32 if negative else magnitude)
    return result


def constant_samples(value, count):
    return [clip(value)] * count


def split_words(samples):
    if len(samples) % UI_PER_WORD:
        raise ValueError("sample count %d is not a whole number of words" % len(samples))
    return [samples[start:start + UI_PER_WORD] for start in range(0, len(samples), UI_PER_WORD)]


def pack_word(samples):
    if len(samples) != UI_PER_WORD:
        raise ValueError("a word holds %d samples" % UI_PER_WORD)
    value = 0
    for ui, sample in enumerate(samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ValueError("sample %d out of range" % sample)
        value |= (sample & 0x3F) << (6 * ui)
    return "%048X" % value


def unpack_word(text):
    if len(text) != 48:
        raise ValueError("adc_data needs 48 hex digits, got %d" % len(text))
    value = int(text, 16)
    samples = []
    for ui in range(UI_PER_WORD):
        field = (value >> (6 * ui)) & 0x3F
        samples.append(field - 64 if field & 0x20 else field)
    return samples


class Stimulus:
    """Lines of a lane case's .in file, in the order the bench applies them."""

    def __init__(self):
        self.lines = []
        self.word_count = 0

    def comment(self, text):
        self.lines.append("# " + text)

    def write(self, address, data):
        self.lines.append("w %02X %08X" % (address, data & 0xFFFFFFFF))

    def word(self, samples):
        self.lines.append("d 1 " + pack_word(samples))
        self.word_count += 1

    def words(self, words):
        for samples in words:
            self.word(samples)

    def invalid(self, samples):
        self.lines.append("d 0 " + pack_word(samples))

    def idle(self, cycles):
        if cycles > 0:
            self.lines.append("i %d" % cycles)

    def words_with_gaps(self, words, seed, share=3, longest=5):
        """Every word, with 1 to `longest` idle cycles before about one in `share`."""
        generator = random.Random(seed)
        for samples in words:
            if generator.randrange(share) == 0:
                gap = generator.randint(1, longest)
                # half of the gaps carry junk on adc_data to show it is ignored
                if generator.randrange(2):
                    for _ in range(gap):
                        junk = [generator.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(UI_PER_WORD)]
                        self.invalid(junk)
                else:
                    self.idle(gap)
            self.word(samples)

    def cycles(self):
        total = 0
        for line in self.lines:
            fields = line.split()
            if fields[0] == "w":
                total += 3
            elif fields[0] == "d":
                total += 1
            elif fields[0] == "i":
                total += int(fields[1])
        return total
