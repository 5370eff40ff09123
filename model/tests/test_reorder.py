import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from rate_match import BG1, BG2, NUM_SLICES, Descriptor, direct_positions, rejection_reason, tag_of_position  # noqa: E402
from reorder import (  # noqa: E402
    KIND_FIRST,
    KIND_LAST,
    PART_OPENINGS,
    SLOT_BOUND,
    SLOTS,
    Packet,
    SlotLaneConflict,
    Token,
    plan_block,
)
from test_rate_match import sweep_descriptors  # noqa: E402

C1 = Descriptor(bg=BG1, zc=384, qm=8, rv=0, e=24576, ncb=21537, filler=0)


def expected_closes(desc, plan):
    """Close lists per slice, derived from runs of each stream's LLRs.

    A run is a maximal stretch of one stream's LLRs in one word.  It closes at
    the part holding the next run's first LLR, or at the last part.
    """
    tags = [tag_of_position(desc.zc, position) for position in direct_positions(desc)]
    part_of = {}
    for index, part in enumerate(plan.parts):
        for g in part.llrs:
            part_of[g] = index
    last_part = len(plan.parts) - 1

    keyed = [[] for _ in range(NUM_SLICES)]
    for stream in range(desc.qm):
        sequence = list(range(stream, desc.e, desc.qm))
        runs = []
        for g in sequence:
            if runs and tags[runs[-1][-1]].place == tags[g].place:
                runs[-1].append(g)
            else:
                runs.append([g])
        for number, run in enumerate(runs):
            if number + 1 < len(runs):
                trigger = runs[number + 1][0]
                key = (part_of[trigger], stream, trigger)
            else:
                key = (last_part, stream, desc.e)
            tag = tags[run[0]]
            lanes = sorted(tags[g].lane for g in run)
            keyed[tag.slice].append((key, (tag.column, tag.word, stream, lanes)))
    return [[packet for _, packet in sorted(entries)] for entries in keyed]


def plan_closes(plan):
    result = []
    for slice_index in range(NUM_SLICES):
        packets = []
        for event in plan.slice_events(slice_index):
            if isinstance(event, Packet):
                packets.append((event.column, event.word, event.stream, sorted(event.llrs)))
        result.append(packets)
    return result


class Parts(unittest.TestCase):
    def test_c1_beat_sixteen_split(self):
        plan = plan_block(C1)
        self.assertEqual(plan.split_beats, [16])
        halves = [part for part in plan.parts if part.beat == 16]
        self.assertEqual([part.llrs for part in halves], [list(range(256, 264)), list(range(264, 272))])
        self.assertEqual(halves[0].opened[2], 8)
        self.assertEqual(halves[1].opened[2], 1)
        self.assertEqual(halves[0].slots_needed[2], SLOT_BOUND)
        self.assertEqual(plan.max_slots_needed, SLOT_BOUND)

    def test_c1_full_repetition(self):
        desc = Descriptor(bg=BG1, zc=384, qm=8, rv=0, e=8 * 21537, ncb=21537, filler=0)
        self.assertEqual(desc.e, 8 * desc.m)
        plan = plan_block(desc)
        self.assertLessEqual(plan.max_slots_needed, SLOT_BOUND)

    def test_split_lanes(self):
        desc = Descriptor(bg=BG1, zc=18, qm=8, rv=1, e=3464, ncb=1155, filler=0)
        plan = plan_block(desc)
        self.assertIn(0, plan.split_beats)
        for part in plan.parts:
            self.assertLessEqual(max(part.opened), PART_OPENINGS)

    def test_slot_bound(self):
        worst = 0
        splits = 0
        split_block = Descriptor(bg=BG1, zc=18, qm=8, rv=1, e=3464, ncb=1155, filler=0)
        for desc in sweep_descriptors()[::3] + [C1, split_block]:
            try:
                plan = plan_block(desc)
            except SlotLaneConflict:
                continue
            worst = max(worst, plan.max_slots_needed)
            splits += len(plan.split_beats)
            for part in plan.parts:
                self.assertLessEqual(max(part.opened), PART_OPENINGS, desc)
        self.assertLessEqual(worst, SLOT_BOUND)
        self.assertLess(SLOT_BOUND, SLOTS)
        self.assertGreaterEqual(splits, 2)


class CloseOrder(unittest.TestCase):
    def check(self, desc):
        plan = plan_block(desc)
        self.assertEqual(plan_closes(plan), expected_closes(desc, plan))

    def test_sweep(self):
        for desc in sweep_descriptors()[1::5]:
            with self.subTest(desc=desc):
                try:
                    self.check(desc)
                except SlotLaneConflict:
                    pass

    def test_c1(self):
        self.check(C1)

    def test_every_llr_once(self):
        desc = Descriptor(bg=BG2, zc=4, qm=8, rv=0, e=1600, ncb=200, filler=0)
        values = [g % 29 - 14 for g in range(desc.e)]
        plan = plan_block(desc, values)
        seen = []
        for slice_index in range(NUM_SLICES):
            for event in plan.slice_events(slice_index):
                if isinstance(event, Packet):
                    seen.extend((event.slice, event.column, event.word, lane, llr) for lane, llr in event.llrs.items())
        self.assertEqual(len(seen), desc.e)
        expected = []
        for g, position in enumerate(direct_positions(desc)):
            tag = tag_of_position(desc.zc, position)
            expected.append((tag.slice, tag.column, tag.word, tag.lane, values[g]))
        self.assertEqual(sorted(seen), sorted(expected))


class Tokens(unittest.TestCase):
    def test_first_and_last(self):
        desc = Descriptor(bg=BG1, zc=64, qm=2, rv=0, e=200, ncb=66 * 64, filler=0, new=1, half=1)
        plan = plan_block(desc)
        for slice_index in range(NUM_SLICES):
            events = plan.slice_events(slice_index)
            self.assertEqual(events[0], Token(KIND_FIRST, 1, 1))
            self.assertEqual(events[-1], Token(KIND_LAST, 1, 1))
            self.assertTrue(all(isinstance(event, Packet) for event in events[1:-1]))
        # only columns 2 to 5 are reached, so slices 0, 1, 6 and 7 see tokens only
        self.assertEqual(len(plan.slice_events(0)), 2)

    def test_rejected(self):
        desc = Descriptor(bg=BG1, zc=17, qm=2, rv=0, e=100, ncb=1122, filler=0, new=1, half=1)
        plan = plan_block(desc)
        self.assertFalse(plan.legal)
        self.assertEqual(len(plan.parts), 1)
        self.assertEqual(plan.parts[0].llrs, [])
        self.assertTrue(plan.parts[0].first and plan.parts[0].last)
        for slice_index in range(NUM_SLICES):
            self.assertEqual(plan.slice_events(slice_index), [Token(KIND_FIRST, 1, 0), Token(KIND_LAST, 1, 0)])

    def test_absent_lanes(self):
        desc = Descriptor(bg=BG1, zc=64, qm=2, rv=0, e=20, ncb=66 * 64, filler=0)
        plan = plan_block(desc)
        self.assertEqual([part.llrs for part in plan.parts], [list(range(16)), [16, 17, 18, 19]])
        self.assertTrue(plan.parts[-1].last)


class LaneConflict(unittest.TestCase):
    def test_single_word_buffer(self):
        # every non-filler position is in word 0 of column 2, which legality refuses
        desc = Descriptor(bg=BG2, zc=32, qm=1, rv=0, e=48, ncb=256, filler=236)
        self.assertEqual(desc.m, 20)
        self.assertEqual(rejection_reason(desc), "fewer than 33 positions remain")

    def test_smallest_buffer_repeats(self):
        # M = 33 spans two words, so a stream must leave its word before it can return
        desc = Descriptor(bg=BG2, zc=32, qm=1, rv=0, e=33 * 9, ncb=256, filler=223)
        self.assertEqual(desc.m, 33)
        plan_block(desc)


if __name__ == "__main__":
    unittest.main()
