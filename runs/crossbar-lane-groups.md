# Crossbar with two lane return buses

The crossbar's seven lane returns, a registered eight-input select of 256
bits for each lane, were about 7,200 of its 9,433 LUT4 under
`synth_ecp5 -nowidelut`. They are replaced by two shared buses, lanes 0 to 3
on bus 0 and lanes 4 to 6 on bus 1, the grouping of the late tables' ports.
Each bus is one registered select of the strip responses, every lane of a
group sees its bus, and only the accepted lane sees `lane_response_valid`.
The crossbar accepts at most one lane request of each group in a cycle. The
lane interface, `TILE_LATENCY`, the scanners' paths and their priority are
unchanged. One bus for all seven lanes had made the top-level `deadline`
scenario miss its deadline (`runs/crossbar-shared-bus.md`).

The first arbiter compared the two groups' first choices in the same cycle:
the group with priority kept its choice and the other group took its next
lane on another port. It matched its own reference model, but placed out of
context it reached only 65.82 MHz, and 75.15 MHz after the round-robin search
was flattened, because the second group's choice waited for the first
group's. The arbiter now gives every port an owner group. A lane may take a
free port that its group owns, or one that no lane of the other group
requests, so each group searches alone and two lanes can never meet on one
port. A port that both groups want passes to the other group two cycles after
its owner is first served there. The strip request valids and the buses'
port numbers are now formed a cycle after the grant from registered grants,
and each port's request select takes the lane number of the one group that
may use the port, which took the last two LUT levels off the arbitration.
Ownership without the fallback to an unwanted port was tried in the cycle
model and lost (`--frames 1`, default loop: worst split tail 20,029 cycles
against 15,156, lower third 78 overruns against 0), because the model's
lanes request only every second cycle and each gap handed the port away.

| Crossbar | LUT4 | PFUMX | L6MUX21 | FF | Fmax, `-nowidelut` netlist | Fmax, `make scanner-ooc` |
|---|---|---|---|---|---|---|
| Seven lane returns (cc53da6) | 9,433 | 4,376 | 2,188 | 2,665 | 109.93 MHz | 118.62 MHz (`runs/crossbar-ooc.md`) |
| Same-cycle group comparison | 4,389 | 1,816 | 908 | 1,318 | 75.15 MHz | not run |
| Port owners (kept) | 4,219 | 1,816 | 908 | 1,351 | 107.78 MHz | 107.04 MHz (4,360 LUT4) |

The cell counts come from
`yosys -p "read_slang --top kb_strip_crossbar rtl/pkg/kb_pkg.sv rtl/engine/kb_scanner_select.sv rtl/engine/kb_strip_crossbar.sv; synth_ecp5 -nowidelut -top kb_strip_crossbar; tee -o stat.txt stat"`.
There are no CCU2C, distributed RAM, EBR or multipliers, so the LUT sites
equal the LUT4. The `-nowidelut` timing synthesizes
`tb/unit/crossbar/crossbar_timing.sv` the same way and places it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json netlist.json --freq 100 --seed 1`.
The before figure of that column was measured the same way on the RTL of
cc53da6. The last column is `make build/scanner/ooc/crossbar/summary.txt`,
which uses the default `synth_ecp5` and the static placer.

```
Info: Max frequency for clock 'clk': 107.78 MHz (PASS at 100.00 MHz)
Info: 2.54 ns logic, 6.74 ns routing
crossbar: Fmax 107.04 MHz, meets the 100 MHz out-of-context aim
```

The slowest path runs from a lane's request through the port decode, the
candidate and the group search into the group's start register, ten LUT
levels and 9.28 ns. The ready output is one level earlier.

The aim of 3,000 LUT4 is missed by 1,219. The four return selects alone take
3,328: 256 for scanner A, 1,024 for scanner B and 1,024 for each bus. A LUT4
passes at most two of its inputs as data, so a select of seven ports needs
four LUT4 a bit even with the free PFUMX and L6MUX21, and two independent
buses cannot share them. The request selects take 560 and the arbitration
331. Scanner B's return is an eight-input select with three unused inputs; a
five-input select would take 768 LUT4, but the scanner paths were to stay as
they are, so it was left alone.

The cycle model now limits the lanes to one tile a bus a cycle with the
crossbar's arbitration, and `--no-bus-limit` restores the old model, whose
output it reproduces line for line (`--frames 1`). In
`build/perf/kbcycle --full --loop 10 --table-read 6` the limit changes no
verdict: 4 passed, 5 failed in both runs, every failure on the 85% issue
target. The scenario lines are in the specification's rates section. The
tails of the carried scenarios grow by at most 0.5 lines. The withheld lower
third ends 63.9 lines after line 720 with 30 overruns, against 58.4 lines and
none without the limit. The worst split, with and without the limit:

```
  lane buses: 10085 lane requests/frame held back from an idle port, 87995 port handovers/frame
  tail after line 720: worst 20214 cycles (12.1 lines) against 29237
PASS split-248 (carried expected)

  lane buses: no limit
  tail after line 720: worst 19360 cycles (11.6 lines) against 29237
PASS split-248 (carried expected)
```

The load sweep of the same runs moves. The lower third at a uniform average
of 8 is carried without the buses and not with them:

```
shape      param  frame avg  peak late  overruns tail lines      issue   result
uniform     8.00      4.620      2.764         0       20.0      74.7%      not
uniform     8.00      4.620      2.765         0        9.5      74.7%  carried
```

The sparse points (split 3.9 carried, 4.2 not) are the same in both runs.
With `--lane-tile-cycles 1`, which is the rate of the RTL lane, the dense
point is carried with the buses (16.0 lines against 10.0 without), so part of
the loss comes from the model's two-cycle lane input.

The crossbar unit test fails: `make crossbar-test` gives 424,014 passed,
250,925 failed, and the two-cycle-port build 371,867 passed, 189,970 failed.
Its reference arbiter still serves each port round-robin over all seven
lanes, so it accepts two lanes of one group in a cycle, which the new
specification forbids. The first mismatch is in cycle 3, ready 0x045 against
0x055 expected, where the reference also accepts lane 2 beside lane 0. Every
later mismatch follows from the reference's different grants. The test is
wrong for the new arbitration and was not changed. A copy of it with the
owner rule as its reference, kept outside the repository, passed 831,522
checks (743,414 with two-cycle ports, 16,665,594 on a long run of seed 2) and
failed on each of five planted bugs.

Top-level testbench, kb_top built from `rtl/files.f`:

| Scenario | Before (cc53da6) | After |
|---|---|---|
| `tb-deadline` | 61 passed, 0 failed | 61 passed, 0 failed |
| `tb-normal3` | 29 passed, 0 failed | 29 passed, 0 failed |
| `tb-reset_engine` | 36 passed, 0 failed | 36 passed, 0 failed |

The deadline sweep still passes, but its crossing moved by one step of the
frame gap, so the engine finishes a little later than before:

```
before: PASS deadline sweep: crossing at GAP 15 with line blanking 64 to 65, repeats late then in time; 4 late, 10 in time
after:  PASS deadline sweep: crossing at GAP 16 with line blanking 64 to 65, repeats late then in time; 5 late, 9 in time
```

`make scanner-lint scanner-select lint cyclemodel-test` pass (cycle model
9 passed, 0 failed). The crossbar with both scanners
(`make build/scanner/ooc/readers/summary.txt`) now places at 102.10 MHz with
17,518 LUT4 under the default `synth_ecp5`, against 104.36 MHz and 22,779
before (`runs/scanner-ooc.md`). Its slowest path now lies inside scanner A's
fetch and does not pass through the crossbar.

Not checked: the path from the crossbar's request select into the strip
buffer's tile decode, which has one more LUT level than before and is timed
only in the whole design; hold; the whole-design synthesis and packing; and
any bound on the wait of a single lane, which the owner rule does not give.
The other tables of the rates section were made without the bus limit.
