#!/usr/bin/env python3
"""Broadcast parts and expected packets of one slice for the reorder bank testbench.

Positions follow TS 38.212, 5.4.2.1 (bit selection) and 5.4.2.2 (bit interleaving).
"""

import argparse
import os
import random

LIFTING = sorted({a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if (a << j) <= 384})
NO_COLUMN = 15


def k0_of(bg, rv, ncb, zc):
    n = (66 if bg == 0 else 50) * zc
    table = {0: (0, 17, 33, 56), 1: (0, 13, 25, 43)}[bg]
    return (table[rv] * ncb // n) * zc


def random_block(rng):
    while True:
        bg = rng.randrange(2)
        zc = rng.choice(LIFTING[:12] if rng.random() < 0.5 else LIFTING)
        n = (66 if bg == 0 else 50) * zc
        k = (22 if bg == 0 else 10) * zc
        fe = k - 2 * zc
        filler = 0 if rng.random() < 0.5 else rng.randrange(fe)
        ncb = n if rng.random() < 0.6 else rng.randint(fe, n)
        m = ncb - filler
        # a buffer of 32 positions or fewer can wrap inside one word
        if m < 33:
            continue
        qm = rng.choice((1, 2, 4, 6, 8))
        if rng.random() < 0.15:
            e = qm * rng.randint(1, max(1, 16 // qm))
        elif rng.random() < 0.08 and zc >= 32:
            # every stream a whole number of slice rounds apart, all in one slice
            qm = rng.choice((4, 8))
            e = qm * 8 * zc
        else:
            e = qm * rng.randint(1, 600 // qm)
        rv = rng.randrange(4)
        return dict(bg=bg, zc=zc, ncb=ncb, filler=filler, fe=fe, m=m, qm=qm, e=e,
                    k0=k0_of(bg, rv, ncb, zc), new=rng.randrange(2), half=rng.randrange(2))


def tags(block):
    """(slice, local column, word, lane, stream) of every LLR in order."""
    fe, filler, m, zc, qm, e, k0 = (block[x] for x in ("fe", "filler", "m", "zc", "qm", "e", "k0"))
    fs = fe - filler
    if k0 < fs:
        v0 = k0
    elif k0 < fe:
        v0 = fs
    else:
        v0 = k0 - filler
    result = []
    for g in range(e):
        stream = g % qm
        step = g // qm
        v = (v0 + stream * (e // qm) + step) % m
        p = v if v < fs else v + filler
        column = p // zc + 2
        offset = p % zc
        result.append((column % 8, column // 8, offset // 32, offset % 32, stream))
    return result


def make_parts(block, rng):
    """Parts of one block as lists of LLR indices (None for lanes without an LLR)."""
    t = tags(block)
    last_place = {}
    beats = []
    for base in range(0, block["e"], 16):
        lanes = []
        opens = [0] * 8
        for j in range(16):
            g = base + j
            if g >= block["e"]:
                lanes.append((None, False))
                continue
            sl, col, word, _, stream = t[g]
            place = (sl, col, word)
            opening = last_place.get(stream) != place
            last_place[stream] = place
            if opening:
                opens[sl] += 1
            lanes.append((g, opening))
        # a beat with more than eight openings in a slice goes as two parts;
        # other beats are split at random too, which the slice must not notice
        if max(opens) <= 8 and rng.random() >= 0.15:
            beats.append([lanes])
        else:
            beats.append([lanes[:8] + [(None, False)] * 8, [(None, False)] * 8 + lanes[8:]])
    parts = [p for b in beats for p in b]
    return t, parts


class Slice:
    def __init__(self, index):
        self.index = index
        self.open = {}

    def part(self, t, lanes, block, first, last, out):
        if first:
            self.open = {}
            out.append((1, block["half"], block["new"], 0, 0, {}))
        closes = {s: [] for s in range(8)}
        llrs = sorted(g for g, _ in lanes if g is not None)
        for g in llrs:
            sl, col, word, lane, stream = t[g]
            current = self.open.get(stream)
            if sl == self.index and current is not None and (current["col"], current["word"]) == (col, word):
                current["lanes"][lane] = block["llr"][g]
                continue
            if current is not None:
                closes[stream].append(current)
                self.open[stream] = None
            if sl == self.index:
                self.open[stream] = dict(col=col, word=word, lanes={lane: block["llr"][g]})
        if last:
            for s in range(8):
                if self.open.get(s) is not None:
                    closes[s].append(self.open[s])
            self.open = {}
        for s in range(8):
            for slot in closes[s]:
                out.append((0, block["half"], 0, slot["col"], slot["word"], slot["lanes"]))
        if last:
            out.append((2, block["half"], block["new"], 0, 0, {}))


def pack_part(t, lanes, block, slice_index, first, last, rng):
    valid = llr = col = word = lane = stream = 0
    opened = 0
    for j, (g, opening) in enumerate(lanes):
        if g is None:
            c, w, l, s, v = NO_COLUMN, rng.randrange(16), rng.randrange(32), rng.randrange(8), rng.randrange(64)
            own = 0
        else:
            sl, c, w, l, s = t[g]
            v = block["llr"][g]
            own = int(sl == slice_index)
            if own and opening:
                opened += 1
        valid |= own << j
        llr |= v << (6 * j)
        col |= c << (4 * j)
        word |= w << (4 * j)
        lane |= l << (5 * j)
        stream |= s << (3 * j)
    flags = (first << 3) | (last << 2) | (block["new"] << 1) | block["half"]
    value = opened
    for field, width in ((flags, 4), (valid, 16), (llr, 96), (col, 64), (word, 64), (lane, 80), (stream, 48)):
        value = (value << width) | field
    return value


def pack_packet(kind, half, new, col, word, lanes):
    mask = 0
    llr = 0
    for lane, v in lanes.items():
        mask |= 1 << lane
        llr |= v << (6 * lane)
    value = kind
    for field, width in ((half, 1), (new, 1), (col, 4), (word, 4), (mask, 32), (llr, 192)):
        value = (value << width) | field
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slice", type=int, default=0)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    model = Slice(args.slice)
    part_lines = []
    packets = []
    for _ in range(args.blocks):
        if rng.random() < 0.06:
            # rejected block: one token part without LLRs
            block = dict(half=rng.randrange(2), new=0, llr=[])
            lanes = [(None, False)] * 16
            part_lines.append(pack_part([], lanes, block, args.slice, 1, 1, rng))
            model.part([], lanes, block, True, True, packets)
            continue
        block = random_block(rng)
        block["llr"] = [rng.randrange(64) for _ in range(block["e"])]
        t, parts = make_parts(block, rng)
        for index, lanes in enumerate(parts):
            first = index == 0
            last = index == len(parts) - 1
            part_lines.append(pack_part(t, lanes, block, args.slice, int(first), int(last), rng))
            model.part(t, lanes, block, first, last, packets)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "parts.hex"), "w") as f:
        f.write("// generated by tests/unit/rdm_reorder_ref.py, do not edit\n")
        for value in part_lines:
            f.write(f"{value:094x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        f.write("// generated by tests/unit/rdm_reorder_ref.py, do not edit\n")
        for p in packets:
            f.write(f"{pack_packet(*p):060x}\n")
    with open(os.path.join(args.out, "count.hex"), "w") as f:
        f.write("// generated by tests/unit/rdm_reorder_ref.py, do not edit\n")
        f.write(f"{len(part_lines):08x}\n{len(packets):08x}\n")
    print(f"parts {len(part_lines)} packets {len(packets)}")


if __name__ == "__main__":
    main()
