from dataclasses import dataclass, field

from rate_match import BEAT_LANES, NUM_SLICES, is_legal, positions, tag_of_position

# slots in a slice's pool, and the most that one part can ever need
SLOTS = 20
SLOT_BOUND = 16

# openings allowed in one part, so that open slots (one per stream) plus
# openings never exceed the pool
PART_OPENINGS = 8

KIND_PACKET = 0
KIND_FIRST = 1
KIND_LAST = 2


class SlotLaneConflict(Exception):
    """A stream came back to a lane of its own open slot.

    It would need every non-filler position in one word, which the legality
    rule M >= 33 excludes, so it stays only as a guard.
    """


@dataclass
class Packet:
    slice: int
    column: int
    word: int
    half: int
    stream: int
    llrs: dict = field(default_factory=dict)

    @property
    def mask(self):
        return sum(1 << lane for lane in self.llrs)


@dataclass
class Token:
    kind: int
    half: int
    new: int


@dataclass
class Part:
    beat: int
    llrs: list
    first: bool = False
    last: bool = False
    opened: list = field(default_factory=lambda: [0] * NUM_SLICES)
    slots_needed: list = field(default_factory=lambda: [0] * NUM_SLICES)
    closes: list = field(default_factory=lambda: [[] for _ in range(NUM_SLICES)])


@dataclass
class BlockPlan:
    desc: object
    legal: bool
    parts: list
    tags: list = field(default_factory=list)
    opens: list = field(default_factory=list)

    @property
    def split_beats(self):
        beats = [part.beat for part in self.parts]
        return sorted({beat for beat in beats if beats.count(beat) > 1})

    @property
    def max_slots_needed(self):
        return max(max(part.slots_needed) for part in self.parts)

    def slice_events(self, slice_index):
        new = self.desc.new if self.legal else 0
        events = [Token(KIND_FIRST, self.desc.half, new)]
        for part in self.parts:
            events.extend(part.closes[slice_index])
        events.append(Token(KIND_LAST, self.desc.half, new))
        return events


def opening_flags(desc, tags):
    """True for every LLR that opens a slot.

    The previous LLR of the same stream is g - Qm, so an LLR opens a slot
    when it is the first of its stream or when it goes to another word.
    """
    flags = []
    for g, tag in enumerate(tags):
        flags.append(g < desc.qm or tag.place != tags[g - desc.qm].place)
    return flags


def split_beat(desc, tags, opens, beat):
    first = beat * BEAT_LANES
    end = min(first + BEAT_LANES, desc.e)
    llrs = list(range(first, end))

    openings = [0] * NUM_SLICES
    for g in llrs:
        if opens[g]:
            openings[tags[g].slice] += 1

    if max(openings) <= PART_OPENINGS:
        return [llrs]
    half_beat = first + BEAT_LANES // 2
    return [
        [g for g in llrs if g < half_beat],
        [g for g in llrs if g >= half_beat],
    ]


def plan_block(desc, llr_values=None):
    if not is_legal(desc):
        token_part = Part(beat=max(desc.beats - 1, 0), llrs=[], first=True, last=True)
        return BlockPlan(desc=desc, legal=False, parts=[token_part])

    if llr_values is None:
        llr_values = [0] * desc.e
    tags = [tag_of_position(desc.zc, position) for position in positions(desc)]
    opens = opening_flags(desc, tags)

    parts = []
    for beat in range(desc.beats):
        for llrs in split_beat(desc, tags, opens, beat):
            parts.append(Part(beat=beat, llrs=llrs))
    parts[0].first = True
    parts[-1].last = True

    open_slot = [None] * desc.qm
    for part in parts:

        # slot demand: slots still open plus this part's openings
        for slot in open_slot:
            if slot is not None:
                part.slots_needed[slot.slice] += 1
        for g in part.llrs:
            if opens[g]:
                part.opened[tags[g].slice] += 1
        for slice_index in range(NUM_SLICES):
            part.slots_needed[slice_index] += part.opened[slice_index]

        # stream by stream, each stream's LLRs in step order
        for stream in range(desc.qm):
            for g in part.llrs:
                if g % desc.qm != stream:
                    continue
                tag = tags[g]
                if opens[g]:
                    previous = open_slot[stream]
                    if previous is not None:
                        part.closes[previous.slice].append(previous)
                    open_slot[stream] = Packet(tag.slice, tag.column, tag.word, desc.half, stream)
                slot = open_slot[stream]
                if tag.lane in slot.llrs:
                    raise SlotLaneConflict(f"stream {stream} revisits lane {tag.lane} at LLR {g}")
                slot.llrs[tag.lane] = llr_values[g]

            if part.last and open_slot[stream] is not None:
                final = open_slot[stream]
                part.closes[final.slice].append(final)
                open_slot[stream] = None

    return BlockPlan(desc=desc, legal=True, parts=parts, tags=tags, opens=opens)
