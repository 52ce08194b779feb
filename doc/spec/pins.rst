Pins and external timing
------------------------

The sensor bus sits in bank 7 on the left edge and the video bus in bank 2 on
the right edge, each inside one group of four PIO rows, with the sensor clock
on the upper-left PLL's dedicated input. The SPI pins and the two side-band
pins share bank 0 on the top edge, with SCK on a primary clock pin. The
oscillator is on the upper-right PLL's dedicated input in bank 1. The board
fixes the buses, and the oscillator site is an assumption of this plan.

Pin and bank plan
~~~~~~~~~~~~~~~~~

``constraints/pin_manifest.tsv`` lists every port with its site, bank,
standard and clock frequency, and ``constraints/kb_top.lpf`` applies them.
``tools/check_manifest.py`` compares the two, the package pin database and,
when given ``--json``, the IO cells of a routed design. It fails on any
difference, a missing or extra port, a site used twice, or a bank whose ports
need different VCCIO.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Ports
     - Sites
   * - 7 (left)
     - 1.8 V
     - ``sensor_pclk``, ``sensor_data[0]`` to ``[9]``, ``sensor_lv``,
       ``sensor_fv``
     - C2 (ULC_GPLL0T_IN), then C4, C3, D4, D3, B1, B3, D2, E1, E3, D1, then
       F2, F1
   * - 2 (right)
     - 1.8 V
     - ``video_pclk``, ``video_data[0]`` to ``[9]``, ``video_lv``,
       ``video_fv``
     - C23, then C24, D23, D24, B26, B24, D25, E26, E24, D26, F25, then F26,
       E23
   * - 0 (top)
     - 3.3 V
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n``,
       ``sensor_reset_n``
     - A12 (PCLKT0_0), A11, A13, A10, C10, B10
   * - 1 (top)
     - 3.3 V
     - ``osc_25m``
     - A24 (URC_GPLL1T_IN)

The sensor sites are PIO rows 11 to 20 of the left edge and the video sites
rows 11 to 20 of the right edge. C1, the complement of the sensor clock
input, and C25 and C26, the right edge's PLL inputs, are left unused.
``spi_cs_n`` has the I/O cell's pull-up, so the slave stays deselected while
the host is not driving it. The clock constraints are 74.25 MHz on
``sensor_pclk`` and 25 MHz on ``spi_sck`` and ``osc_25m``. nextpnr derives
the four PLL outputs from the PLL settings.

SPI timing budget
~~~~~~~~~~~~~~~~~

The host runs SPI mode 0 at up to 25 MHz. Figures marked "assumed" come from
no data sheet and must be confirmed for the board and the host.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - SCK period, high and low time
     - 40 ns, 18 ns minimum
     - 25 MHz, duty cycle 45 to 55% (assumed)
   * - Host MOSI clock-to-output after SCK falls
     - 5 ns maximum
     - assumed
   * - Host MISO setup before SCK rises
     - 5 ns
     - assumed
   * - Board skew between SCK and any data pin
     - 1 ns
     - assumed
   * - MOSI setup at the device pins
     - 18 - 5 - 1 = 12 ns
     - The MOSI pad-to-flop delay minus the SCK insertion delay plus flop
       setup must stay below this
   * - MISO from SCK falling at the device pins
     - 18 - 5 - 1 = 12 ns maximum
     - SCK insertion, clock-to-output, routing and output buffer together
   * - CS_N falling to first SCK rising
     - 20 ns minimum
     - The clear is released through ``armed``, one LUT and routing of at most
       15 ns, plus 5 ns recovery (assumed)
   * - CS_N high between transfers
     - 80 ns minimum
     - Four control cycles
   * - SCK rising to CS_N rising after the last bit
     - 20 ns minimum
     - Half a period, so the last word is complete

nextpnr reports no input or output timing for the pins, so the budget above
is not yet checked. The pin ring run (``make control-ring``, 2026-12-21)
reports 4.65 ns from the SPI input pins to the slave's flops and 3.76 ns
from ``armed`` to the cleared flops, without the SCK insertion delay, which
the budget also needs.

Oscillator budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Frequency and tolerance
     - 25 MHz, ±50 ppm
     - assumed
   * - Duty cycle
     - 45 to 55%
     - assumed
   * - PLL phase detector input
     - 25 MHz, inside 3.125 to 400 MHz
     - CLKI_DIV 1
   * - VCO
     - 600 MHz, inside 400 to 800 MHz
     - 25 MHz x 3 x 8
   * - Engine clock margin over the pixel clock
     - 75 / 74.25 - 1 = 1.01%, at least 1.005% with the oscillator 50 ppm
       slow
     - The sensor clock may be at most that much fast

The control domain is in reset until the upper-right PLL locks, so the
oscillator's start-up time only delays the first register access.
