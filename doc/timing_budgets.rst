=========================
Interface timing budgets
=========================

Each external interface is budgeted from the pin of the device to the register that uses the
signal. Device figures come from the speed 8 timing database of Project Trellis and name the cell
and arc that they are read from. That database holds the I/O logic modes, the I/O buffers by
standard, the slice, block RAM and multiplier cells and the general routing, but it has no entry
for the DELAYF, the PLL, the DCCA, ECLKSYNCB or CLKDIVF, and no global, edge clock or spine
routing, so figures of those are marked *assumed*. Figures of the board, the cables and the module
links are assumed as well. They are the figures that the board and the module links must meet,
and they are to be replaced by measured ones. Routed figures come from the place and route run
named under each table.


Input lanes
===========

The 24 input lanes run at 480 Mb/s, so one unit interval (UI) is 2,083 ps. Each lane passes a
DELAYF delay line of 128 taps into an IDDRX2F clocked by its side's 240 MHz edge clock. The
receiver scans the taps (see the eye centering section of :doc:`specification`) and samples at
the tap halfway between the two edges of the longest run of good taps. The scan looks at the
signal through the same input buffer, delay line and edge clock tree that sample it afterwards,
so every static offset between the data and the edge clock (board traces, package, the LVDS input
buffer, clock insertion delay, PLL phase) is removed by the centering and does not enter the
budget.

========================================================== =========== ============================
Term                                                       ps          Source
========================================================== =========== ============================
unit interval                                              2,083
transmitter jitter, peak to peak at 1e-12                  313         assumed, 0.15 UI
cable and board intersymbol interference and crosstalk     417         assumed, 0.20 UI
edge clock jitter at the IDDRX2F, peak to peak             100         assumed
eye at the IDDRX2F data input                              1,253       UI less the above
IDDRX2F setup of DI before the ECLK edge                   284         speed 8 database
IDDRX2F hold of DI after the ECLK edge                     98          speed 8 database
range of sampling edges that sample correctly              871         eye less setup and hold
half of that range                                         435
centering error of the scan                                38          derived below
random jitter seen beyond the scan, each side              40          derived below
drift of data against edge clock after the scan            150         assumed
margin on each side of the sampling point                  207         half range less the three
========================================================== =========== ============================

The setup and hold are those of the ``IOLOGIC:MODE=IDDRX2F`` entry, DI against the rising ECLK
edge, the same in all three figures of the entry. The database gives no pair for the falling
edge, so the same pair is taken for both edges, as the simulation model does.

Because the setup is longer than the hold, the sampling edge does not sit in the middle of the
data eye. The scan judges taps by the data that the register actually captured, so it finds the
range of good sampling edges and centres the edge in that range. The edge then lies 93 ps after
the middle of the data eye, and the two sides of the sampling point are:

=================================================== ============= ============
Term (ps)                                           Setup side    Hold side
=================================================== ============= ============
data edge to the sampling edge, centred             719           533
IDDRX2F setup or hold                               284           98
centering error, random jitter beyond the scan      78            78
drift after the scan                                150           150
margin                                              207           207
=================================================== ============= ============

The distances to the data edges differ by 186 ps, but the margin is the same on both sides,
because the centering already works on the range that the setup and hold leave. A lane whose
data moves later than the sampling edge fails on the setup side, and one whose data moves earlier
fails on the hold side, each after 207 ps.

The scan locates each edge of the good run to 2 taps, also the upper edge of a run that reaches
the top of the sweep, so the true centre lies within 1 tap of the midpoint of the two found
edges, and the midpoint itself is rounded down to a whole tap. With 25 ps per tap (assumed, the
database has no DELAYF entry) the centering error is at most 1.5 taps, 38 ps. A tap is judged on
up to 4 frames, about 1,500 bits, so the scan sees the eye at a bit error ratio near 1e-3 rather
than 1e-12. For random jitter of 10 ps rms (assumed) the eye seen at 1e-12 is 2 x (7.03 - 3.09) x
10 = 79 ps narrower, 40 ps on each side. A locked lane does not scan again, so drift with
temperature and supply after the scan comes out of the margin. The database cannot bound the
drift, because its input buffer and IDDRX2F figures are the same in all three figures of their
entries and it has no entry for the delay line or the edge clock tree. A lane scans again only
after a reset, a HUNT time-out or a second failed frame in probation.

The delay line must span one UI plus the range of good sampling edges, so that a complete eye
lies inside the tap range whatever the phase of the lane. At 25 ps per tap the range is 127 x 25 =
3,175 ps against 2,083 + 871 = 2,954 ps. A tap below 23.3 ps leaves a phase at which only
truncated eyes are in range. The receiver then takes the middle of the longest run it found,
which can be off centre by up to half of the missing part. In taps, an eye covers the taps more
than 3.9 taps (98 ps) above a closure, where a data edge meets a sampling edge, and more than
11.4 taps (284 ps) below the next closure, 83.3 taps higher, which is 68 taps.


Output lanes
============

The 16 output lanes run at 480 Mb/s. The downstream board aligns the lanes by count and tolerates
at most one word (4 bits, 8,333 ps) of skew between lanes. Both word domains read their output
buffers at the same word count, so the design adds no whole-word skew, and the top-level
testbench measures the remaining skew between the two sides (see the output lane skew section of
:doc:`specification`).

========================================================== =========== ===================
Term                                                       ps          Source
========================================================== =========== ===================
allowance of the downstream board                          8,333       requirements
whole-word skew of the design                              0           by design, measured
right edge clock against the left, largest released        2,000       divider phase check
ODDRX2F ECLK to IOLDO, spread between lanes                4           speed 8 database
LVDS output buffer, spread between lanes                   2           speed 8 database
edge clock tree skew between the lanes of a side           300         assumed
package and board trace mismatch between lanes             500         assumed
cable length mismatch between lanes                        1,000       assumed, 20 cm
margin                                                     4,527
========================================================== =========== ===================

The right edge clock is trimmed onto the left one in the right PLL, and in the routed runs it
ends within a fraction of a trim step (260 ps) of its target. The power-on divider phase check
releases a side only while its word clock lies within the probe delays of the core clock, at most
2.0 ns, so that figure bounds the side-to-side offset whatever the routing and temperature do.
The output eye seen by the downstream board is the board's own budget and is not given here.

The ODDRX2F takes 973 to 977 ps from ECLK to IOLDO (``IOLOGIC:MODE=ODDRX2F``) and the LVDS output
buffer 957 to 959 ps from PADDO to the pad (``PIO:IOTYPE=LVDS``). Every output lane has the same
cells, so only the spread of each entry's three figures is taken as skew between lanes. The
database has no edge clock tree, so the skew of the edge clock between the lanes of a side keeps
the 300 ps that was assumed for the whole output path before.


Reference clock
===============

The 40 MHz reference enters on A2, the dedicated input of the upper-left PLL, and reaches the
right PLL over a DCCA and the primary clock network. Both PLLs multiply it by 6 in the VCO and
must stay locked. The reference also clocks the ``ref_toggle`` flop, which the core samples to
find the crossing phase.

========================================================== =========== ===================
Term                                                       ns          Source
========================================================== =========== ===================
period                                                     25.0
jitter at the pin, peak to peak                            0.4         assumed
pin to the left PLL                                        0.250       routed, locked
pin to the right PLL, over the DCCA                        3.314       routed, locked
difference                                                 3.064
right PLL trim, 4 steps of 0.260 ns                        1.042
right edge clock against its target, after the trim        -0.061      difference plus trim less 4.167
limit of the divider phase check for a certain release     0.7         specification
margin                                                     0.639
========================================================== =========== ===================

Routed figures are those of the locked reference route in ``flow/shell_placement.json``, from
the run recorded in ``runs/shell_placement_a.md``. The target is one edge clock period
(4.167 ns) behind the left edge clock, which puts the right word clock edges on the left ones.
The trim is fixed at synthesis, and the locked shell placement keeps the reference route, so the
margin holds in every run of the committed flow. Both routes start after the same LVCMOS33 input
buffer of A2 (921 to 970 ps in the database), so it is in neither the difference nor the margin.

The ``ref_toggle`` flop changes on the falling reference edge, 12.5 ns after the rising edge. The
core edges fall 0, 16.67 and 33.33 ns after a rising edge that starts a crossing pair, so the
nearest core edge is 4.167 ns from a toggle. The crossing phase is measured the same way on every
power-up as long as the toggle reaches the first core flop more than its setup time before that
edge and more than its hold time after the edge before. The slice flop of the database
(``SLOGICB``) has a setup of 0 ps and a hold of 196 to 232 ps at its M and DI inputs, so the jitter
keeps the whole allowance of 0.5 ns that was assumed for setup and jitter together. The core
clock insertion delay stays assumed, because the database has no global clock network. What is
left, 1.667 ns, is the bound of the routed path in the crossing check (``flow/crossings.yaml``),
which every run of ``make pnr`` and ``make pnr-seeds`` must meet and the seed report gives for
each run. The floorplan binds the first ``ref_sync`` flop to X60/Y11/SLICEA.FF0, under the toggle
flop at X60/Y9 (row 10 has no logic tiles).

========================================================== =========== ===================
Term                                                       ns          Source
========================================================== =========== ===================
toggle to the nearest core edge                            4.167
core clock insertion delay against the reference route     2.0         assumed
setup of the first core flop                               0.0         speed 8 database
core clock jitter                                          0.5         assumed
bound of that routed path in the crossing check            1.667       ``flow/crossings.yaml``
toggle flop to the first core flop, routed, worst run      0.927       routed, 719cb4a
margin                                                     0.740
========================================================== =========== ===================


SPI port
========

The host port works in SPI mode 0 at up to 25 MHz (40 ns period). The host launches MOSI and
CS_N on the falling SCK edge and the device samples them on the rising edge half a period later.
The device launches MISO on the falling edge and the host samples it on the next rising edge.
SCK enters on A12, a primary clock pin.

========================================================== =========== ===================
Term                                                       ns          Source
========================================================== =========== ===================
half SCK period                                            20.0
host clock to MOSI and CS_N                                5.0         assumed
board skew between SCK and MOSI                            1.0         assumed
MOSI and CS_N input buffer, LVCMOS33                       0.970       speed 8 database
MOSI and CS_N pins to the first register, routed           7.483       routed
margin of MOSI and CS_N setup                              5.5
========================================================== =========== ===================

========================================================== =========== ===================
Term                                                       ns          Source
========================================================== =========== ===================
half SCK period                                            20.0
SCK board delay from the host to the device                1.0         assumed
SCK input buffer, LVCMOS33                                 0.970       speed 8 database
SCK insertion delay, input buffer to the MISO flop         2.0         assumed
falling SCK edge to the MISO pin, routed, worst run        1.777       routed, 719cb4a
MISO output buffer, LVCMOS33                               2.193       speed 8 database
MISO board delay back to the host                          1.0         assumed
host setup                                                 5.0         assumed
margin of MISO at the host                                 6.060
========================================================== =========== ===================

The routed MOSI and CS_N figure is the worst path of the SPI pin rows of the crossing check in
``runs/pnr_a_seed1.md``; the MISO figure is the worst of the eight runs of ``make pnr-seeds`` at
719cb4a (``runs/release_719cb4a.md``). MOSI and CS_N change 20 ns after the rising edge that samples
them, so their hold margin is close to 20 ns less the SCK insertion delay. nextpnr gives the pin
paths only as unconstrained input and output paths, so these rows are bounded in the crossing check
rather than timed against the clock: MOSI and CS_N at 10 ns, which leaves 10 ns for the host, the
board and the input buffer (6.970 ns in the first table), and MISO at 7.837 ns, which is the half
period less every other term of the second table, so any path that meets the bound leaves the host
its setup. nextpnr also gives the I/O buffer cell no delay, so every routed pin path ends at the
buffer. The buffer rows are the largest of the three figures of the database's
``PIO:IOTYPE=LVCMOS33`` entry, 921 to 970 ps from the pad to PADDI and 1,819 to 2,193 ps from PADDO
to the pad. Its ECP5 model gives the global clock network no delay (see :doc:`clock_reset_plan`),
and the database has none either, so the insertion delay of SCK from the input buffer of A12 to the
registers is in no routed figure. It is assumed at 2.0 ns, as for the core clock. It delays the
sampling edge, which adds to the MOSI margin and is left out of it, and it delays the MISO launch,
which the second table counts.

A register access must also complete within the transfer. The bridge loads the read data on the
falling edge of SCK cycle 23, 6.5 SCK periods (260 ns) after the request is issued, and a
partition access takes at most 9 core cycles (150 ns) from the issuing edge to the answer
toggle (see the SPI port section of :doc:`interface`). The margin is 110 ns at 25 MHz.
