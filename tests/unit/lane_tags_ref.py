#!/usr/bin/env python3
"""Expected tags for the rdm_lane_tags unit testbench.

Positions come from the direct bit selection of TS 38.212, 5.4.2.1 (start at
k0, skip <NULL> filler bits, wrap at Ncb) followed by the bit interleaver of
5.4.2.2, not from the walker recurrence.
"""

import argparse
import pathlib
import random

LIFTING_SIZES = sorted(a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if a << j <= 384)
K0_FACTOR = {0: (0, 17, 33, 56), 1: (0, 13, 25, 43)}


class Desc:
    def __init__(self, bg, zc, qm, rv, e, ncb, filler, new=0, half=0):
        self.bg, self.zc, self.qm, self.rv, self.e = bg, zc, qm, rv, e
        self.ncb, self.filler, self.new, self.half = ncb, filler, new, half

    def word(self):
        value = self.bg
        for field, width in ((self.zc, 9), (self.qm, 4), (self.rv, 2), (self.e, 20),
                             (self.ncb, 15), (self.filler, 14), (self.new, 1), (self.half, 1)):
            value = (value << width) | (field & ((1 << width) - 1))
        return value


def sizes(d):
    n = (50 if d.bg else 66) * d.zc
    k = (10 if d.bg else 22) * d.zc
    fe = k - 2 * d.zc
    return n, fe


def legal(d):
    n, fe = sizes(d)
    return (d.zc in LIFTING_SIZES and d.qm in (1, 2, 4, 6, 8) and d.e >= 1 and d.e % d.qm == 0
            and fe <= d.ncb <= n and d.filler < fe and d.ncb - d.filler >= 33)


def selection(d):
    """5.4.2.1: circular buffer positions of e_0 .. e_{E-1}."""
    n, fe = sizes(d)
    fs = fe - d.filler
    k0 = (K0_FACTOR[d.bg][d.rv] * d.ncb // n) * d.zc
    out = []
    j = 0
    while len(out) < d.e:
        p = (k0 + j) % d.ncb
        if not fs <= p < fe:
            out.append(p)
        j += 1
    return out


def tags(d):
    beats = -(-d.e // 16)
    flags_common = (d.half << 1) | d.new
    if not legal(d):
        count = max(beats, 1)
        for t in range(count):
            first = t == 0
            last = t == count - 1
            beat = 1 if d.e else 0
            flags = (first << 5) | (last << 4) | (1 << 3) | (beat << 2) | flags_common
            yield flags << 320
        return
    e_pos = selection(d)
    per_stream = d.e // d.qm
    for t in range(beats):
        valid = 0
        col = word = lane = stream = 0
        for j in range(16):
            g = 16 * t + j
            if g >= d.e:
                continue
            # 5.4.2.2: f[i + j Qm] = e[i E/Qm + j]
            i, s = g % d.qm, g // d.qm
            p = e_pos[i * per_stream + s]
            valid |= 1 << j
            col |= (p // d.zc + 2) << (7 * j)
            word |= ((p % d.zc) // 32) << (4 * j)
            lane |= ((p % d.zc) % 32) << (5 * j)
            stream |= i << (3 * j)
        flags = ((t == 0) << 5) | ((t == beats - 1) << 4) | (1 << 2) | flags_common
        value = flags
        for field, width in ((valid, 16), (col, 112), (word, 64), (lane, 80), (stream, 48)):
            value = (value << width) | field
        yield value


def random_legal(rng, bg=None, zc=None, qm=None, rv=None, e_max=3000, e_min=1):
    bg = rng.randrange(2) if bg is None else bg
    zc = rng.choice(LIFTING_SIZES) if zc is None else zc
    qm = rng.choice((1, 2, 4, 6, 8)) if qm is None else qm
    rv = rng.randrange(4) if rv is None else rv
    n, fe = sizes(Desc(bg, zc, qm, rv, 0, 0, 0))
    while True:
        ncb = n if rng.random() < 0.3 else rng.randint(fe, n)
        filler = 0 if rng.random() < 0.2 else rng.randrange(fe)
        if ncb - filler >= 16:
            break
    e = rng.randint(max(1, e_min // qm), max(1, e_max // qm)) * qm
    return Desc(bg, zc, qm, rv, e, ncb, filler, rng.randrange(2), rng.randrange(2))


def mixed_cases(rng):
    cases = []
    # every base graph, redundancy version and modulation
    for bg in (0, 1):
        for rv in range(4):
            for qm in (1, 2, 4, 6, 8):
                cases.append(random_legal(rng, bg=bg, rv=rv, qm=qm))
    # small lifting sizes, E of several circular buffers
    for zc in (2, 3, 4):
        for bg in (0, 1):
            for rv in range(4):
                d = random_legal(rng, bg=bg, zc=zc, rv=rv, e_max=1)
                d.e = rng.randint(3 * d.ncb // d.qm, 9 * d.ncb // d.qm) * d.qm
                cases.append(d)
    # largest lifting size, aligned and wrapping
    cases.append(Desc(0, 384, 8, 0, 24576, 25344, 0))
    cases.append(Desc(0, 384, 6, 2, 60000, 25344, 1000))
    cases.append(Desc(1, 384, 4, 3, 20000, 19200, 2500, 1, 1))
    cases.append(Desc(1, 384, 1, 1, 3000, 9000, 2000))
    # k0 inside the filler range, also with Ncb = fe
    cases.append(Desc(0, 8, 1, 1, 500, 160, 130))
    cases.append(Desc(0, 8, 6, 3, 600, 160, 100))
    cases.append(Desc(1, 16, 2, 1, 700, 128, 100))
    cases.append(Desc(0, 10, 4, 1, 1200, 660, 40))
    cases.append(Desc(0, 10, 8, 2, 1600, 660, 199))
    # k0 exactly at the filler start and at the filler end
    cases.append(Desc(0, 10, 2, 1, 900, 660, 30))
    cases.append(Desc(0, 10, 6, 2, 900, 410, 0))
    cases.append(Desc(0, 10, 1, 2, 900, 410, 50))
    # smallest M
    cases.append(Desc(1, 2, 1, 0, 160, 40, 7))
    cases.append(Desc(1, 2, 8, 2, 160, 40, 7))
    cases.append(Desc(1, 2, 6, 3, 96, 41, 8))
    cases.append(Desc(1, 2, 2, 0, 96, 40, 8))
    # illegal descriptors, one of each kind
    for zc in (0, 1, 17, 19, 385, 400, 448, 511):
        cases.append(Desc(0, zc, 2, 0, 100, 1000, 0))
    for qm in (0, 3, 5, 7, 9, 15):
        cases.append(Desc(0, 64, qm, 1, 630, 4224, 0))
    cases.append(Desc(0, 64, 6, 0, 9, 4224, 0))
    cases.append(Desc(0, 64, 6, 0, 10, 4224, 0))
    cases.append(Desc(0, 64, 4, 0, 6, 4224, 0))
    cases.append(Desc(0, 64, 8, 0, 12, 4224, 0))
    cases.append(Desc(0, 64, 2, 0, 333, 4224, 0))
    cases.append(Desc(0, 64, 2, 0, 0, 4224, 0, 1, 1))
    cases.append(Desc(0, 64, 2, 0, 40, 1279, 0))
    cases.append(Desc(0, 64, 2, 0, 40, 4225, 0))
    cases.append(Desc(1, 64, 2, 0, 40, 3201, 0))
    cases.append(Desc(0, 64, 2, 0, 40, 2000, 1280))
    cases.append(Desc(1, 2, 1, 0, 40, 20, 5))
    cases.append(Desc(0, 64, 1, 0, 0, 4224, 0))
    # random legal blocks
    for _ in range(80):
        cases.append(random_legal(rng, e_max=rng.choice((40, 400, 2500))))
    rng.shuffle(cases)
    return cases


def edge_cases(rng):
    cases = []
    while len(cases) < 300:
        bg = rng.randrange(2)
        zc = rng.choice(LIFTING_SIZES[:12] if rng.random() < 0.6 else LIFTING_SIZES)
        qm = rng.choice((1, 2, 4, 6, 8))
        n, fe = sizes(Desc(bg, zc, qm, 0, 0, 0, 0))
        ncb = rng.choice((fe, fe + 1, n, n - 1, rng.randint(fe, n)))
        filler = rng.choice((0, fe - 1, ncb - 16, ncb - 17, rng.randrange(fe)))
        if not 0 <= filler < fe or ncb - filler < 16 or ncb > n:
            continue
        e = rng.randint(1, max(1, min(4 * ncb, 2000) // qm)) * qm
        cases.append(Desc(bg, zc, qm, rng.randrange(4), e, ncb, filler, rng.randrange(2), rng.randrange(2)))
    return cases


def stream_cases(rng):
    cases = [Desc(0, 64, 2, 0, 1024, 4224, 0), Desc(1, 2, 6, 3, 1024, 100, 5), Desc(0, 384, 8, 1, 1024, 25344, 0)]
    cases += [random_legal(rng, e_min=1024, e_max=4000) for _ in range(12)]
    cases.insert(5, Desc(0, 17, 2, 0, 1600, 1000, 0))
    cases.insert(9, Desc(1, 384, 6, 0, 6000, 19200, 0))
    return cases


def write(directory, cases):
    directory.mkdir(parents=True, exist_ok=True)
    lines = [f"{value:082x}" for d in cases for value in tags(d)]
    header = "// generated by tests/unit/lane_tags_ref.py, do not edit\n"
    (directory / "desc.hex").write_text(header + "".join(f"{d.word():017x}\n" for d in cases))
    (directory / "tags.hex").write_text(header + "".join(line + "\n" for line in lines))
    (directory / "count.hex").write_text(header + f"{len(cases):08x}\n{len(lines):08x}\n")
    return len(cases), len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tags")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    for name, cases in (("mixed", mixed_cases(rng)), ("edge", edge_cases(rng)), ("stream", stream_cases(rng))):
        blocks, count = write(out / name, cases)
        print(f"{name}: {blocks} blocks, {count} tags")


if __name__ == "__main__":
    main()
