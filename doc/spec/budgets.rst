Interface timing budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Each external interface is budgeted below from the figures of this specification and the
interface document, the ECP5 documents where they give a figure, and assumed board and
far-end figures. Every assumed figure is marked (A). An assumed figure is a design target
for the board and the equalizer, decoder and host devices, not a measured value. The
internal figures that the routed design must meet are checked by ``flow/top/crossings.py``
(pin rows of the crossing list). No budget below has been measured on a board.

Input link
^^^^^^^^^^

The equalizer sends 12 data lanes and a forwarded 280 MHz clock, edge aligned, at
560 Mb/s. The clock reaches ECLKSYNCB over its dedicated path and samples every lane's
IDDR71B on both edges. Each lane centres its sampling point in its own eye with DELAYF
(the eye scan of the link receiver), so static skew between a lane and the clock moves
the centre but does not close the eye. Static skew uses DELAYF range, and everything that
varies from bit to bit closes the eye.

.. list-table:: Input link, one lane against the forwarded clock
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Value
     - Source
   * - Unit interval (UI)
     - 1,786 ps
     - 560 Mb/s
   * - Transmitter lane-to-lane and lane-to-clock skew (A)
     - ±300 ps
     - equalizer target, the testbench's ``+rx_skew_ps`` default
   * - Board skew, lane to clock (A)
     - ±100 ps
     - matched pairs within 15 mm
   * - Transmitter jitter, data against clock, peak to peak (A)
     - 150 ps
     - equalizer target, 20 ps RMS cycle to cycle as in the testbench
   * - Intersymbol interference and crosstalk (A)
     - 100 ps
     - board target
   * - Edge clock duty-cycle distortion (A)
     - 100 ps
     - both ECLK edges sample
   * - IDDR71B sampling window, setup plus hold (A)
     - 300 ps
     - not found in the ECP5 documents for 7:1 gearing at this rate
   * - Clean window seen by the eye scan
     - 1,136 ps (0.64 UI)
     - UI less the four lines above
   * - DELAYF step (A)
     - 25 ps, 128 settings (3.2 ns)
     - as in the link receiver section, not confirmed against the data sheet
   * - Smallest window the scan accepts
     - 16 settings, 400 ps (A)
     - link receiver section
   * - Largest window for a complete scan
     - 0.78 UI, 1,393 ps (A)
     - link receiver section
   * - DELAYF range needed
     - 1,786 + 1,136 = 2,922 ps
     - one UI and one clean window, so that a complete window lies in the range at any
       phase of the lane against the clock
   * - Margin each side after centring
     - 555 ps
     - half the clean window less half a step, against drift after the scan

The clean window of 1,136 ps lies between the 400 ps that the scan needs and the 1,393 ps
above which it could see only a truncated window, and the DELAYF range needed is below the
assumed 3.2 ns. Because a complete window is found at any phase, the static skew only moves
each lane's centre, and the skew between lanes stays far below the one word that the
deskew removes. ECP5 and ECP5-5G High-Speed I/O Interface (Lattice technical note), section
on the 7:1 LVDS video alignment module, gives 3/8 UI as the least eye opening for its own
alignment method and about 0.25 UI of jitter tolerance. The budget above keeps 0.64 UI. The
margin after centring covers drift of the clock-to-data delay with temperature and voltage
(A, 200 ps) until the next scan, which runs only after a power reset or a failed
realignment. A rate offset between the equalizer and the reference clock does not enter
the budget, because the receiver runs on the forwarded clock, and the receive FIFO
absorbs it (the testbench runs up to 1,000 ppm).

Output link
^^^^^^^^^^^

The 13 ODDR71B outputs share one edge clock and one CLKDIVF, and ``gear_start`` releases
them together, so every lane and the forwarded clock leave on the same ECLK edges. The
clock lane sits in bank 2 and the data lanes in bank 3. The far end is taken to be a
receiver of this design, which centres each lane with its own DELAYF, so static skew
uses its DELAYF range and only varying terms close its eye.

.. list-table:: Output link at the far end's pins
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Value
     - Source
   * - ODDR71B lane-to-lane skew within bank 3 (A)
     - ±100 ps
     - not found in the ECP5 documents
   * - ODDR71B lane-to-clock skew, bank 3 against bank 2 (A)
     - ±200 ps
     - the clock lane is in the neighbouring bank
   * - Board skew, lane to clock (A)
     - ±100 ps
     - matched pairs within 15 mm
   * - Static skew at the far end
     - ±400 ps
     - sum of the three lines above, far below the one word that the deskew removes
   * - Transmit PLL output jitter, peak to peak (A)
     - 100 ps
     - the bit clock comes from the two cascaded transmit PLLs
   * - Duty-cycle distortion and intersymbol interference (A)
     - 200 ps
     - board and driver target
   * - Eye at the far end
     - 1,486 ps (0.83 UI)
     - UI less the two lines above
   * - Clean window of a receiver of this design
     - 1,186 ps (0.66 UI)
     - less its assumed 300 ps sampling window, so it lies between the 400 ps and
       1,393 ps of its eye scan

The testbench checks the same relation on the simulated pins with a stricter figure: no
data lane may change within 400 ps of the point half a bit after a clock edge. The primitive
models have no skew, so that check covers the gearing order and the clock pattern, not
the skew above.

SPI port
^^^^^^^^

The host runs SPI mode 0 at up to 25 MHz. ``spi_sck`` enters on a primary clock pin and
clocks the shift logic directly. ``spi_mosi`` is sampled at the rising edge by the input
register of its I/O cell, and ``spi_miso`` is launched at the falling edge by the output
register of its I/O cell. Both flip-flops carry ``syn_useioff``, so nextpnr places them in
the I/O cells or stops with an error, and neither pin path has fabric routing or depends
on placement.

.. list-table:: SPI port at 25 MHz
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Value
     - Source
   * - ``spi_sck`` period, least high or low time
     - 40 ns, 18 ns
     - interface document
   * - ``spi_miso`` valid after the falling ``spi_sck`` at the pins
     - 15 ns
     - interface document
   * - ``spi_sck`` pin to a flop's clock, insertion delay (A)
     - 0 to 5.0 ns
     - not in nextpnr's report
   * - LVCMOS33 output buffer (A)
     - 3.0 ns
     - not in nextpnr's report
   * - ``spi_miso`` output register to the output buffer, largest allowed (A)
     - 7.0 ns
     - 15 ns less 5.0 ns and 3.0 ns. A fixed path of the I/O cell, not in nextpnr's
       report
   * - Board delay of ``spi_sck`` and of ``spi_miso``, each (A)
     - 0.5 ns
     - short traces to the host
   * - Host setup of ``spi_miso`` (A)
     - 2.0 ns
     - host target
   * - Host margin on ``spi_miso``
     - 0 ns at 18 ns low time, 2.0 ns at 20 ns
     - low time less 15 ns, both board delays and the host setup
   * - ``spi_mosi`` setup and hold at the pins (A)
     - 5 ns each
     - interface document, host figure
   * - ``spi_mosi`` input buffer to the input register, with its setup, largest
       allowed (A)
     - 5.0 ns
     - the setup at the pins, with no credit for clock insertion delay. A fixed path of
       the I/O cell, not in nextpnr's report
   * - ``spi_cs_n`` low before the first rising ``spi_sck``
     - 40 ns
     - interface document
   * - Routed ``spi_cs_n`` pin to the reset of the shift logic, largest allowed
     - 35.0 ns
     - 40 ns less board skew and recovery time (A, 5 ns together)

``spi_miso`` is the tight path. With the host and board figures above, the 15 ns of the
interface leave no margin when the host drives the shortest allowed low time, and 2 ns at
an even duty cycle. A host with a larger setup time must run ``spi_sck`` slower or sample
later in the cycle. The output register leaves no route between the flop and the pin, so
the 7.0 ns after the clock and the buffer hold only the register's own clock-to-output
delay, the same in every build. The internal ``spi_mosi`` figure takes no credit for the
clock insertion delay, because nextpnr does not report it, so it is stricter than the pins
need by that delay.

Hold is the side of ``spi_mosi`` to watch. The pin reaches its register over the shortest
path of the device, while the clock comes through the primary clock network, so the 5 ns
hold of the host must cover the clock insertion delay (A, up to 5.0 ns) and the register's
hold, less the input path. None of these is in nextpnr's report, and the hold of
``spi_mosi`` at the pins is not checked. An input delay in the I/O cell would add hold
margin, but nextpnr packs the register only when the input buffer drives it directly.

``spi_cs_n`` is not sampled by ``spi_sck``. It resets the shift logic asynchronously and
reaches ``ctrl_clk`` through three flops, so it keeps the routed bound above and has no I/O
register.

The routed builds below are of commit 964d859 with the I/O registers of the shift logic,
seed 1. In each, nextpnr reports both flip-flops packed (``IOLOGIC component
regs.spi.mosi_sample_TRELLIS_FF_Q connected to PIO Bel X58/Y0/PIOA`` and
``regs.spi.spi_miso_TRELLIS_FF_Q`` at ``X56/Y0/PIOB``) and meets every clock with no hold
violation. ``flow/top/crossings.py`` passes on each and finds the two pin paths inside the
I/O cells and no other register on either pin. The paths that leave the ``spi_mosi``
register end on falling-edge flops, which nextpnr times against half a period. The figure
below is the largest arrival at those register inputs from any launch. nextpnr takes the
clock of an I/O-cell register as the rising edge, so it times the path into the
``spi_miso`` register against a whole period, although that register takes it at the
falling edge, half a period after launch. Both arrivals are far inside the 18 ns of the
shortest half period.

.. list-table:: SPI paths in the routed builds, worst arrival
   :header-rows: 1
   :widths: 28 24 24 24

   * - Build
     - ``spi_mosi`` register into the shift logic
     - Shift logic into the ``spi_miso`` register
     - ``spi_sck`` maximum frequency
   * - Grade 8, floorplan
     - 4.06 ns
     - 2.49 ns
     - 88.3 MHz
   * - Grade 8, no floorplan
     - 6.49 ns
     - 5.40 ns
     - 77.1 MHz
   * - Grade 7, floorplan
     - 4.55 ns
     - 2.90 ns
     - 85.3 MHz
   * - Grade 7, no floorplan
     - 7.44 ns
     - 6.27 ns
     - 67.2 MHz

Reference clock
^^^^^^^^^^^^^^^

``ref_clk_25`` drives the core PLL and the first transmit PLL, each with a 25 MHz phase
detector. Every clock of the design except ``rx_clk`` and ``spi_sck`` is a multiple of it,
so its accuracy sets the output link rate and the ``core_clk`` rate.

.. list-table:: Reference clock
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Value
     - Source
   * - Frequency
     - 25 MHz
     - specification
   * - Accuracy over temperature and life (A)
     - ±50 ppm
     - oscillator target
   * - Jitter, peak to peak (A)
     - below 200 ps
     - oscillator target, within the PLL input jitter the data sheet allows (A)
   * - Duty cycle (A)
     - 45 to 55 %
     - oscillator target
   * - PLL phase detector and VCO ranges
     - inside the data sheet ranges
     - checked by ``flow/place_io/check_place.py``

The core engines have 25 % spare capacity and the output link 19 %, far more than a rate
offset of ±50 ppm takes. The input and output links are not locked to each other, so the
far end must accept the output link rate within ±50 ppm (A) and its own offset. The route
of the reference to the core PLL over general routing adds jitter that has not been
analysed.

Reset and interrupt
^^^^^^^^^^^^^^^^^^^

``reset_n`` is asserted asynchronously in every domain and released through each
domain's own two-flop synchronizer, so its edges need no timing relation to any clock.
It has no glitch filter. Any low pulse that reaches the flops resets them, so the board
must drive ``reset_n`` from a supervisor or a clean push-pull source (A) and hold it low
for at least 1 us (the testbench's figure). After release the receive domain needs
10 us of forwarded clock before its reset ends, and the ctrl domain answers on SPI within
a few ``ctrl_clk`` cycles of the core PLL lock.

``irq_n`` is a push-pull LVCMOS33 level from a ``ctrl_clk`` flop. It goes low within two
``ctrl_clk`` cycles of an enabled event bit setting, plus the routed pin path (bound
20 ns in the crossing list) and the output buffer. The host must take it as an
asynchronous level and read EVENTS to find the cause. The LEDs have no timing
requirement.
