from rate_match import COL_WORDS, LOCAL_COLS, NUM_SLICES, WORD_LANES

SOFT_MAX = 127
SOFT_MIN = -128


def saturate(value, soft_min=SOFT_MIN):
    return max(soft_min, min(SOFT_MAX, value))


class SliceBuffer:
    def __init__(self, soft_min=SOFT_MIN):
        self.soft_min = soft_min
        self.words = {}
        self.valid = set()

    def read(self, half, column, word):
        key = (half, column, word)
        if key not in self.valid:
            return [0] * WORD_LANES
        return list(self.words[key])

    def clear(self, half):
        self.valid = {key for key in self.valid if key[0] != half}

    def combine(self, half, column, word, llrs):
        """Add a packet's LLRs to its word.

        Returns the new word and the number of lanes clipped at the top and
        at the bottom of the range.
        """
        value = self.read(half, column, word)
        clipped_high = 0
        clipped_low = 0
        for lane, llr in llrs.items():
            total = value[lane] + llr
            value[lane] = saturate(total, self.soft_min)
            if total > value[lane]:
                clipped_high += 1
            if total < value[lane]:
                clipped_low += 1
        key = (half, column, word)
        self.words[key] = value
        self.valid.add(key)
        return list(value), clipped_high, clipped_low


class SoftBuffer:
    def __init__(self, soft_min=SOFT_MIN):
        self.slices = [SliceBuffer(soft_min) for _ in range(NUM_SLICES)]

    def image(self, half):
        words = []
        for buffer in self.slices:
            for column in range(LOCAL_COLS):
                for word in range(COL_WORDS):
                    words.append(buffer.read(half, column, word))
        return words
