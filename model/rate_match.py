from dataclasses import dataclass

BG1 = 0
BG2 = 1

MODULATION_ORDERS = (1, 2, 4, 6, 8)

# field widths of the descriptor port
FIELD_BITS = {
    "bg": 1,
    "zc": 9,
    "qm": 4,
    "rv": 2,
    "e": 20,
    "ncb": 15,
    "filler": 14,
    "new": 1,
    "half": 1,
}

# punctured systematic columns ahead of the circular buffer
PUNCTURED_COLUMNS = 2

WORD_LANES = 32
NUM_SLICES = 8
LOCAL_COLS = 9
COL_WORDS = 12
BEAT_LANES = 16


# lifting sizes of TS 38.212, Table 5.3.2-1
def lifting_sizes():
    sizes = set()
    for base in (2, 3, 5, 7, 9, 11, 13, 15):
        size = base
        while size <= 384:
            sizes.add(size)
            size *= 2
    return sorted(sizes)


LIFTING_SIZES = tuple(lifting_sizes())


@dataclass(frozen=True)
class Descriptor:
    bg: int
    zc: int
    qm: int
    rv: int
    e: int
    ncb: int
    filler: int
    new: int = 1
    half: int = 0

    @property
    def n(self):
        return (66 if self.bg == BG1 else 50) * self.zc

    @property
    def k(self):
        return (22 if self.bg == BG1 else 10) * self.zc

    @property
    def filler_end(self):
        return self.k - PUNCTURED_COLUMNS * self.zc

    @property
    def filler_start(self):
        return self.filler_end - self.filler

    @property
    def m(self):
        return self.ncb - self.filler

    @property
    def beats(self):
        return (self.e + BEAT_LANES - 1) // BEAT_LANES


def rejection_reason(desc):
    for name, bits in FIELD_BITS.items():
        value = getattr(desc, name)
        if value < 0 or value >= 1 << bits:
            return f"{name} does not fit the port"
    if desc.zc not in LIFTING_SIZES:
        return "zc is not a lifting size"
    if desc.qm not in MODULATION_ORDERS:
        return "qm is not a modulation order"
    if desc.e < 1:
        return "e is zero"
    if desc.e % desc.qm != 0:
        return "e is not a multiple of qm"
    if desc.ncb < desc.filler_end:
        return "ncb is below the end of the filler range"
    if desc.ncb > desc.n:
        return "ncb is above n"
    if desc.filler >= desc.filler_end:
        return "filler is not below the end of the filler range"
    if desc.m < 33:
        return "fewer than 33 positions remain"
    return None


def is_legal(desc):
    return rejection_reason(desc) is None


# starting position of TS 38.212, Table 5.4.2.1-2
def k0(desc):
    if desc.bg == BG1:
        numerators = (0, 17, 33, 56)
    else:
        numerators = (0, 13, 25, 43)
    return (numerators[desc.rv] * desc.ncb // desc.n) * desc.zc


def is_filler(desc, position):
    return desc.filler_start <= position < desc.filler_end


# direct reference, bit selection of TS 38.212, 5.4.2.1
def bit_selection_positions(desc):
    start = k0(desc)
    positions = []
    j = 0
    while len(positions) < desc.e:
        position = (start + j) % desc.ncb
        if not is_filler(desc, position):
            positions.append(position)
        j += 1
    return positions


# bit interleaving of TS 38.212, 5.4.2.2
def interleaver_sources(desc):
    rows = desc.e // desc.qm
    sources = [0] * desc.e
    for j in range(rows):
        for i in range(desc.qm):
            sources[i + j * desc.qm] = i * rows + j
    return sources


def direct_positions(desc):
    selected = bit_selection_positions(desc)
    return [selected[k] for k in interleaver_sources(desc)]


# closed form

def first_virtual_index(desc):
    start = k0(desc)
    if start < desc.filler_start:
        virtual = start
    elif start < desc.filler_end:
        virtual = desc.filler_start
    else:
        virtual = start - desc.filler
    return virtual % desc.m


def physical_position(desc, virtual):
    if virtual < desc.filler_start:
        return virtual
    return virtual + desc.filler


def e_index(desc, g):
    stream = g % desc.qm
    step = g // desc.qm
    return stream * (desc.e // desc.qm) + step


def llr_position(desc, g):
    virtual = (first_virtual_index(desc) + e_index(desc, g)) % desc.m
    return physical_position(desc, virtual)


def positions(desc):
    return [llr_position(desc, g) for g in range(desc.e)]


# buffer geometry

@dataclass(frozen=True)
class Tag:
    slice: int
    column: int
    word: int
    lane: int

    @property
    def place(self):
        return (self.slice, self.column, self.word)


def tag_of_position(zc, position):
    column = position // zc + PUNCTURED_COLUMNS
    offset = position % zc
    return Tag(
        slice=column % NUM_SLICES,
        column=column // NUM_SLICES,
        word=offset // WORD_LANES,
        lane=offset % WORD_LANES,
    )
