# Crossbar with one shared lane return bus: tried and not taken

The crossbar's seven lane returns (a registered 7:1 select of 256 bits per
lane) are about 7,200 of its 9,674 LUT4. A version with one shared 256-bit
return bus, broadcast to every lane with a per-lane valid and at most one lane
request accepted a cycle, was built on a branch from commit 268b5ed and run
on 2026-12-21.

Out of context it met its aims: 2,738 LUT4, 1,012 FF, 135.59 MHz against the
100 MHz target (118.62 MHz before). Its unit test, extended with the bus
limit, passed 949,384 checks (916,749 with two-cycle ports), and five planted
bugs were caught. The lanes' average need, from the cycle model, is 0.56 tile
a cycle for the plan cascade and 0.31 for the worst split.

In the whole design it lost throughput where the short frames concentrate
their survivors. With the shared bus the top-level scenario `deadline` went
from 61 passed, 0 failed to 12 passed, 1 failed:

```
deadline: GAP 20, blanking 64: late
FAIL scenario deadline: the engine missed the deadline even at GAP 20
```

`normal3`, `reset_capture` and the crossbar and scanner unit tests still
passed, and `normal5` failed as before (25 passed, 4 failed). The average
figure hides the bursts: every lane that takes a segment loads its first
tile columns at once, and one bus serializes them.

| Crossbar | LUT4 | Fmax (out of context) | `tb-deadline` |
|---|---|---|---|
| Seven lane returns (kept) | 9,674 | 118.62 MHz | 61 passed, 0 failed |
| One shared bus | 2,738 | 135.59 MHz | 12 passed, 1 failed |

The seven returns stay in the design. Two shared buses, or a lane that starts
issuing on the first loaded columns while the rest of its band arrives, are
the next candidates; the cycle model must first be changed to count the lanes'
bus limit per cycle, because it lets lanes on different ports load in the same
cycle.
