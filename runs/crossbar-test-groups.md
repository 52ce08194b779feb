# Crossbar unit test for the lane groups

The crossbar unit test still modelled the old arbitration, in which every
port served the seven lanes round-robin. Its reference therefore accepted two
lanes of one group in the same cycle, which the two return buses forbid, and
`make crossbar-test` failed from cycle 3 on. Every later mismatch followed
from the reference's different grants.

The reference arbiter in `tb/unit/crossbar/crossbar_test.cpp` is now written
from the arbitration rules of the strip read crossbar. It holds an owner
group for every port, a start lane for each group and the port use of the
cycle before, and predicts every `*_request_ready` from the two-cycle rule,
the scanners' priority, the owner rule with its fallback to a port the other
group does not request, the search from each group's start and the hand-over
after the owner's service. Owners and starts return to group 0 and the lowest
lane after every reset. The strip model now answers whatever the crossbar
presents, with noise in every other cycle, and each response is compared
four cycles after its grant. A lane response must reach the accepted lane
only, and its tile must appear on every lane of the group.

Besides the reference, the test checks the outputs alone. A ready needs a
request with a port, at most one lane of a group and one reader of a port are
accepted in a cycle, at most one lane of a group sees a response, and every
response is the tile of the request that the crossbar accepted four cycles
before. Three phases were added to the light, heavy, medium and mid-traffic
reset phases: lanes on scale 0 beside scanner A, every lane on one port
holding its request until it is accepted, and resets of 1 to 3 cycles in
traffic. A run fails when one of the arbitration cases it counts never
occurs. With no traffic, `crossbar_test 1 0` gives 105 passed, 11 failed.

Two points of the section were read as follows.

1. The section says that while `rst` is high the crossbar presents no strip
   request, but also that `strip_request_valid` and the responses leave
   registers, and the engine reset is synchronous. In the first cycle of a
   reset a registered output can still show the grant or the response of the
   cycle before. The test accepts either there and checks the request fields
   or the tile when they are shown. From the second reset cycle on it allows
   no strip request, and no response of a request accepted before the reset
   may ever appear. The old test required the request to be presented, so
   this check is looser than before. The RTL presents them all.
2. "A request of the owner group was accepted on *p* in the previous cycle"
   was taken to mean the group that owns *p* now. That includes a service
   the group took through the fallback in the cycle before it became the
   owner, after which it hands the port over if both groups want it.

```
first reset cycle: 499 strip requests presented, 0 withheld; 477 responses shown, 0 dropped
coverage: ... new owner hands over after a service it took unowned 1423,
```

Both builds of `make crossbar-test` now pass, and the RTL agrees with the
section on every point that the test checks. The RTL was not changed.

| Run | Before (e66f4a7) | After |
|---|---|---|
| `make crossbar-test`, seed 1, 20,000 cycles a phase | 424,014 passed, 250,925 failed | 3,650,508 passed, 0 failed |
| `make crossbar-test`, two-cycle ports 5 and 6 | 371,867 passed, 189,970 failed | 3,365,721 passed, 0 failed |
| `build/scanner/crossbar/crossbar_test 2 400000` | not run | 72,962,438 passed, 0 failed |
| `build/scanner/crossbar/crossbar_test 3 400000` | not run | 72,999,767 passed, 0 failed |
| `build/scanner/crossbar/crossbar_test 4 400000` | not run | 72,975,224 passed, 0 failed |
| `build/scanner/crossbar_slow/crossbar_test 5 400000` | not run | 67,470,550 passed, 0 failed |

The before figure with two-cycle ports comes from running
`build/scanner/crossbar_slow/crossbar_test 1 20000` by hand, because make
stops at the first failing run.

The test must fail on planted bugs. `tb/unit/crossbar/planted.txt` holds ten
of them, run on copies of the crossbar under the build folder with
`bash tb/unit/scanner/planted.sh build/planted tb/unit/crossbar/planted.txt`
(seed 1, 5,000 cycles a phase). The two-cycle bug needs the build with
two-cycle ports and was built by hand with the flags of that make rule.

| Bug | Change | Result |
|---|---|---|
| `group-two-lanes` | Group 0 accepts every candidate | 865,230 passed, 122,354 failed |
| `owner-ignored` | Group 1 ignores the owner | 823,019 passed, 86,313 failed |
| `owner-kept` | No hand-over after the owner's service | 801,865 passed, 51,363 failed |
| `start-stuck` | Group 1's start never moves | 852,589 passed, 29,775 failed |
| `scanner-shared` | A lane may take a port that scanner B takes | 819,210 passed, 64,150 failed |
| `reset-keeps` | Reset clears only the first lane valid stage | 911,090 passed, 180 failed |
| `bus-lane-3` | Lane 3 sees bus 1 | 889,821 passed, 21,338 failed |
| `lane-valid-ignored` | A lane request counts without its valid | 881,184 passed, 17,799 failed |
| `high-scale-routed` | Scales above 8 go to port 6 | 897,089 passed, 10,931 failed |
| `scanner-b-return` | Scanner B's tile from the next port | 873,159 passed, 38,000 failed |
| `two-cycle-ignored` | Two-cycle ports never held | 805,299 passed, 49,094 failed |

In `group-two-lanes` the checks on the outputs alone fail as well (12,378
cycles with two lanes of a group accepted, 12,326 with two lane responses of
a group).

Not checked: the wait of a single lane, which the section does not bound;
`make scanner-planted`, whose crossbar row still names the old round-robin
register and no longer plants anything; the top-level testbench, since no RTL
changed. The test is a random simulation of five seeds and proves nothing
beyond the cycles it ran.
