# Floorplan

The floorplan constrains units to rectangles of tiles through nextpnr-ecp5's pre-place
Python hook (`flow/top/floorplan.py` reading `flow/top/floorplan.tsv`; the script stops
the run if a region matches no cell or is over 85 % full). The device grid is 126 by 95
tiles, with multiplier rows at y 10, 34 and 58 and block RAM rows at y 22, 46, 70 and 82.

## Attempts on the third run's netlist (commit a52e933)

The third run's placement (`runs/pnr_grade8_run3`) spread the engine pair over the left two
thirds of the device and crowded the rest into the right third. Three floorplans were
tried on its netlist, grade 8, static placer unless stated:

| Floorplan | Seed | Result |
|---|---|---|
| 17 regions: links by their pins, engines in the middle band, transpose and store on the lower RAM rows, each core control module near its neighbours | 1, 2 | placement did not legalize in 45 minutes (the unconstrained run places in about 12); stopped |
| the same, heap placer | 1 | analytical placement did not finish in 25 minutes; stopped |
| 4 regions: link_rx, link_tx, the engine pair (x 6 to 100, y 1 to 66) and the transpose array (lower right) | 1 | placed; estimates after placement rx_clk 100.5, tx_clk 107.8, core_clk 37.2 MHz against 83.2, 63.8 and 40.5 without it; routing had 56,866 arcs left after 48 minutes (the run without it routed in 19); stopped |

Regions around the engine pair and the transpose array made routing much slower and did
nothing for core_clk, whose limit was then in the core control unit. Only the regions of
the links, beside their pins, showed a gain.

## Pin-tied units on the fourth run's netlist

`flow/top/floorplan.tsv` therefore places only the units tied to pins: the SPI shift logic
by its pins on the top edge, link_rx and its FIFO by the receive pins on the left edge,
link_tx and its FIFO by the transmit pins on the right edge. The engines, the transpose
array and the core control unit are left to the placer. Same netlist and seeds as the
fourth run (`runs/pnr_grade8_run4`):

| Clock or check | Target | Seed 1 without | Seed 1 with | Seed 2 without | Seed 2 with |
|---|---|---|---|---|---|
| core_clk MHz | 90.0 | 88.1 | 88.2 | 90.6 | 86.5 |
| rx_clk MHz | 80.0 | 90.4 | 121.6 | 102.0 | 123.9 |
| tx_clk MHz | 80.0 | 119.8 | 117.5 | 111.8 | 123.2 |
| ctrl_clk MHz | 50.0 | 103.0 | 111.8 | 96.5 | 103.3 |
| `spi_mosi` pin path, bound 5.0 ns | | 5.09 ns | 4.03 ns | 5.06 ns | 4.25 ns |
| Hold violations | 0 | 0 | 0 | 0 | 0 |

With the floorplan the SPI pin path meets its bound and both link clocks gain 20 MHz or
more. core_clk moves with the seed either way; its limit in all four runs is the same
path, from the readout's request register through the transpose array's request
address arithmetic, which the floorplan does not touch and which needs a register.

Both seeds with the floorplan pass the crossing check (`flow/top/crossings.py`), which
both fail without it. The placement of seed 1 with the floorplan is
`floorplan_seed1.png` (same colours as `pnr_grade8_run4/placement.png`). The floorplan
is kept: it fixes the one crossing over its bound, gives the link clocks room, and leaves
the units that limit core_clk alone.

## Grade 7, release 2.0 netlist (commit e0272c9)

With the SPI pins registered in their I/O cells, the SPI region no longer carries the
`spi_mosi` budget, so the floorplan was checked again on grade 7 before the second
release. Same netlist (`runs/pnr_release2_run1`), seeds 1 and 2, three floorplans:
committed, none (`FLOORPLAN=none`), and the committed one without the `regs.spi.` region.

| Clock, MHz | Target | Committed, seed 1 | Seed 2 | None, seed 1 | Seed 2 | No SPI region, seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 96.8 | 104.0 | 98.2 | 96.8 | 109.8 | 87.0 |
| rx_clk | 80.0 | 111.0 | 99.3 | 89.4 | 87.4 | 102.7 | 104.7 |
| tx_clk | 80.0 | 106.2 | 101.3 | 106.3 | 114.1 | 106.7 | 110.7 |
| ctrl_clk | 50.0 | 89.3 | 94.4 | 94.2 | 90.8 | 99.7 | 93.1 |
| spi_sck | 25.0 | 94.3 | 104.4 | 83.0 | 91.7 | 68.9 | 69.3 |
| Routing time, s | | 384 | 613 | 295 | 902 | 415 | 573 |

Without the SPI region the shift logic moves away from the pins, spi_sck falls to about
69 MHz (its paths from the I/O registers to the falling-edge logic have half a period),
and seed 2 misses core_clk on an engine path (87.0 MHz), which the placement change
brought to the top. Without any region the receive clock loses 12 to 22 MHz and spi_sck
10 to 13 MHz. The limiting core_clk path of the committed floorplan and of no floorplan is
the same, inside the transpose write address. The committed floorplan is kept for both
grades with only the reason of its SPI region changed; no region around the core units
was tried again, since their paths are inside the units.
