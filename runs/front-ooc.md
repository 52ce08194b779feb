# Front end: out-of-context timing and pin placement

## What was run

Each larger unit of the front end was synthesized alone and placed and routed
out of context with `make front-ooc` (Yosys `read_slang` and `synth_ecp5`,
then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 100`, one thread, default seed). The target is 100 MHz for every unit,
about a third above the 74.25 MHz capture and output clocks and the 75 MHz
engine clock. These runs set `KB_FABRIC_PIN_REGISTERS`, so the I/O registers
are ordinary fabric flip-flops, because nextpnr packs `IFS1P3DX` and
`OFS1P3DX` only next to a real pin.

`make front-pins` placed and routed the whole front end (`kb_front` inside
the harness `tb/unit/output/pins/kb_front_pins.sv`) on the sensor and video
pins of `constraints/kb_top.lpf`, with the sensor clock driving the capture
and output domains directly and `osc_25m` standing in for the engine clock at
75 MHz. It checks that the 25 I/O cells (12 input registers, 12 output
registers, the `ODDRX1F`) were packed next to their pins.

## Results

Runs of 2026-12-21 on the final RTL:

| Unit | LUT4 | FF | EBR | MULT18X18D | Fmax (target) |
|---|---|---|---|---|---|
| `kb_sensor_rx` | 544 | 359 | 0 | 0 | 124.07 MHz (100) |
| `kb_luma_front` | 105 | 296 | 0 | 2 | 165.78 MHz (100) |
| `kb_video_out` | 908 | 278 | 0 | 0 | 102.13 MHz (100) |
| `kb_front`, synthesis only (`make front-synth`) | 1,834 | 1,190 | 2 | 2 | not run |

`kb_front` also has 490 PFUMX, 202 L6MUX21 and 290 CCU2C cells. The two block
RAMs are the two FIFOs. No distributed RAM is used.

From the pin-level run:

```
check_ooc: clock $glbnet$osc_25m$TRELLIS_IO_IN: 140.51 MHz, target 75.00 MHz, PASS
check_ooc: clock $glbnet$sensor_pclk$TRELLIS_IO_IN: 88.87 MHz, target 74.25 MHz, PASS
check_ooc: 25 registers in I/O cells, 25 expected
```

## Failures and fixes

The first pin-level run missed the capture clock at 61.5 MHz. The worst path
ran from the decoded Gray pointer of the passthrough FIFO through the
empty and level logic into the output's read decision. The pointer decode was
moved into a register stage of its own. The next runs (56.7 to 65.0 MHz)
showed two more paths: the input register on the left edge feeding the frame
checks of the receiver directly, with 5.2 ns of routing across the device,
and the block RAM's 4.85 ns clock-to-out feeding the output's read logic. A
fabric register after the input registers, a word stage in front of the
engine queue, a registered fill compare and a fabric output register in the
FIFO fixed both. The passthrough delay grew from 12 to 16 pixel clocks.

The first out-of-context run of `kb_video_out` reached 74.58 MHz. Its worst
path went from the line-start decision through the line number compares into
the embedded byte multiplexer. The compares of the next line number, the
header and record ranges and the line width are now flags computed a clock
ahead.

| Run | Before | After |
|---|---|---|
| Pin level, capture clock | 61.51 MHz | 88.87 MHz |
| `kb_video_out` out of context | 74.58 MHz | 102.13 MHz |

The first out-of-context attempt of `kb_sensor_rx` and `kb_video_out` failed
in the packer ("Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC"), and `check_ooc.py` failed on the missing frequency report as
intended. That led to `KB_FABRIC_PIN_REGISTERS`.

## Not checked

Only the default seed was run. The pin-level run has no PLLs, so the
capture and output clocks are one net, and the crossing paths of the two
FIFOs were not timed against a bound. The I/O timing of the sensor and video
buses is not computed by nextpnr and rests on the assumed figures of the
specification's timing budgets.
