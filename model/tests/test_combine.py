import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from combine import SliceBuffer, saturate  # noqa: E402
from rate_match import BG1, BG2, Descriptor, direct_positions, tag_of_position  # noqa: E402
from rdm_model import Block, Counters, run_case  # noqa: E402
from reorder import Packet  # noqa: E402


def word_index(slice_index, column, word):
    return (slice_index * 9 + column) * 12 + word


class SliceWords(unittest.TestCase):
    def test_saturation_both_ways(self):
        buffer = SliceBuffer()
        for _ in range(4):
            value, high, low = buffer.combine(0, 3, 5, {0: 31, 1: -32})
        self.assertEqual(value[:2], [124, -128])
        self.assertEqual((high, low), (0, 0))
        value, high, low = buffer.combine(0, 3, 5, {0: 31, 1: -32})
        self.assertEqual(value[:2], [127, -128])
        self.assertEqual((high, low), (1, 1))
        self.assertEqual(saturate(-128, soft_min=-127), -127)

    def test_lanes_outside_mask_kept(self):
        buffer = SliceBuffer()
        buffer.combine(1, 0, 0, {lane: lane - 16 for lane in range(32)})
        value, _, _ = buffer.combine(1, 0, 0, {4: 10})
        expected = [lane - 16 for lane in range(32)]
        expected[4] += 10
        self.assertEqual(value, expected)

    def test_invalid_word_reads_zero(self):
        buffer = SliceBuffer()
        buffer.combine(0, 8, 11, {7: 20})
        buffer.combine(1, 8, 11, {7: 5})
        buffer.clear(0)
        self.assertEqual(buffer.read(0, 8, 11), [0] * 32)
        self.assertEqual(buffer.read(1, 8, 11)[7], 5)
        value, _, _ = buffer.combine(0, 8, 11, {8: -3})
        self.assertEqual(value[7:9], [0, -3])

    def test_counter_saturates(self):
        counters = Counters(saturated=0xFFFE)
        counters.add("saturated")
        counters.add("saturated")
        self.assertEqual(counters.saturated, 0xFFFF)


class Blocks(unittest.TestCase):
    def block(self, desc, value):
        return Block(desc, [value] * desc.e)

    def test_soft_sum(self):
        desc = Descriptor(bg=BG2, zc=8, qm=4, rv=1, e=1400, ncb=400, filler=30, half=1)
        values = [g % 7 - 3 for g in range(desc.e)]
        result = run_case([Block(desc, values)])
        expected = {}
        for g, position in enumerate(direct_positions(desc)):
            tag = tag_of_position(desc.zc, position)
            index = word_index(tag.slice, tag.column, tag.word)
            expected.setdefault(index, [0] * 32)[tag.lane] += values[g]
        image = result.images[0]
        for index, word in enumerate(image):
            self.assertEqual(word, expected.get(index, [0] * 32))

    def test_new_data_and_combining(self):
        desc = Descriptor(bg=BG1, zc=16, qm=2, rv=0, e=640, ncb=1056, filler=0, half=0)
        first = self.block(desc, 3)
        again = Block(Descriptor(**{**desc.__dict__, "new": 0}), [2] * desc.e)
        fresh = self.block(desc, 1)
        result = run_case([first, again, fresh])
        touched = [word for word in result.images[0] if any(word)]
        self.assertTrue(touched)
        self.assertTrue(all(lane in (0, 3) for word in touched for lane in word))
        self.assertTrue(all(lane in (0, 5) for word in result.images[1] for lane in word))
        self.assertTrue(all(lane in (0, 1) for word in result.images[2] for lane in word))

    def test_new_data_clears_wrapped_word(self):
        # rv0, Qm 1, E = Ncb - F + 32 wraps into word 0 of column 2
        wrapping = Descriptor(bg=BG2, zc=64, qm=1, rv=0, e=3200 + 32, ncb=3200, filler=0, half=1)
        fresh = Descriptor(bg=BG1, zc=16, qm=2, rv=1, e=640, ncb=1056, filler=0, half=1)
        result = run_case([self.block(wrapping, 9), self.block(fresh, -5)])
        self.assertEqual(result.images[0][word_index(2, 0, 0)], [18] * 32)
        alone = run_case([self.block(fresh, -5)])
        self.assertEqual(result.images[1], alone.images[0])

    def test_rejected_block_changes_nothing(self):
        legal = Descriptor(bg=BG1, zc=32, qm=2, rv=0, e=512, ncb=2112, filler=0, half=0)
        rejected = Descriptor(bg=BG1, zc=17, qm=2, rv=0, e=100, ncb=1122, filler=0, new=1, half=0)
        empty = Descriptor(bg=BG1, zc=32, qm=2, rv=0, e=0, ncb=2112, filler=0, new=1, half=0)
        result = run_case([self.block(legal, 7), self.block(rejected, 30), Block(empty, [])])
        self.assertEqual(result.images[1], result.images[0])
        self.assertEqual(result.images[2], result.images[0])
        self.assertEqual(result.done, [(0, 0), (1, 0), (1, 0)])
        self.assertEqual((result.counters.blocks, result.counters.rejects), (3, 2))

    def test_saturated_packets_counted(self):
        # E = 6 M: every position gets six LLRs of 31
        desc = Descriptor(bg=BG2, zc=8, qm=2, rv=0, e=2400, ncb=400, filler=0)
        result = run_case([self.block(desc, 31)])
        self.assertTrue(all(lane in (0, 127) for word in result.images[0] for lane in word))
        clipped_packets = 0
        for slice_index in range(8):
            sums = {}
            for event in result.plans[0].slice_events(slice_index):
                if not isinstance(event, Packet):
                    continue
                clipped = False
                for lane, llr in event.llrs.items():
                    key = (event.column, event.word, lane)
                    total = sums.get(key, 0) + llr
                    clipped = clipped or total > 127
                    sums[key] = min(total, 127)
                clipped_packets += clipped
        self.assertGreater(result.counters.saturated, 0)
        self.assertEqual(result.counters.saturated, clipped_packets)
        self.assertEqual(result.clipped_low, 0)


if __name__ == "__main__":
    unittest.main()
