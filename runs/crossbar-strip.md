# Crossbar with the scale 0 strip buffer

The strip buffer's ports accept a request in every cycle outside reset
(`request_ready = !rst`) and answer two cycles later, and scale 0 splits its two
ports at tile column 80. The crossbar first marked ports 5 and 6 as two-cycle
ports, after the plan's assumption that small strips need two cycles a tile.
`kb_pkg::PORT_TWO_CYCLES` is now zero, so scanner B and the lanes get a tile
every cycle on every port. The two-cycle mechanism stays, and `make crossbar-test`
runs it with ports 5 and 6 marked.

`make scanner-chain` (2026-12-21) joins `kb_strip_buffer` (scale 0, one
reader), the crossbar and scanner A. The testbench streams pixels into the strip
without ever stalling, drives random requests on lane 0, stalls the outputs, and
compares every survivor, detection and row end with its own cascade.

| Frame | Cycles | Lane tiles | Least free strip rows | Result |
|---|---|---|---|---|
| 700 x 100, T = 12 | 76,706 | 0 | 40 | ok |
| 700 x 100, T = 5, lane 30%, output ready 40% | 76,715 | 10,223 | 40 | ok |
| 1280 x 90, T = 12, lane 10% | 150,989 | 20,815 | 40 | ok |

```
62257 passed, 0 failed
```

The first run failed one check, because the testbench counted lane requests
that were still in flight when the frame ended. The check now allows them and
requires that none is overdue. With the scale 0 split moved by one tile column
in a copy of the crossbar (`<` changed to `<=`) the same test reported
37,769 failures.

Not checked: scales 1 to 8 and scanner B through their strips, the strip's
overrun path, and the path from the crossbar's request select into the strip's
tile decode in placed timing.
