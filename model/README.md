# Reference model

The model computes, from descriptors and LLRs alone, everything that the block must produce: the circular-buffer position of every LLR, the parts that each beat is broadcast in, the packets that every slice closes and their order, and the soft buffer after every combine. It is plain Python 3.11 with the standard library only.

| module | contents |
| --- | --- |
| `rate_match.py` | descriptor, legality, k0, filler range, the bit selection and bit interleaving of TS 38.212, 5.4.2.1 and 5.4.2.2 as written, and the closed-form position of LLR g |
| `walker.py` | the 16 lane walkers, with the stream-dependent advance for Qm = 6 |
| `reorder.py` | slot opening, parts, close order and block tokens |
| `combine.py` | soft buffer of each slice with valid bits and 8-bit saturation |
| `rdm_model.py` | runs a sequence of blocks from the state after a core reset |
| `case_files.py` | reads and writes the bench's case files |
| `gen_cases.py` | defines the cases and writes `tests/cases/` |

The tests compare the three position formulations over every lifting size, both base graphs, every rv and Qm, E below and above Ncb, and filler ranges that contain k0. They run with `python3 -m unittest discover -s model/tests` in about 30 s.

## Test cases

`python3 model/gen_cases.py` writes every case with a fixed seed, and `python3 model/gen_cases.py --check` recomputes the cases on disk from their descriptors and LLRs and fails on any difference. Each file is `$readmemh` text whose first line is a comment, followed by one value per line.

| file | one line per | value |
| --- | --- | --- |
| `count.hex` | 4 lines | blocks, LLR beats, history lines, 0 (8 digits) |
| `desc.hex` | block | {1'b0, bg, zc[8:0], qm[3:0], rv[1:0], e[19:0], ncb[14:0], filler[13:0], new, half} (17 digits) |
| `beats.hex` | block | LLR beats that the block takes, ceil(E/16) (6 digits) |
| `done.hex` | block | {error, half} (1 digit) |
| `llr.hex` | beat | 16 lanes of 6 bits, lane j at bits 6j+5:6j, lanes beyond E zero (24 digits) |
| `image.hex` | block x 864 | the half written by the block after it completes, slice, local column and word in that order, lane l at bits 8l+7:8l (64 digits) |
| `history.hex` | combine | {block[7:0], slice[3:0], column[3:0], word[3:0], value[255:0]} (69 digits) |
| `counters.hex` | 4 lines | BLOCKS, REJECTS, SATURATED, RANGE (4 digits) |

History lines are grouped by block and then by slice. For a legal block with new = 1, each slice's group starts with 108 lines of value 0 (its half after the clear), followed by the value of the word after each combine, in close order. A rejected block has no history lines, and its image is the half as it was. BLOCKS counts rejected blocks as well, because they complete like any other.

| case | blocks | beats | purpose |
| --- | --- | --- | --- |
| `sustained` | 12 | 5045 | throughput figure: both graphs, Qm 2 to 8, every rv, halves alternating, the aligned block, saturation both ways |
| `conflict` | 9 | 2930 | every block into half 0, for decoder reads of the half being combined; a block of new data combined while the decoder alternates between the half's two banks, so that every write waits in the write buffer; a last block whose streams meet in every word, so that four packets for one word follow four for a word in the other bank |
| `aligned` | 2 | 2304 | Qm 8 with E 24576 and Qm 4 with E 12288, Zc 384 |
| `qm6` | 16 | 2109 | Qm 6 at several E and rv, k0 inside the filler range; one-beat BG1 blocks at Zc 2 whose slots open at distant lanes and close in one part, and a split first beat that moves a stream from lane 2 of one slice to lane 10 of the next; a last part that closes lanes 13 and 14 of slice 0 ahead of the slot held by stream 5, a block whose first close in slice 0 is lane 3 of its second beat, and a BG2 block at Zc 2 in which lane 10 of slice 4 opens and closes slot 4 in one part |
| `smallzc` | 9 | 2059 | Zc 2, 3 and 4, E above and at multiples of Ncb - F, beats sent as two parts; a one-beat block at Zc 6 whose run in slice 0 opens on lane 6 and fills lanes 7 to 11 |
| `newdata` | 6 | 1292 | combining and new data into one half, a block that wraps into word 0 of column 2 |
| `illegal` | 11 | 110 | every kind of rejected descriptor, E = 0, between legal blocks |
| `rejects` | 8 | 11 | one rejected block of every kind, both halves with and without new data; the bench repeats it without a reset until REJECTS reaches 1,024 |
| `short` | 3 | 300 | reset and ring runs |
| `order` | 7 | 486 | one-part blocks that reach one slice, a rejected block, long blocks followed by one-part blocks, FIRST tokens with and without new data; the bench runs it three times without a reset, so it starts each half with new data |

The model refuses a legal block whose non-filler positions all lie in one word while a stream takes more than Ncb - F steps (`SlotLaneConflict`), because the slot rule would then write a lane of an open slot twice. No case contains such a block.
