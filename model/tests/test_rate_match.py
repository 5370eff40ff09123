import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from rate_match import (  # noqa: E402
    BG1,
    BG2,
    LIFTING_SIZES,
    MODULATION_ORDERS,
    Descriptor,
    direct_positions,
    is_legal,
    k0,
    positions,
    rejection_reason,
)
from walker import walker_positions  # noqa: E402


def full(bg, zc, **fields):
    ncb = fields.pop("ncb", (66 if bg == BG1 else 50) * zc)
    defaults = {"qm": 2, "rv": 0, "e": 64, "filler": 0}
    defaults.update(fields)
    return Descriptor(bg=bg, zc=zc, ncb=ncb, **defaults)


def round_down(value, qm):
    return max(qm, value - value % qm)


def sweep_descriptors():
    """Legal descriptors over every lifting size, rv, Qm and both graphs."""
    rng = random.Random(5421)
    cases = []

    def add(desc):
        if is_legal(desc):
            cases.append(desc)

    # every lifting size, a few random settings each
    for zc in LIFTING_SIZES:
        for bg in (BG1, BG2):
            for _ in range(3):
                n = (66 if bg == BG1 else 50) * zc
                fe = (20 if bg == BG1 else 8) * zc
                ncb = rng.choice([n, rng.randint(fe, n), fe])
                filler = rng.choice([0, rng.randint(0, fe - 1), rng.randint(0, 40)])
                filler = min(filler, ncb - 16, fe - 1)
                qm = rng.choice(MODULATION_ORDERS)
                m = ncb - filler
                e = rng.choice([rng.randint(1, m - 1), rng.randint(m + 1, 3 * m)])
                e = round_down(min(e, 4000), qm)
                add(Descriptor(bg, zc, qm, rng.randint(0, 3), e, ncb, filler))

    # full cross product on a few sizes: below and above Ncb, with and without filler
    for zc in (2, 3, 4, 15, 26, 384):
        for bg in (BG1, BG2):
            fe = (20 if bg == BG1 else 8) * zc
            n = (66 if bg == BG1 else 50) * zc
            ncb = n if zc < 100 else fe + 300
            for rv in range(4):
                for qm in MODULATION_ORDERS:
                    for filler in (0, min(fe - 1, ncb - 16, zc + 5)):
                        m = ncb - filler
                        lengths = [round_down(m // 2, qm), round_down(m + 37, qm)]
                        if qm * m <= 4000:
                            lengths.append(qm * m)
                        for e in lengths:
                            add(Descriptor(bg, zc, qm, rv, e, ncb, filler))

    # k0 inside the filler range, at its start, and Ncb at the end of the range
    for zc in (2, 8, 36, 64, 384):
        for bg in (BG1, BG2):
            fe = (20 if bg == BG1 else 8) * zc
            n = (66 if bg == BG1 else 50) * zc
            for ncb in (n, fe):
                for rv in (1, 2, 3):
                    start = k0(Descriptor(bg, zc, 1, rv, 1, ncb, 0))
                    if not 0 < start < fe:
                        continue
                    for filler in (fe - start, fe - start + 1, fe - 1):
                        for qm in (1, 6, 8):
                            m = ncb - filler
                            add(Descriptor(bg, zc, qm, rv, round_down(min(2 * m + 5, 3000), qm), ncb, filler))
    return cases


class LiftingSizes(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(LIFTING_SIZES), 51)
        self.assertEqual(LIFTING_SIZES[:8], (2, 3, 4, 5, 6, 7, 8, 9))
        self.assertEqual(LIFTING_SIZES[-4:], (288, 320, 352, 384))
        for zc in (17, 19, 23, 34, 400):
            self.assertNotIn(zc, LIFTING_SIZES)


class StartingPosition(unittest.TestCase):
    def test_full_buffer(self):
        for zc in (2, 384):
            self.assertEqual([k0(full(BG1, zc, rv=rv)) for rv in range(4)], [0, 17 * zc, 33 * zc, 56 * zc])
            self.assertEqual([k0(full(BG2, zc, rv=rv)) for rv in range(4)], [0, 13 * zc, 25 * zc, 43 * zc])

    def test_limited_buffer(self):
        # floor(17 * 21537 / 25344) = 14, floor(56 * 21537 / 25344) = 47
        self.assertEqual(k0(full(BG1, 384, rv=1, ncb=21537)), 14 * 384)
        self.assertEqual(k0(full(BG1, 384, rv=3, ncb=21537)), 47 * 384)
        # floor(43 * 3100 / 19200) = 6
        self.assertEqual(k0(full(BG2, 384, rv=3, ncb=3100)), 6 * 384)

    def test_filler_range(self):
        desc = full(BG1, 384, filler=100)
        self.assertEqual(desc.filler_end, 20 * 384)
        self.assertEqual(desc.filler_start, 20 * 384 - 100)
        self.assertEqual(desc.m, 66 * 384 - 100)
        self.assertEqual(full(BG2, 10).filler_end, 80)


class Legality(unittest.TestCase):
    def test_limits(self):
        legal = full(BG2, 20, qm=2, e=48, ncb=160, filler=127)
        self.assertEqual(legal.m, 33)
        self.assertTrue(is_legal(legal))
        self.assertFalse(is_legal(full(BG2, 20, qm=2, e=48, ncb=160, filler=128)))
        self.assertTrue(is_legal(full(BG1, 32, ncb=640)))
        self.assertTrue(is_legal(full(BG1, 32, filler=639)))
        self.assertTrue(is_legal(full(BG1, 2, qm=1, e=1)))

    def test_each_rule(self):
        rules = {
            "zc is not a lifting size": full(BG1, 17),
            "qm is not a modulation order": full(BG1, 32, qm=3, e=63),
            "e is zero": full(BG1, 32, e=0),
            "e is not a multiple of qm": full(BG1, 32, qm=6, e=64),
            "ncb is below the end of the filler range": full(BG1, 32, ncb=639),
            "ncb is above n": full(BG1, 32, ncb=66 * 32 + 1),
            "filler is not below the end of the filler range": full(BG1, 32, filler=640),
            "fewer than 33 positions remain": full(BG2, 20, e=48, ncb=160, filler=145),
            "e does not fit the port": full(BG1, 32, e=1 << 20),
        }
        for reason, desc in rules.items():
            with self.subTest(reason=reason):
                self.assertEqual(rejection_reason(desc), reason)


class Positions(unittest.TestCase):
    def test_r1_lane_zero(self):
        desc = full(BG1, 384, qm=6, e=12000)
        lane_zero = [position for g, position in enumerate(walker_positions(desc)) if g % 16 == 0]
        self.assertEqual(lane_zero[:4], [0, 8002, 4005, 8])

    def test_formulations_agree(self):
        cases = sweep_descriptors()
        self.assertGreater(len(cases), 600)
        covered = set()
        for desc in cases:
            with self.subTest(desc=desc):
                expected = direct_positions(desc)
                self.assertEqual(positions(desc), expected)
                self.assertEqual(walker_positions(desc), expected)
            start = k0(desc)
            covered.add(("bg", desc.bg))
            covered.add(("rv", desc.rv))
            covered.add(("qm", desc.qm))
            covered.add(("above", desc.e > desc.ncb))
            covered.add(("k0 in filler", desc.filler_start <= start < desc.filler_end))
            covered.add(("zc", desc.zc))
        for item in [("bg", 0), ("bg", 1), ("above", True), ("above", False), ("k0 in filler", True)]:
            self.assertIn(item, covered)
        for rv in range(4):
            self.assertIn(("rv", rv), covered)
        for qm in MODULATION_ORDERS:
            self.assertIn(("qm", qm), covered)
        for zc in LIFTING_SIZES:
            self.assertIn(("zc", zc), covered)

    def test_filler_never_selected(self):
        desc = full(BG1, 36, qm=4, rv=1, e=4000, filler=200)
        for position in positions(desc):
            self.assertFalse(desc.filler_start <= position < desc.filler_end)
            self.assertLess(position, desc.ncb)


if __name__ == "__main__":
    unittest.main()
