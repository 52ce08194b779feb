# Band cache test, 32 rows

The late lane's band cache grows to 32 rows in 64 banks, with the window's row
offset *o* (`read_row`) as a new read input and no `row_offset` on the write
side. The previous band test compared the band with its 24-row form and cannot
drive the new ports, so it was replaced by `tb/unit/late/tb_late_band32.sv`.
The test and its reference (`tb/unit/late/kb_late_band32_reference.sv`) were
written from the specification ("Late stages", section "Band cache", and
"Detection arithmetic", section "Feature") before the rewritten band was read, and
then run against it. No RTL was changed. `tb_late_band.sv` is no longer
built, and `kb_late_band_reference.sv` stays for the lockstep test.

## Test

The reference keeps the band's pixels in a plain array of 32 rows by 96
columns and computes the pattern of a block from it, taking the window offsets
one cycle before the feature and giving the pattern three cycles after it. The
testbench drives the band and the reference with the same inputs and compares
the two patterns of every read.

Writes are random tiles at random tile rows 0 to 7 and tile columns 0 to 11,
nine in ten of them in the four columns from a front that wanders between 0
and 8, the rest anywhere. The testbench keeps the tile column that each ring
column and tile row holds. A read picks a held tile and a block of random
cell size over it, then splits the block's start into a window offset (*x* 0
to 72, *o* 0 to 8) and a feature position inside the window. It is issued only
if every tile of the block is the one the ring holds. A tile that a read needs
may be written as late as the read's offset cycle and is not written again
before the cycle after the read's pattern. Reads and writes come in phases of
20 to 1,020 cycles, a third of them with a read offered in every cycle and a
quarter with a write in every cycle. Cycles without a read carry random
offsets and features, which are not compared.

| Check | Rule |
|---|---|
| Patterns | Every issued read is compared, with no mismatch |
| Window offsets | Every *x* from 0 to 72 and every *o* from 0 to 8 |
| Feature | Every column and row position from 0 to 21, every pair of cell width and height |
| Bank alignment | Every first row bank, first column bank and cell size (256) |
| Ring | Blocks starting in each ring column, at least one wrapping from ring column 3 to 0, writes to every ring column and tile row, reads of every tile row |
| Timing | Reads in consecutive cycles, reads in the cycle of a write, reads of a tile written in the offset cycle, tiles replaced by the ring and replaced in the cycle after a read's pattern |

The test prints its progress every tenth of the run, then the counts, the
line `N passed, M failed` and `tb_late_band32: PASS` or `FAIL`, and stops with
exit status 1 on failure. A mismatch is printed with the read's offsets,
feature and block position, both patterns and the block's pixels.

The test also runs on a ring made from its own reference (`-DBAND_SELF_CHECK`,
32 columns kept, pixels read in the pattern cycle), which fails if a read uses
a tile that the ring has replaced. With pixels read in each of the cycles 0 to
3 after the feature it passed 200,000 reads. A ring of three tile columns (24
columns kept) fails 43,127 of 100,000 reads and is kept as a planted fault.

## Results

| Test | Figure | Command |
|---|---|---|
| Before: band against its 24-row form | 1,000,000 reads, no mismatch, 18,099 wrapping (from the previous run record, not run again) | `make late-test` on the 24-row band |
| After: band against its pixels | 1,000,000 reads, no mismatch, 183 passed, 0 failed, 3.4 s | `make build/late/tb_band32/Vtb_late_band32`, then the `late-test` line `+seed=1 +reads=1000000` |
| After: seeds 2 to 4 | 1,000,000 reads each, no mismatch, 183 passed | `Vtb_late_band32 +seed=n +reads=1000000` |
| After: seeds 11 to 14 (`late-full`) | 10,000,000 reads each, no mismatch, 183 passed, 27 to 37 s each | `Vtb_late_band32 +seed=n +reads=10000000` |
| After: on the reference ring | 200,000 reads, no mismatch, 183 passed, 1.0 s | `make build/late/tb_band32_ring/Vtb_late_band32`, `+seed=1 +reads=200000` |

The CI run with seed 1 gives these counts:

```
tb_late_band32: 1000000 reads compared of 1000000 issued in 1435517 cycles, 0 mismatches
tb_late_band32: reads at row offsets 0 to 8: 154291 116266 99675 88698 81549 88623 99556 116828 154514
tb_late_band32: reads by cell size (w1 h1, w1 h2, w2 h1, w2 h2): 291295 251497 247189 210019
tb_late_band32: 256 of 256 block alignments (first row bank, first column bank, cell size) read
tb_late_band32: blocks starting in ring columns 0 to 3: 251400 245142 252307 251151, 114187 wrapping
tb_late_band32: 828372 reads right after a read, 627235 with a write, 181652 of a tile written in the offset cycle
tb_late_band32: 194111 tiles replaced by the ring, 6734 in the cycle after a read's pattern
183 passed, 0 failed
tb_late_band32: PASS
```

## Planted faults

`late-planted` builds each fault with `sed` on a copy of the band and fails
if the copy is unchanged. A fault counts as caught only when the test exits
with status 1, prints `FAIL: patterns differ from the reference` and ends
with `tb_late_band32: FAIL`. The runner of the other late tests is not used
here, because it counts a non-zero exit status as a failure in either mode.

| Fault (`+seed=1 +reads=100000`) | Mismatches | Of them wrapping |
|---|---|---|
| `row_bank`: row banks 3 and 7 written from the wrong tile row parity | 65,878 | 7,743 |
| `ring_wrap`: the column word does not wrap from ring column 3 to 0 | 9,355 | 9,355 |
| `center`: the center compared with greater or equal | 2,193 | 237 |
| `ring24`: the reference ring with three tile columns | 43,127 | 5,418 |

Two checks of the rules were also seen to fail: a `sed` that matches nothing
stops the build at `! cmp`, and the caught test rejects the unchanged band
(exit status 0). Before the rewritten band was read, the test also failed on
copies of its reference made into a ring band with the center compared with
greater or equal (4,560 mismatches in 200,000 reads) and with every write a
cycle late (26,084).

## Not checked

The whole `make late-test late-planted` does not pass in this tree. The lane
still connects `row_offset`, so the lane and lockstep testbenches and the
planted ring and lockstep builds stop with `PINNOTFOUND`, and the lane's
planted fault (`pattern[0] = cell_sums[0][0] > center`) no longer matches the
band's text and stops at `! cmp`. `late-directed` and `late-ring`, which build
the lane too, were not run. The band test's own builds and runs were made one
by one with the commands above.

The test does not write during reset or read while writes are in flight for
the block's tiles, which the specification leaves open, and it drives no
offsets or features outside their ranges. The rewritten band reads its banks
in the cycle after the feature and ignores writes while `rst` is high. Neither
is stated by the specification, and the test depends on neither.
