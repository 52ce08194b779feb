# Full-size runs on four lanes with parity ports

The full-size runs outside CI were repeated on 8c97282, which has four late
lanes on one bus, the strip ports split by tile column parity and the
registered detection handshake. They ran in a copy of the tree on
2026-12-23, beside three place-and-route runs.

| Run | 6d1414d, seven lanes (`runs/tb-full-3.md`) | 8c97282 |
|---|---|---|
| `make tb-full` | 17 passed, 0 failed | 17 passed, 0 failed |
| `make tb-full60` | 249 passed, 0 failed, 2,899 s | 249 passed, 0 failed, 1,011.6 ms simulated in 2,018 s |
| `make tb-coverage` | 95.8% (3,887 of 4,059 lines) | 95.7% (4,041 of 4,222 lines) |
| `make tb-tail256` | 50 passed, 4 failed (1ab05f9) | 28 passed, 4 failed |

Every frame of `tb-full` and `tb-full60` is reported byte for byte with the
model's records, as with seven lanes.

`tb-tail256` fails worse than before. With seven lanes the frame of 256
detections in 256 groups overran a strip with the rows 32 to 64 lines apart
and was late at `GAP` 20 with the rows 96 lines apart. With four lanes every
spacing up to 96 lines overruns a strip:

    scenario: rows of detections 96 lines apart
    tail256: GAP 20: WITHHELD|OVERRUN
    FAIL tail256 rows spread until the frame is reported: withheld with OVERRUN at every spacing up to 96 lines

The rows of that frame hold windows that run every stage, so four lanes
hold their strip rows longer than seven did. The cause was not traced
further, and the strip that overran was not read from the registers.

`make tb-netlist` on this commit is recorded in `runs/netlist-smoke.md`.
