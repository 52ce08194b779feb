# Routing probes with fewer late lanes

Attempt 5 placed the netlist of ae6435e (74,456 of 83,640 TRELLIS_COMB, 89%)
and did not route, like the twelve runs before it. To find out at which size
and where the design stops routing, it was then placed and routed with late
lanes tied off (`make probe-lanes PROBE_LANES=n`, which keeps lanes 0 to
*n* - 1 and ties the outputs of the others to zero, so that synthesis removes
their crossbar and table logic too). A probe is not a working design. It
shows what the fabric can carry.

Every run is nextpnr 0.11.1 on seed 1 with the static placer, on
2026-12-22. The probes of two to five lanes on ae6435e were built in copies
of the tree whose `kb_engine.sv` is the output of `tools/trim_lanes.py` for
that count, compared with `diff`, and went through `make synth pack` and
`make pnr` or `make place route` there.

## Attempt 5, seven lanes

The static placer took 611.7 s of annealing. Its clock estimates: engine
34.53 MHz, control 42.94 MHz, capture 68.39 MHz (all three below target),
output 100.92 MHz. Router2, run again on the saved placement with its heat
map, gave an overuse of 168,012, 113,433, 95,700, 90,608, 91,810, 96,372 and
102,080 over seven passes and was stopped. Router1 on the same placement had
153,873 of 339,918 arcs left after 8,745 s and was stopped, at about the
rate of router1 in `runs/pnr-2.md`.

## Probes

| Lanes | TRELLIS_COMB | Engine estimate | Router2 overuse, lowest (pass) | Router1 |
|---|---|---|---|---|
| 7 | 74,456 (89.0%) | 34.53 MHz | 90,608 (4) | 153,873 of 339,918 arcs left after 8,745 s, stopped |
| 5 | 65,964 (78.9%) | 45.10 MHz | 48,048 (6) | 71,041 of 303,396 arcs left after 8,052 s, stopped |
| 4 | 60,668 (72.5%) | 32.86 MHz | 31,004 (7) | 47,042 of 280,153 arcs left after 8,151 s, stopped |
| 4, heap placer | 60,668 (72.5%) | 31.67 MHz | 39,292 (7) | not run |
| 3 | 56,327 (67.3%) | 40.87 MHz | 24,583 (9) | Routed in 6,824 s, engine 56.40 MHz |
| 2 | 52,367 (62.6%) | 43.77 MHz | 14,182 (10) | Routed in 1,742 s, engine 54.47 MHz |

Router2 turned back up after its lowest pass in every run and was stopped
there. Router1 ran on each saved placement (`make place route`), four runs
side by side with other jobs, so its times are longer than on an idle
machine. The frequencies in that column are achieved figures without
constraints (see below). The heap placer legalized the four-lane probe,
where it cannot legalize the whole design, but at a wirelength of 775,361 against 600,074
for the static placer, and router2 did worse on it. Router1 is the better router for
this design: it routed the two- and three-lane probes where router2 stalled.

## Where the congestion is

Router2's heat maps (`--router2-heatmap`) count the wires used by more than
one net. At 89% (pass 4) the overuse covers the left two thirds of the
device, and the nets that carry it belong to the seven lanes (26%), the
crossbar (20%), the scanners (17%), the strips (11%), the late tables (8%)
and the scalers (7%). At 62% (two lanes, pass 10) it is concentrated where
the crossbar's cells lie, between X24 and X72 and between Y40 and Y88, and
its nets are the crossbar's (24%), the strips' (23%), the scanners' (20%),
the lanes' (11%), the scalers' (10%) and the tables' (4%). By wire type,
the 2-tile and 6-tile spans carry 71% of it (V02 24%, H06 22%, H02 18%, V06
7%) and the tiles' own input wires 11%.

The nets with the most overuse are select lines of wide selects: the
crossbar's return selects (`bus_port`, `scanner_b_port`, each driving 256
LUTs), the scanners' fetch stall (`next_full`) and column select, and the
lanes' band column turns.

## First routed timing

Router1 on the saved placement of the two-lane probe routed every net. A
saved placement comes back without its clock constraints, so that run timed
every clock against nextpnr's default of 12 MHz, and its figures are
achieved frequencies only. `make probe-lanes PROBE_LANES=2 ROUTER=router1`
places and routes in one run with the constraints. On 75b12bc it placed in
361 s of annealing and routed its 242,381 arcs in 1,959 s:

| Clock | Achieved | Target |
|---|---|---|
| `clk_engine` | 55.53 MHz | 75 MHz, fails |
| `clk_control` | 97.65 MHz | 50 MHz |
| `clk_capture` | 93.21 MHz | 74.25 MHz |
| `clk_output` | 93.80 MHz | 74.25 MHz |
| `sensor_pclk` | 641.03 MHz | 74.25 MHz |
| `spi_sck` | 159.26 MHz | 25 MHz |

nextpnr printed no hold violation, and it prints a count only when there is
one. The placement is `pnr-5-probe2-placement.png`: the two scanners (red
and green) take most of the left and the middle, the two lanes (yellow and
blue) the lower edge. The pictures of the probe on ab33369 and of the
three-lane probe are `pnr-5-probe2-ab33369-placement.png` and
`pnr-5-probe3-placement.png`.

The worst engine path of the routed probe ran from a scaler's `frame_done`
through the frame controller to strip 0, 18.36 ns with 3.16 ns in 13 LUTs in
the route without constraints (below) and 18.01 ns with them:

    engine.scalers[5].scaler.flush_due -> frame_done        3.09 ns wire to the frame controller
    engine.frame: !clean && !(&unit_done) -> luma_ready     4 LUTs, 1.77 ns wire
    luma_ready -> engine.pixel_valid                        2.65 ns wire to strip 0
    engine.strip0.buffer: take -> row enable -> overrun CE  5 LUTs

The AND of `unit_done` is now read through a register (db35d08), which takes
the units' done flags off the path to `luma_ready`. The same probe on
db35d08 reached 59.94 MHz (capture 99.56, control 81.34, output 95.03 MHz,
all met), and its worst engine path then ran from the
engine reset through the late tables' grant to a table RAM's address,
16.68 ns with 1.90 ns in cells and 11.89 ns in two wires (the reset net
5.70 ns, the grant to the address select 6.19 ns). The grant no longer looks
at the reset (ab33369), because a read in reset is harmless. On ab33369 the
probe packs to 52,031 TRELLIS_COMB and reaches 67.21 MHz, with the other
clocks met (capture 92.44, control 90.12, output 92.34 MHz) and no hold
violation printed. Its worst engine path is now a handshake: scanner B's
request runs through the crossbar's port decode and grant back to the
scanner as `scanner_b_request_ready`, and on through the fetch's accept, the
output queue's room and the row start into the tile register's enable,
14.88 ns with 2.75 ns in 11 LUTs. Cutting it needs a registered ready
between the crossbar and the scanners, which changes their cycles and was
not tried.

| Commit | `clk_engine` | Worst engine path |
|---|---|---|
| 75b12bc | 55.53 MHz | Scaler `frame_done` to strip 0 through `luma_ready`, 18.01 ns |
| db35d08 | 59.94 MHz | Engine reset to a late table RAM's address, 16.68 ns |
| ab33369 | 67.21 MHz | Scanner B's request to its own tile register through the crossbar's ready, 14.88 ns |

## Not done

No probe is a working design, and none of these runs is a routed whole
design. The routes without constraints timed setup and hold against the
wrong clocks, so only their achieved frequencies are given. The heat maps were made for one pass each. Whether the crossbar, the scanners
or the strips should give way first is not decided by these runs.

## What follows

A whole design that routes needs about 18,000 fewer TRELLIS_COMB than
ae6435e, near the three-lane probe's 67%, or much less wire in the crossbar,
the strips and the scanners, which carry two thirds of the congestion that
remains at 62%. That is an architecture decision. The engine clock needs the
handshake between the crossbar and the scanners registered, and more paths
after it. Place and route of the whole design should use router1
(`make pnr ROUTER=router1`).
