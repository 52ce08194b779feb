# A leaner late side, in the cycle model

The late side as built has seven plain lanes, each with a 32-row band in a
ring of four tile columns, two 256-bit lane buses in the crossbar, the
group-sweep scheduler and the late tables with four lanes on port A and
three on port B. Its estimate below is 35,200 LUT sites, and a routable
design needs it near 20,000. This study looked in the cycle model for an
arrangement that carries `plan`, `targets` and `split-100` (tail within 15.8
lines, no strip overrun) in far less area.

No arrangement was found that carries `split-100` near 20,000 LUT sites.
The work of `split-100` needs five evaluation streams, and five plain lanes
with the tables, one bus and the scheduler already take about 25,400. Even
one lane of five streams, which shares all the control, takes 22,000. What
was found:

- At about 21,200 LUT sites, four plain lanes on one lane bus carry `plan`
  and `targets` (12.5 and 13.0 lines), provided the strip ports are
  split by tile column parity (scale 0 interleaved, scales 1 to 4 paired).
  Three lanes with a ring of eight tile columns and prefetch do the same
  with more margin (10.3 and 10.2 lines) at about 21,250.
- At about 30,000 LUT sites, six plain lanes on one bus with the same port
  split carry all three (9.2, 9.6 and 11.3 lines), 5,200 below today.
- The port split alone, with today's seven lanes, shortens every tail. It
  takes `split-248` from 97.8 to 42.7 lines and `band-40` from 143.8 to 69.7.

Every run is `kbcycle --full --loop 10 --table-read 6` with the built
arrangement at the RTL's tile rate (`plain-8-128-wide-tile-rate` of the run
record *Group sweep with the plain lane*) and the options of its row. The
runs were made on 2026-12-23 with the model of 0512090. The tail is the
worst of three frames in lines after line 720. The 85% useful-issue flag
fails on `plan` and `targets` in every run and is left out of the tables.

To rebuild a figure, you run one of these targets:

| Target | Runs |
|---|---|
| `make cyclemodel-lean` | Every idea on `plan`, `targets` and `split-100`, and three candidates on seeds 2 and 3 |
| `make cyclemodel-lean-all` | The candidates on every scenario |

The 74 runs, four of them from earlier records, took 10 min 0 s with `make
-j5`. They were made first with the model of 0512090 and again with the final
model, whose port lookup was only tidied, and all 74 outputs came out
byte-identical.

## What holds the present lanes

On `plan` the seven lanes take 5,203 segments a frame and hold each for
about 908 cycles. In 238 of them no window of the segment is loaded yet, in
241 the loaded windows are done and the next ones wait for their tile
columns, and in the remaining 429 the lane issues 272 committed evaluations.
From the built run:

```
  lane cycles: 54.0% held, 52.8% loading only; lane load 16.2% of 7 lanes
  band ring: 2055374 lane cycles/frame with the next tile column held back
  loading only: 26.2% before the first window, 0.1% with every window finished, 26.5% with windows waiting for columns; 0 tiles/frame prefetched
  port use (scanner share): 43% (31%) 37% (31%) 37% (31%) 21% (15%) 10% (7%) 10% (7%) 8% (5%)
```

Two things hold the loads back. The ring of four tile columns is exactly a
window wide, so column *k* + 4 loads only once every window that starts at
column *k* has finished, and the next window waits for it. The strip
ports are the other. A scanner wins its port in every cycle it asks, and
scanner A asks for about seven tiles in eight while it streams a half row of
scale 0 through one port, so a lane that loads from that half waits several
hundred cycles. A scratch copy of the model that counted the lanes' port
requests (not kept) found, for one frame of `plan`:

| Lane port request cycles | Count |
|---|---|
| Port taken by a scanner | 1,185,670 |
| Port lost to another lane or the bus | 604,292 |
| Tile granted | 433,947 |
| Port busy from an earlier grant | 31,363 |

`split-100` is different. Its 2.8% survivors run about 100 late stages, and
the frame needs 4.7 million committed evaluations, 3.78 streams busy in
every cycle of the frame. Four streams would have to commit in 94.5% of all
their cycles, loads included, and the best lane here commits in 91 to 95% of
the cycles in which it has windows loaded. Five streams are therefore the
least that can carry it, whatever the lanes look like.

## Area arithmetic

All figures are estimates derived from the synthesized parts, not
synthesis results. A LUT site is a `LUT4`, a `CCU2C` counts two and a
`TRELLIS_DPR16X4` four plus two for its write port.

| Part | LUT sites | Derivation |
|---|---|---|
| Lane as built | 3,911 | 3,611 plus 300 of write ports (150 `TRELLIS_DPR16X4`) |
| Band read side, one copy | 2,284 | 128 `TRELLIS_DPR16X4` (768), column rotation (896), row rings and adders (620) |
| Band addressing | 379 | the band's two thirds of the lane (2,407) less the parts above without write ports |
| Lane control | 1,248 | the lane less the band (2,663 with write ports) |
| Second and later stream of a lane | 3,074 | a band copy (2,284), its read addressing (190, half the band addressing), an issue choice, a score read, a slot commit port and a table request pipeline (600) |
| Ring of eight tile columns, one copy | 1,280 | 128 more `TRELLIS_DPR16X4` (768) and a 2:1 select of the two RAM halves ahead of the rotation (512 bits) |
| Prefetch, a lane | 200 | a second band origin, the ring room test against the band before it and a column base for the windows |
| Front-first issue, a lane | 100 | a priority on the slots at the ring front ahead of the round robin |
| Kept ring columns, a lane | 90 | the last band's scale, rows and columns in the scheduler and a compare |
| Tile-gated ring, a lane | 1,400 | review case E6 gives 1,200 to 1,600 |
| Late tables, *S* streams | 341 (*S* − 2) + 154 *S* + 92 | 31 RAMs by 11 address bits for every further requester on a port, 90 response and 64 grant `LUT4` a stream, and 92 to meet the 2,877 synthesized for seven |
| Lane bus, 256 bits | 1,024 | a select of seven ports, four `LUT4` a bit |
| Lane bus, 128 bits | 896 | a select of fourteen half tiles, seven `LUT4` a bit |
| Paired ports | 256 a bus | the bus selects nine sources instead of seven, five `LUT4` a bit; scanner B's select has three unused inputs |
| Scale 0 by tile column parity | 0 | the strip's half compare and the crossbar's port decode become a bit select |
| Segment scheduler | 2,900 | unchanged |

Today's late side then comes to 7 × 3,911 + 2,875 + 2 × 1,024 + 2,900 =
35,200. That is below the figure of about 37,000 given for the late side of
the whole design, and the difference was not traced. Every comparison
below uses this sum.

The band read side (RAM, rotation, row rings and adders) is needed once for
every evaluation stream, because a `TRELLIS_DPR16X4` has one read port. Five
streams thus take 11,420 in band copies alone. With five plain lanes, the
tables, one bus and the scheduler the floor is 25,364, and a single lane of
five streams, which shares all the control, still takes 22,016.

## Ideas and results

Each row gives the late-side estimate and the tail of `plan`, `targets` and
`split-100`. A tail marked (O) also overran a strip and (E) stopped with an
error (a frame that did not finish within two frame times).

### Several streams on one band load

`--issue-width N` gives a lane *N* streams on its one band load, each on its
own copy of the band. Stream *s* of lane *l* takes table port A when *l N* +
*s* is even. The streams draw from one pool of windows, or with
`--windows-by-stream` stream *s* takes only windows *i* with *i* mod *N* =
*s*, as a group of lanes that splits a segment would.

| Run | Streams | LUT sites | `plan` | `targets` | `split-100` |
|---|---|---|---|---|---|
| `lanes-2-width-2` | 4 | 20,308 | 268.0 (O) | 280.9 (O) | 633.4 (O) |
| `lanes-3-width-2` | 6 | 28,283 | 59.8 (O) | 54.6 (O) | 277.2 (O) |
| `lanes-3-width-2-fixed` | 6 | 28,283 | 52.3 (O) | 68.9 (O) | 304.1 (O) |
| `lanes-2-width-3` | 6 | 27,446 | 268.7 (O) | 274.0 (O) | 549.2 (O) |
| `lanes-1-width-5` | 5 | 22,016 | 780.2 (E) | 780.2 (E) | 780.2 (E) |
| `lanes-2-width-2-ring-64` | 4 | 25,428 | 17.5 | 33.9 | 279.5 (O) |
| `lanes-2-width-2-ring-64-prefetch` | 4 | 25,828 | 16.6 | 11.9 | 227.2 (O) |
| `lanes-3-width-2-ring-64` | 6 | 35,963 | 10.4 | 11.1 | 40.5 (O) |
| `lanes-3-width-2-ring-64-prefetch` | 6 | 36,563 | 10.1 | 11.1 | 13.1 |
| `lanes-3-width-2-ring-64-prefetch-fixed` | 6 | 36,563 | 11.1 | 10.3 | 57.5 (O) |

With a ring of four tile columns the second stream starves. Only the
windows of one start column are in the ring at a time, and on `split-100`
one long window at the front holds the ring while the other stream has
nothing to issue. A deeper ring brings the streams back, but each copy
needs it, and six streams then cost more than today's seven lanes. Windows
fixed by stream lose against the shared pool in every case.

### A deeper ring with prefetch

| Run | Lanes | LUT sites | `plan` | `targets` | `split-100` |
|---|---|---|---|---|---|
| `lanes-2-ring-64-prefetch` | 2 | 16,130 | 70.3 (O) | 112.0 (O) | 780.2 (E) |
| `lanes-3-ring-64` | 3 | 21,416 | 24.5 | 37.4 | 391.4 (O) |
| `lanes-3-ring-64-prefetch` | 3 | 22,016 | 12.0 | 12.5 | 352.8 (O) |
| `lanes-3-ring-64-prefetch-tile` | 3 | 26,216 | 13.3 | 27.0 | 353.0 (O) |
| `lanes-4-ring-64` | 4 | 27,102 | 10.7 | 11.2 | 152.8 (O) |
| `lanes-4-ring-64-prefetch` | 4 | 27,902 | 10.4 | 11.1 | 124.4 (O) |
| `lanes-5-ring-64` | 5 | 32,788 | 10.0 | 10.3 | 30.8 |
| `lanes-5-ring-64-prefetch` | 5 | 33,788 | 9.8 | 9.6 | 13.1 |

Prefetch matters once the ring has room for it: three deep lanes carry the
two tuned cascades with it and not without it. Five deep lanes with
prefetch carry all three scenarios, with useful issue on `split-100` of
91.2%, at about 1,400 below today.

### One lane bus, or 128 bits

| Run | LUT sites | `plan` | `targets` | `split-100` |
|---|---|---|---|---|
| `lanes-5-ring-64-prefetch-one-bus` | 32,764 | 10.0 | 10.3 | 13.0 |
| `lanes-5-ring-64-prefetch-half-tile` | 33,532 | 9.9 | 9.8 | 13.2 |
| `lanes-3-ring-64-prefetch-one-bus` | 20,992 | 15.2 | 25.5 (O) | 354.8 (O) |
| `lanes-3-ring-64-prefetch-half-tile` | 21,760 | 15.2 | 27.3 | 361.1 (O) |

With five lanes one bus, or a tile every two cycles, costs nothing. With
three lanes both cost `targets`, because each lane then loads more of the
frame. A 128-bit bus saves only 128 `LUT4` a bus, since the strip ports
still give 256 bits, and halves the bus wires to the lanes.

### Fewer plain lanes, issue and kept columns

`--issue-front-first` is the existing rule. `--continue-band` lets a lane
keep the ring columns of its last band and start a segment of the same scale
and rows on them, without loading them again.

| Run | LUT sites | `plan` | `targets` | `split-100` |
|---|---|---|---|---|
| `lanes-5` | 26,388 | 13.3 | 22.4 | 146.5 (O) |
| `lanes-6` | 30,794 | 11.8 | 11.3 | 39.2 (O) |
| `lanes-5-front` | 26,888 | 10.9 | 12.7 | 118.3 (O) |
| `lanes-6-front` | 31,394 | 11.3 | 10.8 | 18.5 |
| `lanes-7-continue` | 35,830 | 10.5 | 10.3 | 10.8 |
| `lanes-5-continue` | 26,838 | 13.6 | 18.2 | 143.0 (O) |
| `lanes-4-ring-64-continue` | 27,462 | 11.3 | 11.5 | 152.5 (O) |
| `lanes-5-ring-64-continue` | 33,238 | 10.1 | 9.6 | 28.5 |

Kept columns are seldom of use. With five lanes, 215 of the 5,235 segments
of a `plan` frame start on them, because the next segment of a row group is
formed while the lane that holds its columns is still busy.

### The strip ports

`--interleave-scale0` serves scale 0 on ports 0 and 1 by even and odd tile
column instead of by halves of the row, so scanner A takes each port for
one tile column at a time. `--interleave-pairs` does the same for scales 1
and 2 on ports 2 and 3 and for scales 3 and 4 on ports 4 and 5.
`--lane-port-turn 4` gives a port that a lane asks for to the lanes in every
fourth cycle. Runs with six lanes or fewer use one bus unless named
otherwise.

| Run | LUT sites | `plan` | `targets` | `split-100` |
|---|---|---|---|---|
| `interleave-lanes-7` (two buses) | 35,200 | 10.0 | 10.0 | 9.5 |
| `interleave-lanes-6` (two buses) | 30,794 | 10.1 | 10.4 | 12.9 |
| `interleave-lanes-6-front` (two buses) | 31,394 | 10.1 | 10.1 | 11.7 |
| `interleave-lanes-6-continue` | 30,310 | 11.1 | 10.4 | 13.0 |
| `interleave-lanes-5` (two buses) | 26,388 | 11.7 | 11.6 | 92.2 (O) |
| `interleave-lanes-5-front` (two buses) | 26,888 | 11.7 | 11.8 | 75.2 (O) |
| `interleave-lanes-4` | 20,958 | 17.5 | 33.5 | 233.1 (O) |
| `interleave-lanes-4-front` | 21,358 | 13.4 | 27.6 | 221.0 (O) |
| `interleave-lanes-3` | 16,552 | 92.2 (O) | 128.7 (O) | 481.6 (O) |
| `interleave-lanes-3-ring-64-prefetch` (two buses) | 22,016 | 11.7 | 11.7 | 333.7 (O) |
| `interleave-lanes-3-ring-64-prefetch-one-bus` | 20,992 | 12.7 | 12.3 | 335.1 (O) |
| `interleave-lanes-4-ring-64-prefetch` (two buses) | 27,902 | 9.4 | 9.9 | 105.5 (O) |
| `interleave-lanes-5-ring-64-prefetch-one-bus` | 32,764 | 9.7 | 9.9 | 12.4 |
| `interleave-lanes-5-ring-64-prefetch-one-bus-half-tile` | 32,636 | 9.5 | 9.8 | 12.7 |
| `turn-lanes-5` | 25,364 | 11.7 | 12.3 | 77.4 (O) |
| `turn-lanes-4` | 20,958 | 18.2 | 32.6 | 215.6 (O) |
| `pairs-lanes-7` (two buses) | 35,712 | 8.7 | 8.5 | 8.9 |
| `pairs-lanes-6` | 30,026 | 9.2 | 9.6 | 11.3 |
| `pairs-lanes-5` | 25,620 | 10.2 | 10.4 | 62.6 (O) |
| `pairs-lanes-5-turn` | 25,620 | 10.6 | 11.5 | 60.0 (O) |
| `pairs-lanes-4` | 21,214 | 12.5 | 13.0 | 201.8 (O) |
| `pairs-lanes-3-ring-64-prefetch` | 21,248 | 10.3 | 10.2 | 322.2 (O) |
| `pairs-lanes-4-ring-64-prefetch` | 27,134 | 8.5 | 8.8 | 90.5 (O) |

The port split shortens the tails of every arrangement it was tried with,
at no lane area. On `plan` with seven lanes the cycles in which a scanner holds a
lane's port fall from 1,185,670 to 843,231 with scale 0 interleaved, and
the lanes hold their segments 48.1% of the time instead of 54.0%. The
lanes' turn adds little once the ports are split.

## Candidates on every scenario

Each `all-` run is the three-scenario run of the same name on every
scenario, with one bus unless named otherwise.

| Run | LUT sites | `plan` | `targets` | `split-100` | `split-248` | `band-40` | `band-40-split` | `lower-third-split` | `lower-third` | `lower-third-overload` |
|---|---|---|---|---|---|---|---|---|---|---|
| built (`plain-8-128-wide-tile-rate`) | 35,200 | 10.5 | 10.3 | 10.8 | 97.8 (O) | 143.8 (O) | 46.3 (O) | 42.5 (O) | 192.5 | 452.1 |
| `all-pairs-lanes-7` | 35,712 | 8.7 | 8.5 | 8.9 | 42.7 (O) | 69.7 (O) | 9.4 (O) | 27.9 | 132.9 | 439.6 |
| `all-interleave-lanes-7` | 35,200 | 10.0 | 10.0 | 9.5 | 66.8 (O) | 108.5 (O) | 26.9 (O) | 33.9 (O) | 161.4 | 443.2 |
| `all-pairs-lanes-6` | 30,026 | 9.2 | 9.6 | 11.3 | 139.5 (O) | 125.4 (O) | 56.5 (O) | 54.7 (O) | 180.8 | 532.7 |
| `all-interleave-lanes-6-one-bus` | 29,770 | 11.6 | 10.8 | 13.0 | 163.9 (O) | 154.1 (O) | 77.3 (O) | 62.8 (O) | 209.6 | 535.6 |
| `all-pairs-lanes-5-ring-64-prefetch` | 33,020 | 8.7 | 9.6 | 11.5 | 165.1 (O) | 51.5 (O) | 62.8 (O) | 63.6 (O) | 120.0 | 602.4 |
| `all-lanes-5-ring-64-prefetch` (two buses) | 33,788 | 9.8 | 9.6 | 13.1 | 185.9 (O) | 102.6 (O) | 81.4 (O) | 68.9 (O) | 162.4 | 604.0 |
| `all-lanes-3-width-2-ring-64-prefetch` (two buses) | 36,563 | 10.1 | 11.1 | 13.1 | 133.3 (O) | 140.2 (O) | 67.5 (O) | 57.4 (O) | 181.4 | 483.4 |
| `all-pairs-lanes-4` | 21,214 | 12.5 | 13.0 | 201.8 (O) | 478.8 (O) | 251.2 (O) | 211.9 (O) | 167.6 (O) | 319.8 | 780.2 (E) |
| `all-pairs-lanes-3-ring-64-prefetch` | 21,248 | 10.3 | 10.2 | 322.2 (O) | 687.6 (O) | 185.8 (O) | 286.4 (O) | 232.9 (O) | 272.9 | 780.2 (E) |

`lower-third` and `lower-third-overload` must come out withheld, and they
do in every run but those with three or four lanes, where
`lower-third-overload` does not finish within two frame times and so fails.
`split-100` is judged on issue as well, and passes in full only with five
deep lanes (91.2 to 91.4%).
No arrangement carries `split-248` or `band-40`. The best figures are those
of seven lanes with split ports (42.7 and 69.7 lines). Of the smaller
arrangements, five deep lanes do best on `band-40` (51.5 lines) and six plain
lanes on `split-248` (139.5). The two arrangements near 21,000 LUT sites
lose every scenario heavier than the tuned cascades by 160 lines or more.

On seeds 2 and 3 (`seed-2-…` and `seed-3-…` in `make cyclemodel-lean`):

| Run | Seed | `plan` | `targets` | `split-100` |
|---|---|---|---|---|
| `pairs-lanes-6` | 1, 2, 3 | 9.2, 9.4, 9.5 | 9.6, 9.6, 9.4 | 11.3, 12.1, 11.8 |
| `pairs-lanes-4` | 1, 2, 3 | 12.5, 12.1, 13.0 | 13.0, 12.5, 12.5 | 201.8 (O), 205.3 (O), 206.7 (O) |
| `pairs-lanes-3-ring-64-prefetch` | 1, 2, 3 | 10.3, 10.0, 10.4 | 10.2, 10.3, 10.0 | 322.2 (O), 324.8 (O), 325.4 (O) |

## What it would change in the RTL

Six or four plain lanes leave the lane and its band as they are. The changes
are elsewhere:

- Strips. The scale 0 strip chooses its read region by the tile column's
  low bit instead of the compare with `SCALE0_SPLIT_TILE`, and indexes the
  region by the tile column shifted right by one. With pairs, the strips of
  scales 1 to 4 get two read regions each in the same way.
- Crossbar. The port decode of scale 0 becomes the tile column's low bit, and
  with pairs ports 2 to 5 each serve two strips, one region of each. The
  two lane buses become one, broadcast to every lane, and its select grows
  from seven to nine sources. Scanner A's fetch then alternates ports every
  tile column, and scanner B's return select uses three of its unused
  inputs. Whether scanner A's fetch and return accept a port change within
  a half row was not checked.
- Late tables. Three lanes on each port for six lanes, or two for four.
- Scheduler. The lane count only.

Five deep lanes would also change the band: 32 words in each bank (two
`TRELLIS_DPR16X4` a bank and a select of the halves), a column word of
three bits, and a second band origin in the lane for the prefetch.

## Model changes and checks

The options `--issue-width` up to 8, `--windows-by-stream`,
`--continue-band`, `--interleave-scale0`, `--interleave-pairs` and
`--lane-port-turn` were added, each off by default. `--windows-by-stream`
needs a width of 2 or more, and `--continue-band` is refused with
`--prefetch`, `--band-buffers 2` or `--binned-segments`. Each refusal stops
with the usage text and exit status 2. With a width of 2 the streams take the
same ports and turns as before.

The defaults were checked against a copy of the committed model built from
c673821:

| Check | Before | After |
|---|---|---|
| `make cyclemodel-test`, output without the build lines | md5 `3b7b5ffa271c5f6eaa1bfd9f546c2271`, 9 passed, 0 failed | the same |
| `plain-8-128-wide-tile-rate` (study run) | reference output | byte-identical |
| `lanes-4-ring-64` (study run) | reference output | byte-identical |
| `kbcycle --full --loop 10 --table-read 6 --binned-segments --lanes 4 --issue-width 2 --bus-0-lanes 2` (run bins-4x2) | reference output | byte-identical |

`make test CI_JOBS=5` (the CI set) ended with `57 passed, 0 failed` on
0512090 from an empty build folder (454 s), and again on ed385c0, the final
model and make files (60 s). In the second run `cyclemodel-test` ran again
and the checks whose inputs had not changed since the first were taken from
their stamps.

## Not run and not checked

No RTL was changed, synthesized or simulated, and every area figure is an
estimate from the parts above. The paired ports' select, the single bus to
six lanes and the 2:1 select of a deep band were not placed, so their timing
is unknown. A lane that reads its band twice a cycle (one copy for two
streams) was not modelled, because the band's read path would need twice
the engine clock. Lanes of different kinds in one design, for example deep
and plain, cannot be expressed in the model. The model's own simplifications
stand (known issue 16 of the README): a lane receives a whole segment at
once, has no 16-slot limit, and the scheduler sees the scanner's column.
The reference-model load profiles (`make cyclemodel-profiles`) were not run
with any of the new options, and the candidates were run on three seeds
only for the three scenarios above.
