from dataclasses import dataclass, field

from combine import SOFT_MIN, SoftBuffer
from rate_match import COL_WORDS, LOCAL_COLS, NUM_SLICES, WORD_LANES
from reorder import KIND_FIRST, KIND_PACKET, Token, plan_block

COUNTER_MAX = 0xFFFF


@dataclass
class Block:
    desc: object
    llrs: list


@dataclass
class HistoryEntry:
    block: int
    slice: int
    column: int
    word: int
    value: list


@dataclass
class Counters:
    blocks: int = 0
    rejects: int = 0
    saturated: int = 0
    range_errors: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))


@dataclass
class CaseResult:
    plans: list = field(default_factory=list)
    done: list = field(default_factory=list)
    images: list = field(default_factory=list)
    history: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    clipped_high: int = 0
    clipped_low: int = 0


def run_case(blocks, soft_min=SOFT_MIN):
    soft = SoftBuffer(soft_min)
    result = CaseResult()

    for index, block in enumerate(blocks):
        desc = block.desc
        plan = plan_block(desc, block.llrs)
        result.plans.append(plan)

        for slice_index in range(NUM_SLICES):
            buffer = soft.slices[slice_index]
            for event in plan.slice_events(slice_index):
                if isinstance(event, Token):
                    if event.kind == KIND_FIRST and event.new:
                        buffer.clear(event.half)
                        for column in range(LOCAL_COLS):
                            for word in range(COL_WORDS):
                                entry = HistoryEntry(index, slice_index, column, word, [0] * WORD_LANES)
                                result.history.append(entry)
                    continue

                value, high, low = buffer.combine(event.half, event.column, event.word, event.llrs)
                result.history.append(HistoryEntry(index, slice_index, event.column, event.word, value))
                if high or low:
                    result.counters.add("saturated")
                result.clipped_high += high
                result.clipped_low += low

        result.done.append((0 if plan.legal else 1, desc.half))
        result.images.append(soft.image(desc.half))
        result.counters.add("blocks")
        if not plan.legal:
            result.counters.add("rejects")

    return result
