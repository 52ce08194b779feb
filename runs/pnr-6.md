# Placement without timing weights

The static placer weighs timing as well as wire length. Every probe above
72% failed to route (`runs/pnr-5.md`), and the engine clock's estimates are
far below target, so the placer might be pulling cells together for timing
at the cost of congestion. Attempt 6 turned the timing weights off
(`--no-tmdriv`) and otherwise repeated the runs of `runs/pnr-5.md`: the whole
design and the probes with four and five lanes, router1, seed 1.

| Run | Command |
|---|---|
| N7 | `make pnr SEED=1 ROUTER=router1 PNR_OPTIONS=--no-tmdriv` |
| N7-r2 | `make pnr SEED=2 ROUTER=router2 PNR_OPTIONS=--no-tmdriv` |
| N5 | `make probe-lanes PROBE_LANES=5 ROUTER=router1 PNR_OPTIONS=--no-tmdriv` |
| N4 | `make probe-lanes PROBE_LANES=4 ROUTER=router1 PNR_OPTIONS=--no-tmdriv` |

The netlist is that of ae59e9e (the RTL of ab33369): 74,454 TRELLIS_COMB
(89%). The four runs were started side by side on 2026-12-22 at 22:35.

## Results

| Run | Placed wire length | Engine estimate | Router1 arcs left | Same with timing weights (`runs/pnr-5.md`) |
|---|---|---|---|---|
| N7 | 849,522 | 30.42 MHz | 211,369 of 340,210 after 8,163 s | 153,873 of 339,918 after 8,745 s |
| N5 | 656,452 | 39.64 MHz | 125,418 of 302,559 after 8,258 s | 71,041 of 303,396 after 8,052 s |
| N4 | 578,503 | 40.81 MHz | 66,822 of 279,651 after 8,382 s | 47,042 of 280,153 after 8,151 s |

All three were stopped at that point. N7-r2 never left the static placer's
strict legalisation and was stopped after 92 minutes:

    Info: overlap: COMB=11.5%, FF=2.0%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 75304 cells...

The placement without timing weights has about 4% less wire on the
four-lane probe (578,503 against about 600,000), but router1 leaves more
arcs unrouted at the same time on every size. The engine estimates are
lower too. The timing weights therefore do not cause the congestion, and the
default placement stays. No placement picture was made, because `make pnr`
writes the design only after routing.

## Not done

No run routed, so there is no timing or hold figure. Router2 was not run on
a placement without timing weights, because its run did not get past
legalisation. The picture of `runs/pnr-5.md` stands: router1 routes the
probe at 67% and does not finish the one at 72% within about two hours and
twenty minutes.
