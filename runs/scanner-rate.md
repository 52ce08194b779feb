# Scanner rate at full size

`make scanner-full` (2026-12-21) runs both scanners on a full 1280 x 720 frame
and its eight scales, with a stage count of 12 and then 8. The testbench writes
the rows of scale 0 at one line time (1,666.7 engine cycles) apart, and row *i*
of scale *k* + 1 when its last source row of scale *k* has been written plus the
width of scale *k* and 40 cycles, following the scaler's phase steps. It never
holds a row back, so a row written while the scanner still keeps the rows it
would overwrite is an overrun. Every survivor, detection, row end and the early
evaluation count were compared with the testbench's own cascade.

| Scanner | Window columns | Duty over 720 line times | Least free strip rows at a write | End after the last row |
|---|---|---|---|---|
| A | 892,160 | 74.3% | 41 of 64 (scale 0) | 1,322 cycles |
| B | 846,561 | 70.5% | 40 of 64 (scale 1), 8 of 32 (scales 2 and 3), 7 (scale 4), 6 (scales 5 to 8) | 7,991 cycles |

```
scanner-full: scanner A, 1280 x 720 at 60 frames a second
  scale 0: least rows free in the strip at a write 41 of 64
299266 passed, 0 failed
scanner-full: scanner B, scales 1 to 8 of 1280 x 720
  scale 2: least rows free in the strip at a write 8 of 32
277775 passed, 0 failed
```

No strip overran and both scanners ended well inside the 20-line gap (33,333
cycles), so the strip depths of `kb_pkg::STRIP_ROWS` are kept as they are for
the scanners. The late lanes and the segment scheduler hold rows too, and their
keep rows were not part of this run. The tile port accepted every request at
once except for a two-cycle rule on scales 4 to 8, so contention with the late
lanes was not modelled either. The same command ran the crossbar for 1.3 million
cycles on each of four seeds with no failure.
