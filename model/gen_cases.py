#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from case_files import FILES, case_values, format_file, read_blocks, write_case
from rate_match import BG1, BG2, Descriptor
from rdm_model import Block, run_case

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

SEED = 38212

LLR_MIN = -32
LLR_MAX = 31


def llr_values(rng, count, bias=0):
    # a bias of +1 or -1 makes three values in four strong and of one sign, so words saturate
    values = []
    for _ in range(count):
        if bias and rng.random() < 0.75:
            magnitude = rng.randint(16, 31)
            values.append(magnitude if bias > 0 else -magnitude)
        else:
            values.append(rng.randint(LLR_MIN, LLR_MAX))
    return values


def stream_values(qm, count, levels):
    return [levels[g % qm % len(levels)] for g in range(count)]


def full_ncb(bg, zc):
    return (66 if bg == BG1 else 50) * zc


class CaseBuilder:
    def __init__(self, name):
        self.rng = random.Random(f"{SEED}-{name}")
        self.blocks = []

    def add(self, bg, zc, qm, rv, e, ncb=None, filler=0, new=1, half=0, bias=0, levels=None):
        if ncb is None:
            ncb = full_ncb(bg, zc)
        desc = Descriptor(bg=bg, zc=zc, qm=qm, rv=rv, e=e, ncb=ncb, filler=filler, new=new, half=half)
        if levels is None:
            llrs = llr_values(self.rng, e, bias)
        else:
            llrs = stream_values(qm, e, levels)
        self.blocks.append(Block(desc, llrs))


def sustained():
    case = CaseBuilder("sustained")
    # warm-up block, outside the throughput window
    case.add(BG2, 64, 2, 0, 1024, half=1)
    case.add(BG1, 384, 8, 0, 24576, half=0)
    case.add(BG2, 384, 2, 1, 8000, filler=96, half=1)
    case.add(BG1, 384, 8, 2, 4096, new=0, half=0)
    case.add(BG2, 16, 6, 3, 4800, ncb=800, filler=20, half=1, bias=1)
    case.add(BG1, 52, 4, 1, 6000, filler=30, half=0)
    case.add(BG1, 12, 8, 2, 4800, half=1, bias=-1)
    case.add(BG1, 176, 6, 3, 9000, filler=100, half=0)
    case.add(BG2, 104, 4, 2, 6400, new=0, half=1)
    case.add(BG1, 224, 2, 3, 5000, ncb=10000, half=0)
    case.add(BG2, 72, 8, 1, 4000, ncb=3600, filler=40, half=1)
    case.add(BG2, 40, 6, 0, 3000, half=0)
    return case.blocks


def conflict():
    case = CaseBuilder("conflict")
    case.add(BG1, 384, 2, 0, 5376)
    case.add(BG1, 384, 2, 2, 5376, new=0)
    case.add(BG2, 256, 4, 1, 5120)
    case.add(BG2, 256, 4, 3, 5120, new=0)
    case.add(BG1, 128, 6, 0, 5004)
    case.add(BG1, 96, 8, 1, 6000, new=0)

    # E / Qm is 16 columns, so the four streams share a bank in every word and close together
    case.add(BG1, 192, 4, 0, 12288, half=1)

    # new data into words 0 to 5 of columns 2 to 7, run while every write goes through the
    # write buffer, so that only buffered writes set these words' valid bits
    case.add(BG1, 192, 1, 0, 1152, half=0)

    # E / Qm is ten times M, so the four streams meet in every word, and slices 6 and 7 take
    # four packets for one word, then four for a word in the half's other bank, in turn
    case.add(BG2, 2, 4, 0, 1440, ncb=40, filler=4, new=0, half=0)
    return case.blocks


def aligned():
    case = CaseBuilder("aligned")
    case.add(BG1, 384, 8, 0, 24576, half=0)
    case.add(BG1, 384, 4, 0, 12288, half=1)
    return case.blocks


def qm6():
    case = CaseBuilder("qm6")
    case.add(BG1, 384, 6, 0, 12000, half=0)
    case.add(BG2, 192, 6, 1, 7998, half=1)
    case.add(BG1, 64, 6, 2, 6000, filler=50, new=0, half=0)
    case.add(BG2, 30, 6, 3, 3006, ncb=1500, filler=10, half=1)

    # k0 falls inside the filler range
    case.add(BG1, 64, 6, 1, 1002, filler=250, half=0)

    # E / Qm equals M, so every stream covers the same 36 positions, and words start saturated
    # so that the order of closes in a part changes the result
    case.add(BG2, 4, 8, 0, 288, ncb=40, filler=4, half=1, levels=(31,))
    case.add(BG2, 4, 8, 2, 288, ncb=40, filler=4, new=0, half=1, levels=(31, -32))
    case.add(BG2, 2, 6, 1, 216, ncb=38, filler=2, half=0, levels=(-32,))
    case.add(BG2, 2, 6, 3, 216, ncb=38, filler=2, new=0, half=0, levels=(-32, 31))

    # One-beat blocks across the filler. In each, one slice has two slots that open at lanes
    # far apart and close in the same part: lanes 0 and 13, 4 and 15, and 2 and 11 with
    # streams 2 and 5.
    case.add(BG1, 2, 1, 1, 16, ncb=132, filler=3, new=0, half=1)
    case.add(BG1, 2, 2, 1, 16, ncb=86, filler=3, new=0, half=0)
    case.add(BG1, 2, 6, 1, 12, ncb=86, filler=9, new=0, half=1)

    # a split first beat in which stream 2 moves from lane 2 in slice 2 to lane 10 in slice 3,
    # at the same local column and word
    case.add(BG1, 2, 8, 0, 128, ncb=82, filler=17, new=0, half=0)

    # In the last part, lane 13 (stream 3) opens a slot in slice 0 that closes with the block,
    # ahead of the slot that stream 5 still holds there, and lane 11 opens and closes in slice 6.
    case.add(BG1, 2, 6, 3, 96, ncb=47, filler=3, new=0, half=1)

    # the first close of slice 0 is lane 3 of the second beat, due just as the FIRST token leaves
    case.add(BG1, 2, 1, 3, 20, ncb=40, filler=1, new=0, half=0)

    # Almost every beat opens a two-lane run in every slice that closes in the same part. The odd
    # Ncb moves the runs to other lanes at every wrap, so that the closing lanes of each slice meet
    # many of its 20 slots (lane 10 of slice 4 closes slot 4 in beats 12 and 115).
    case.add(BG2, 2, 1, 0, 2400, ncb=99, new=0, half=1)
    return case.blocks


def smallzc():
    case = CaseBuilder("smallzc")
    case.add(BG1, 2, 1, 0, 400, half=0)
    case.add(BG1, 2, 1, 2, 366, filler=10, new=0, half=0)
    case.add(BG2, 3, 2, 1, 580, ncb=150, filler=5, half=1)
    case.add(BG1, 4, 4, 3, 1000, ncb=264, filler=20, new=0, half=1)
    case.add(BG2, 4, 8, 0, 1600, new=0, half=0)
    case.add(BG2, 3, 6, 2, 900, new=0, half=0)

    # beats with more than eight openings in one slice
    case.add(BG1, 18, 8, 1, 3464, ncb=1155, new=0, half=1)
    case.add(BG1, 384, 8, 0, 24576, ncb=21537, half=0)

    # A run of slice 0 starts at lane 6 and fills lanes 7 to 11 (k0 = 78, the six positions of
    # local column 2). Lane 11 must take its head from lane 6 across five continuing lanes.
    case.add(BG2, 6, 1, 1, 16, half=1)
    return case.blocks


def newdata():
    case = CaseBuilder("newdata")
    case.add(BG1, 384, 2, 0, 6000, half=1)
    case.add(BG1, 384, 2, 2, 6000, new=0, half=1)
    case.add(BG2, 8, 2, 0, 2400, new=0, half=1, bias=1)
    case.add(BG2, 8, 4, 1, 2400, new=1, half=1, bias=-1)

    # wraps into word 0 of column 2, then new data into the same half
    case.add(BG2, 64, 1, 0, 3200 + 32, half=1)
    case.add(BG1, 16, 2, 1, 640, half=1)

    # every LLR -32 and four passes over Ncb, so every position sums to exactly -128 on the
    # last pass, in every lane of every slice (revision B clips that sum to -127)
    case.add(BG2, 64, 2, 0, 4 * full_ncb(BG2, 64), half=0, levels=[-32])
    return case.blocks


def illegal():
    case = CaseBuilder("illegal")
    case.add(BG1, 32, 2, 0, 512, half=0)
    case.add(BG1, 17, 2, 0, 100, ncb=66 * 17, half=0)
    case.add(BG2, 10, 3, 1, 99, half=0)
    case.add(BG2, 10, 4, 1, 400, half=1)
    case.add(BG1, 32, 2, 0, 0, half=0)
    case.add(BG1, 32, 4, 2, 102, half=1)
    case.add(BG1, 32, 2, 1, 64, ncb=20 * 32 - 1, half=0)
    case.add(BG2, 10, 2, 0, 64, ncb=501, half=1)
    case.add(BG1, 20, 2, 0, 33 * 2, filler=400, half=1)
    case.add(BG2, 20, 2, 0, 48, ncb=160, filler=150, half=0)
    case.add(BG1, 32, 2, 1, 256, new=0, half=0)
    return case.blocks


def rejects():
    # one block of every rejection kind; the bench repeats the case until REJECTS reaches 1024
    case = CaseBuilder("rejects")
    kinds = (
        dict(bg=BG1, zc=17, qm=2, rv=0, e=32, ncb=66 * 17),
        dict(bg=BG2, zc=10, qm=3, rv=1, e=48),
        dict(bg=BG1, zc=32, qm=2, rv=2, e=0),
        dict(bg=BG1, zc=32, qm=4, rv=3, e=18),
        dict(bg=BG1, zc=32, qm=2, rv=1, e=16, ncb=20 * 32 - 1),
        dict(bg=BG2, zc=10, qm=2, rv=0, e=16, ncb=501),
        dict(bg=BG1, zc=20, qm=2, rv=0, e=16, filler=400),
        dict(bg=BG2, zc=20, qm=2, rv=0, e=16, ncb=160, filler=150),
    )
    for index, kind in enumerate(kinds):
        case.add(**kind, new=(index // 2) % 2, half=index % 2)
    return case.blocks


def short():
    case = CaseBuilder("short")
    case.add(BG1, 64, 2, 0, 1600, half=0)
    case.add(BG2, 96, 4, 1, 1600, half=1)
    case.add(BG1, 64, 2, 2, 1600, new=0, half=0)
    return case.blocks


def order():
    case = CaseBuilder("order")
    # Qm 8 keeps stream 6 open across parts, in slice 3 among others
    case.add(BG1, 384, 8, 0, 4608, half=0)

    # one-part blocks into one slice each (rv 0 and 3 in slice 2, rv 1 in slice 3), one rejected
    case.add(BG1, 384, 1, 0, 16, half=1)
    case.add(BG1, 384, 2, 1, 16, new=0, half=1)
    case.add(BG1, 32, 3, 0, 48, half=1)
    case.add(BG1, 384, 2, 3, 16, new=0, half=0)

    # every slice opens a slot in every beat, then a long block
    case.add(BG1, 2, 1, 0, 1024, new=0, half=0)
    case.add(BG2, 256, 4, 1, 2048, new=0, half=1)
    return case.blocks


CASES = {
    "sustained": sustained,
    "conflict": conflict,
    "aligned": aligned,
    "qm6": qm6,
    "smallzc": smallzc,
    "newdata": newdata,
    "illegal": illegal,
    "rejects": rejects,
    "short": short,
    "order": order,
}


def check_case(directory):
    errors = []
    try:
        blocks = read_blocks(directory)
    except (OSError, ValueError) as error:
        return [str(error)]
    expected = case_values(blocks, run_case(blocks))
    for name in FILES:
        path = Path(directory) / f"{name}.hex"
        try:
            text = path.read_text()
        except OSError as error:
            errors.append(str(error))
            continue
        wanted = format_file(name, expected[name]).splitlines()
        found = text.splitlines()
        if len(found) != len(wanted):
            errors.append(f"{path}: {len(found)} lines, expected {len(wanted)}")
            continue
        for number, (line, good) in enumerate(zip(found, wanted), start=1):
            if line != good:
                errors.append(f"{path}:{number}: {line} differs from {good}")
                break
    return errors


def main():
    parser = argparse.ArgumentParser(description="write or check the bench's test cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="recompute the cases on disk and compare")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    failed = False
    for name in args.cases:
        directory = args.out / name
        if args.check:
            errors = check_case(directory)
            for error in errors[:10]:
                print(error)
            print(f"{name}: {'FAIL' if errors else 'ok'}")
            failed = failed or bool(errors)
            continue
        blocks = CASES[name]()
        result = run_case(blocks)
        write_case(directory, blocks, result)
        size = sum(path.stat().st_size for path in directory.glob("*.hex"))
        beats = sum(block.desc.beats for block in blocks)
        counters = result.counters
        print(
            f"{name}: {len(blocks)} blocks, {beats} beats, {len(result.history)} history lines, "
            f"saturated {counters.saturated} packets "
            f"({result.clipped_high} lanes high, {result.clipped_low} low), {size} bytes"
        )
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
