====================
Clock and reset plan
====================

The device takes one 40 MHz crossing reference and makes every clock from it in two PLLs, one for
each side, because the edge clocks of a side can only come from a PLL of that side. The host port
runs on its own SCK. Every clock reaches its loads over the global network, and the edge clocks
over the edge clock network of their side. What each reset clears and keeps, and the access rules
around resets, are given in the Resets section of :doc:`specification`.


Clock distribution
==================

================== ============================================= ============ =====================================================
Clock              Source                                        Frequency    Loads
================== ============================================= ============ =====================================================
``clk_ref``        pin A2 through a DCCA                         40 MHz       right PLL input, power-on counter, ``ref_toggle``
``clk_core``       left PLL CLKOS, VCO divided by 8              60 MHz       partition core, reset sequencer, register bridge,
                                                                              spy buffer read ports
``clk_edge_left``  left PLL CLKOP through ECLKSYNCB              240 MHz      IDDRX2F and ODDRX2F of lanes 0 to 11 in, 0 to 7 out
``clk_word_left``  CLKDIVF of the left edge clock, divided by 2  120 MHz      left receivers, output buffers, gearing, spy writes
``clk_edge_right`` right PLL CLKOP (trimmed) through ECLKSYNCB   240 MHz      IDDRX2F and ODDRX2F of lanes 12 to 23 in, 8 to 15 out
``clk_word_right`` CLKDIVF of the right edge clock, divided by 2 120 MHz      right receivers, output buffers, gearing, spy writes
``spi_sck``        pin A12, a primary clock pin                  up to 25 MHz SPI slave (rising edge in, falling edge out)
================== ============================================= ============ =====================================================

``clk_core`` and ``clk_edge_left`` come from one VCO, so their phase is fixed at lock. The right
side follows the same reference through its own PLL, and its phase to the left side is set by the
trim below and checked at power-on. ``spi_sck`` is not related to any other clock.


Reset distribution
==================

Every reset is generated on its own clock by the shell and released synchronously. The sources
are the power-on counter (16 reference cycles after configuration), the left PLL lock, the reset
sequencer and the host ``RESET`` and ``LANE_RESET`` registers.

==================== ================== ========================================== ================================================
Reset                Clock              Made by                                    Reaches
==================== ================== ========================================== ================================================
``power_on_n``       ``clk_ref``        power-on counter                           SPI slave, reset sequencer (with the left lock)
``rst_shell_n``      ``clk_core``       two-flop synchronizer of power-on and lock register bridge
``rst_por_core_n``   ``clk_core``       reset sequencer, step 5                    event timing, control registers
``rst_core_n``       ``clk_core``       sequencer release and ``RESET`` bit 0,     unpackers, crossbar, sort units, expansion
                                        one flop                                   read pipeline
``rst_word_left_n``  ``clk_word_left``  sequencer release and ``RESET`` bit 1,     one flop per receiver, one for the word counter,
                                        two-flop synchronizer                      output buffers and arrival handshake, one for the
                                                                                   status launch and the snapshot hold
``rst_word_right_n`` ``clk_word_right`` as word_left, ``RESET`` bit 2              as word_left
shell word resets    word clocks        two-flop synchronizers of the sequencer    spy buffers, delay line adapters
                                        word release
gearing resets       word clocks        two-flop synchronizers of the sequencer    IDDRX2F and ODDRX2F of the side
                                        gearing reset
lane *L*             word clock         ``LANE_RESET`` bit through a two-flop      receiver *L*, through its own reset flop
                                        synchronizer
SPI                  ``spi_sck``        CS_N high                                  bit counter and shift registers
==================== ================== ========================================== ================================================

The reset flops per receiver and per group keep every reset route short in the word domains, at
the cost of one word of delay, which the specification counts.


PLLs
====

===== =================== ======== ========= ======= ================ ==================== ==================
PLL   Input               CLKI_DIV CLKFB_DIV VCO     CLKOP            CLKOS                Feedback
===== =================== ======== ========= ======= ================ ==================== ==================
left  ``ref_clk`` pin A2  1        6         480 MHz 240 MHz          60 MHz (divide by 8) CLKOP (``INT_OP``)
right reference over DCCA 1        6         480 MHz 240 MHz, trimmed 240 MHz              CLKOS (``INT_OS``)
===== =================== ======== ========= ======= ================ ==================== ==================

The left PLL makes ``clk_edge_left`` and ``clk_core`` from one VCO, so the core clock and the left
word clock keep a fixed phase. The right PLL takes the reference over the primary clock network and
closes its loop on CLKOS, which runs at the nominal phase. Its CLKOP can then be delayed by a static
trim (``RIGHT_PHASE_STEPS``, 0 to 127 eighths of a VCO period, 260 ps each) that the loop does not
cancel, so the right word clock can be moved onto the left one. The trim is set from the routed
delay of the reference route.

On each side the edge clock passes an ECLKSYNCB, and a CLKDIVF divides it by 2 for the word clock.
Left edge clocks can only come from the left-corner PLLs, the left clock pins or the fabric, and the
right side likewise, so one PLL cannot clock both sides.

The reference route is part of the locked shell placement (see :doc:`floorplan`), so its delay is
the same in every run. It reaches the left PLL 0.250 ns and the DCCA of the right PLL 3.314 ns
after the pin, in the run that wrote ``flow/shell_placement.json``. The synthesis flow sets the
trim to 4 steps (1.042 ns), which puts the right edge clock 3.314 - 0.250 + 1.042 - 4.167 =
-0.061 ns, 0.061 ns ahead of its target, against 0.199 ns behind with 5 steps. Before the shell
was locked the route moved between 3.14 and 3.46 ns from run to run. Every place-and-route
run records both reference delays in its ``clock_delays.json``.


Power-on sequence
=================

The reset sequencer runs on ``clk_core``. It is held in reset for 16 reference cycles after
configuration and whenever the left PLL is not locked, and it restarts from the first step whenever
the right PLL loses lock.

1. Both PLLs lock, then 32 core cycles pass.
2. The dividers of both sides are synchronized once. ECLKSYNCB stops the edge clock for 8 core
   cycles, CLKDIVF is reset for 8 cycles and released, and 8 cycles later the edge clock restarts.
   16 cycles later the gearing leaves reset.
3. The divider phase is checked on each pending side in 4 rounds. In each round the core toggles a
   probe, a word flop captures it, a second word flop passes it on and a core flop captures it back.
   The round trip is 2 core cycles in the planned phase and 1 when the divider came up one edge
   cycle (half a word) off. A side passes when all 4 rounds show 2.
4. A side that fails is slipped by one edge cycle. Its gearing is put in reset, ``ALIGNWD`` of its
   CLKDIVF is held high for 8 core cycles, and the gearing leaves reset 16 cycles after it falls.
   The side is then checked again from step 3, up to 8 tries in all. Synchronizing again would not
   help, because the core clock and the stop synchronizer of ECLKSYNCB are locked to the edge
   clock, so every restart lands on the same edge. If a side still fails, the sequencer stops and
   keeps every domain in reset, with the failure shown in ``CLOCK_STATUS`` and ``PHASE_STATUS``.
5. The event timing unit and the control registers are released (``rst_por_core_n``), the word
   domains 4 core cycles later and the core datapath 8 cycles after that.

Each probe net is bounded in the crossing check to 0.7 to 1.6 ns of routing. The upper bound is
half an edge period (2.083 ns) less the clock-to-out delay, so a divider one edge cycle off never
reads as planned, whatever the clock offset. The check reads the planned phase only while the word
clock lags the core clock by less than the core-to-word probe delay and leads it by less than the
word-to-core probe delay. An offset of up to 0.7 ns either way is therefore always accepted, an
offset of up to 2.0 ns is accepted or refused depending on the routed delays (0.85 to 1.36 ns in
the first routes), and a larger one is refused. The right PLL trim must hold the right word clock
within 0.7 ns of the core clock. The hold check of the crossings takes the far end of this window
from each routed run (see `Hold across crossings`_).

In simulation each probe net carries the 0.7 ns minimum delay. The power-on cases of ``make
test-shell`` expect a right word clock 521 ps behind or ahead to be released in the planned phase
and one 781 ps behind or ahead to be refused with ``PHASE_STATUS`` = 0x18A1. A top-level run that
expects a refusal checks ``CLOCK_STATUS`` = 0x000B and ``PHASE_STATUS`` = 0x18A1 exactly, and that
every partition register answers ``8'h02`` and the output lanes stay still. The dividers are never
restarted by a domain reset.

The ``side_phase`` runs bracket the window of the simulation. In the top-level run at 67e9cb6
(``tb/top/run_top.py --selftest --variants a b --length ci --jobs 4 --latency 1118``, every run of
both variants passed) the right side was released 260 ps and 521 ps behind and 521 ps ahead, with
every compared frame equal to the model and the latency at 1,118 bit times, and refused 781 ps and
1.823 ns behind and 1.042 ns ahead. The 260 ps and 1.823 ns runs were then dropped from CI, because
the 521 ps and 781 ps runs lie closer to the edge of the window and each trim setting costs a build
of the testbench. An earlier refusal at 521 ps ahead came from the PLL model, which in Verilator
inverted a CLKOP shifted by more than half its period.


Timing analysis
===============

nextpnr-ecp5 0.11.1 times every path inside one clock edge against the constraint period and every
path between the two edges of one clock against half the period. It adds the routed delay of the
clock net to each register clock pin at both ends of such a path, but its ECP5 model gives the
global clock network no delay. Every load of the five global clocks reads 0.000 ns in the
``clock_delays.json`` of the variant B run at d27c6c1, so the skew inside a clock is reported as zero, and the routes ahead of the
global buffers (reference pin, PLL, ECLKSYNCB, CLKDIVF) belong to no path.

Hold is analysed in the final report after routing, on paths inside one clock edge and between
related clocks, with the minimum clock-to-out and logic delays but every route at its slow pip
delays, so the routed minimum is overstated. A violation prints ``N Hold/min
time violations (showing 10 worst paths)`` and an error for each of the ten worst. A clean run
prints no hold line, as in both runs at d27c6c1. The hold case in ``tests/cases/timing`` makes the
line appear.

Two clocks are related only when both trace back to one net through combinational cells (LUT4,
DCCA). EHXPLLL, ECLKSYNCB and CLKDIVF end that trace, so ``clk_core`` and ``clk_word_left`` are
unrelated although they share one VCO, and so is every other pair of this design. Paths between
unrelated clocks are reported and not checked, with neither skew nor hold, which the crossing
check adds for the crossings of ``clk_core`` and the word clocks. For related clocks
nextpnr takes the clock-to-clock delay from the cell delays alone and applies it with the sign that
credits a later capture clock for hold. In the hold case it flags the path launched by the late
clock, which is safe, and passes the opposite one. The design relies on no related pair.

The timing check (``scripts/check_timing.py``, run by ``make pnr``) reads the final report of the
routed log. It fails on a hold violation, on a clock below its constraint or constrained below its
frequency in ``flow/crossings.yaml``, on a listed clock missing from the report, and on a report it
cannot read in full (no router line, no critical path or Fmax section, no program end, or a line
it does not understand). ``make pnr-seeds`` places and routes both variants on the committed seed
and on three others and writes one report of the eight runs. It fails unless each variant meets
every clock, hold included, and every crossing bound on the committed seed and on at least one
other seed.


Clock crossings
===============

Every crossing is designed as an explicit one, and its worst routed path (clock-to-out, routing,
logic and setup) is bounded by its window less the skew of its side. The divider phase check
releases a side only while its word clock lags ``clk_core`` by less than the core-to-word probe
arrival and leads it by less than the word-to-core probe arrival, so the larger of the two arrivals
of a run bounds the skew at the probe flops. The crossing check takes that figure from each run. In
the variant B run at d27c6c1 it was 1.193 ns on the left and 1.008 ns on the right, where a fixed
2.0 ns had been assumed. The spread of a global clock tree across the die is not modelled and is
left out.

The routed clock offset of each word clock against ``clk_core`` is traced in
``clock_delays.json`` from the reference pin through the PLL phase settings, ECLKSYNCB, CLKDIVF and
DCCA, modulo one edge period. It must lie inside the window that the phase check always accepts,
or the side may be refused at power-on. In the runs of ``make pnr-seeds SHELL_STUB=1`` at c45c760
(``runs/timing_checks_c45c760.md``) it was 0.250 ns (left) and 0.273 to 0.293 ns (right), both word
clocks behind. The offset leaves out
the global trees, including the primary-network route of the reference to the right PLL, and the
cell delays of the clock tree.

============================== =================================================================================================== =================== ============== ==============
Crossing                       Method                                                                                              Bound               A              B
============================== =================================================================================================== =================== ============== ==============
core to word_left              output buffer read a word ahead, quasi-static settings captured between core edges                  8.333 less skew     2.329          1.943
core to word_right             as core to word_left, across two PLLs                                                               8.333 less skew     1.965          2.437
core to falling word edge      slot-zero pulse and core phase toggle, sampled half a word (4.17 ns) after launch                   4.167 less skew
word_left to core              elastic buffer written a word ahead of the read edge, two-flop synchronizers, handshakes,           8.333 less skew     2.213          1.654
                               every partition launch between core edges
word_right to core             as word_left to core, across two PLLs                                                               8.333 less skew     2.023          1.960
SCK to core                    request toggle through two core flops, held address and data                                        15.0                6.948          4.534
core to SCK falling edge       answer toggle through two falling SCK edges, held answer                                            20.0                2.037
SPI pins to SCK                MOSI and CS_N, host launches half an SCK period ahead, 10 ns left for host, board and input buffer  10.0                7.483
SCK to MISO pin                host samples on the next rising edge; half period less board, buffers, host setup, SCK insertion    7.837               1.737          1.777
reference falling edge to core ``ref_toggle`` through two core flops, the first pinned under the toggle flop                       1.667               0.927          0.927
reference to core              configuration power-on release into a reset synchronizer                                            15.0                1.879
reference to SCK               configuration power-on release, SCK idle                                                            20.0
core to ECLKSYNCB and CLKDIVF  stop and divider reset, each level held 8 core cycles                                               16.667 less skew    4.827          4.181
divider probes                 arrival (clock-to-out and routing), under half an edge period, 0.7 ns minimum                       0.7 to 1.6          0.853 to 1.196 0.927 to 1.363
============================== =================================================================================================== =================== ============== ==============

Bounds and delays are in ns. Columns A and B give the worst routed path of the first full
place-and-route of each variant (seed 1, commit 80ae537, ``runs/pnr_a_seed1.md`` and
``runs/pnr_b_seed1.md``), where the crossing check passed against the bounds of that commit, except
in the MISO and ``ref_toggle`` rows, which give the worst of the four seeds of each variant in
``make pnr-seeds`` at 719cb4a (``runs/release_719cb4a.md``; the seed report gives both paths for
every run). Blank cells were not reported in those records. At that commit the slot-zero pulse was
captured on the rising word edge and counted in the core to word rows, so the falling-edge row has
no routed figure yet. The skew of a run is the larger probe arrival of its side (of both sides for the core to
ECLKSYNCB row). The probe figures are arrivals (clock-to-out and routing), not routing alone. Paths
between the two edges of one clock (the SCK rising to falling edge path of the MISO shift, the
slot-zero pulse retimed on the rising word edge) are timed by nextpnr against half the period. The
pulse is retimed next to its falling-edge flop and registered once more by a word flop that feeds
only the word counter logic, so the long route to the side ends in a flop and not in the reload
and read position logic. The counter reloads from that flop one word later, to 1 instead of 0,
which leaves the count and every output word of steady operation as they were. The output read
side of a domain (``read_pointer``) takes no term from the next count either: it keeps the counting
targets of both halves and the four count values that a reset or reload compares with in registers
loaded from the count, and tells a grid move from the reload, those flags and ``half`` of this word
and the last, so that its move decision no longer waits for the count's increment, reload
multiplexer and modulo subtraction (``make prove-read-pointer`` proves it and one output buffer
equal to a read side that takes the next count). After a word
domain reset the first valid count comes one word later, so the output of that domain resumes
one nibble later in the frame. The
lane, output and spy buffers are block RAM written in one clock and read in another. nextpnr has no
timing arc through them, so their write-ahead margin rests on the design alone.

Crossing marks
--------------

Every register that takes a crossing is marked in the RTL by an attribute of its ``always_ff``
block, which synthesis copies onto each flip-flop that the block makes:

===================================== ==================================================================
Attribute                             Registers
===================================== ==================================================================
``crossing = "capture"``              every stage of ``sync_bit``, ``shell_sync`` and ``shell_reset_sync``;
                                      ``powered_meta`` and ``powered``; the falling-edge samples
                                      ``pulse_sampled``, ``toggle_sampled`` and ``trigger_sampled``; the
                                      phase probes; the SPI answer synchronizer
``crossing = "launch"``               ``status_launch``, the receivers' ``locked_launch`` and
                                      ``toggle_launch``, ``sync_snapshot``'s acknowledge and data (all
                                      gated by ``cross_enable``); the SPI request registers and the
                                      bridge's answer registers (held by their handshakes); the
                                      configuration power-on release ``power_on_n``
===================================== ==================================================================

The attribute sits on the line of the ``always_ff`` keyword, so no source line moves. A mark
covers every register of its block, and the list says which of them may cross. Synthesis keeps
the attribute on the flip-flop cell but may drop the names of its output nets, and it names a
cell after any net beside it (the receivers' ``toggle_launch`` flops are named after the
``sync_toggle`` input that they drive). The list therefore names a register by the RTL nets that
its output drives, or by the net at its data input where synthesis dropped them all (the second
flop of ``shell_reset_sync`` and ``powered``), never by a cell name.

``flow/crossings.yaml`` gives for each pair of clock edges its captures and launches. The listing
check (``scripts/crossing_netlist.py``, run by ``make pack`` on each variant as soon as its netlist
is written, about 10 s) reads the synthesized netlist of the whole design with the shell netlist
inside it. It traces every clock input through DCCA and ECLKSYNCB to a PLL output, a CLKDIVF
output or a port, and names the clock by the listed clock name that one of those nets carries.
The two edges of one clock are one clock. For every flip-flop (and the SCLK side of the gearing
registers) it follows the data, clock enable and set or reset inputs back through LUT4, CCU2C and
DELAYF cells to flip-flops, block RAM outputs and ports. A register that a register or block RAM
output of another clock reaches must be a marked capture that the pair lists, or every such
source must be a marked launch that the pair lists or a block RAM. Ports other than clocks are
launches of ``<async>`` by their port name. The check fails on an unlisted pair, on a crossing
register that is neither, on a marked register that no RTL net names, on a listed pair that the
netlist does not have, and on a netlist it cannot read or a clock it cannot trace. The output of a
DP16KD belongs to the clock of its port, or of the reading port for a 36-bit read.
``tests/test_crossing_netlist.py`` synthesizes a small design from ``sync_bit`` and
``sync_toggle``, and the check must fail on a copy with one core register taken straight into the
word clock, on a ``sync_bit`` copy without its mark, on the netlist with its launch marks deleted,
on an unlisted pair, and on a missing, cut or untraceable netlist. The same design is placed and
routed, and the routed check must pass on it, stop on the netlist with its capture marks turned
into launch marks, and stop on a routed flip-flop that the netlist does not hold. On the netlists of release 2.1
with the marks added, which are otherwise identical to the released ones, the routed check
accepts the same capture cells and credits the same gated inputs as the cell-name list did on all
eight release runs (``runs/crossing_listing.md``).

Block RAM written on one clock and read on another (lane, output and spy buffers) has no timing
arc. The listing check reports each such RAM and accepts the registers that read it on their own
clock, so the write-ahead margin rests on the design, as described above.

The routed crossing check reads the routed report, the clock delays of the same run and the
netlist that was placed. It accepts a routed capture cell of a pair only where the listing check
accepts that register, and a capture that is no register (``ECLKSYNCB``, ``CLKDIVF`` or the MISO
pin) by its instance or port name. It fails on a clock pair that is not listed, a capture cell that
is not accepted, a path over its bound, a routed clock offset outside the window that the phase
check always accepts, a listed crossing missing from the report, a missing report section, a
routed flip-flop that is not in the netlist or a netlist that fails the listing check. The worst
path of a pair is the one that nextpnr reports. The detailed net timings list every capture cell
but name one launch clock per net, so a cell reached from several clocks is checked against every
listed pair of its clock.


Hold across crossings
---------------------

``clk_core`` and the word clocks come from one reference, so every crossing between them has a
fixed hold edge. In the planned phase, which the divider phase check enforces at power-on, every
rising edge of ``clk_core`` meets a rising edge of each word clock, and every other word edge lies
half way between two core edges. The hold edge of a launch is the last capture edge at or before
it. Data launched on an edge must not reach the capture flop before the hold time after that
capture edge, or the flop takes it one capture cycle early.

The partition crosses only on the word edges between two core edges. Its word-side registers of a
crossing take a new value only while ``cross_enable`` of their side is high, which is in the word
that ends on such an edge:

=============================================================== ============= ==================================
Registers                                                       Direction     Gated
=============================================================== ============= ==================================
``side[s].settings_sync`` first flop                            core to word  capture
``side[s].arrival_snapshot.sync`` first flop                    core to word  capture
``side[s].arrival_snapshot`` acknowledge and data               word to core  launch, reset included
``side[s].status_launch``                                       word to core  launch, copy of the status reset
``lane[l].receiver.locked_launch`` and ``toggle_launch``        word to core  launch, copy of the receiver's
                                                                              lock level and event toggles
=============================================================== ============= ==================================

The receiver launches its lock level and event toggles on any word edge, so one gated word flop
per signal launches them again. ``domain_reset_sync`` reads the gated copy of the status reset,
which changes no later than the gated toggles that the same reset clears, so the domain reset still
reaches the core first.

``cross_enable`` is derived from a core toggle (``core_toggle``, inverted on every core edge from
the release of ``rst_por_core_n``). Each side samples it on the falling word edge, half a word after
the core edge that launched it, registers it twice on the rising edge and sets ``cross_enable``
where the two registered copies differ. The word count would give the same phase only after the
first reload that follows each word domain reset, because before it the count starts from the
release of the reset synchronizer, itself a crossing from the core without separation. The
toggle is right from the release of ``rst_por_core_n`` on, through word domain resets, grid jumps
and a dropped slot-zero pulse, at the cost of one core flop, four word flops per side and one more
capture on the falling word edge with the separation of the slot-zero pulse.

In the planned phase the gating keeps the setup window of each crossing at one word and moves no
output bit. A setting reaches the word domain on the same word edge as before, and an event
toggle, lock level, status reset or acknowledge reaches the core at most one core cycle later.
The top-level testbench asserts the gating: once a side is released, ``cross_enable`` must be high
exactly on the word edges between two core edges, and every register of the table must keep its
value on the other word edges (block ``crossing_watch`` of ``tb/top/tb_top.sv``, in Verilator and
Icarus). The ``side_phase_crossing_fault`` run forces the right enable high and must fail on it.
In the top-level run at 67e9cb6 the block checked every word edge of both sides after their
release in each of the 96 runs that release both sides, and the planted run failed on it in both
variants.

========================= ========================================= ====================================== ==========
Crossing                  Launch edge                               Hold edge                              Separation
========================= ========================================= ====================================== ==========
core to word, gated       ``clk_core`` rising                       word rising edge half a word earlier   8.333
core to falling word edge ``clk_core`` rising                       word falling edge half a word earlier  4.167
word to core, gated       word rising edge between two core edges   ``clk_core`` edge half a word earlier  8.333
phase probes              ``clk_core`` or word rising edge          rising edge at the same instant        0
========================= ========================================= ====================================== ==========

The separation is in ns. The margin of a capture input is the separation plus the shortest routed
path into it (clock-to-out, routing and logic), less the delay of the capture clock behind the
launch clock, less the hold time. The crossing list declares the gated registers of each crossing
(``enabled`` in ``flow/crossings.yaml``), and the check credits the gated separation only to a
marked capture of that list or to an input whose launching flops of the word clock are all marked
launches of that list, and only while the ``crossing_watch`` block exists. The shell's own crossings are not gated.
Its reset synchronizers take the core level on their asynchronous reset inputs and are left out,
the spy buffers cross on the falling word edge, and the ``probe`` flops of the phase check have no
separation, because their capture edge is what the check measures. The crossings from
``clk_ref`` into ``clk_core`` pass two-flop synchronizers and are not in the hold check, and
``spi_sck`` is related to no other clock.

Each margin is taken twice. The first takes the routed clock offset of the side. The second takes
the word clock at the far end of the window that the phase check accepts, because the routed
offset leaves out delays that the device has. The check reads a lag as planned while the core
probe arrives at the word flop after its setup window, so the largest accepted lag at the probe
flops is the core-to-word probe arrival at slow routing plus the setup time of the probe flop, and
the largest accepted lead is the word-to-core probe arrival plus setup in the same way. The PLL,
ECLKSYNCB, CLKDIVF and DCCA delays are common to every load of a clock, so they cancel between the
probe flops and any other flop. The spread of each global tree between loads does not cancel, and
the window is widened by the spread of the core tree and of the word tree. Core to word inputs are
checked at the lag, word to core inputs at the lead, and the probes are left out.

================================ ========== ===============================================================
Figure                           ns         Source
================================ ========== ===============================================================
setup time, M and DI inputs      0          SLOGICB in the speed 8 database
spread of a global clock tree    0.3        assumed, for each of ``clk_core`` and the two word clocks
DCCA, ECLKSYNCB, CLKDIVF, PLL    none       the database has no entry for these cells and no global, spine
                                            or branch pip, and nextpnr gives the global network no delay
================================ ========== ===============================================================

The post-route hook records every clock tree entry that the database holds, and the check stops if
one appears, so that the assumed spread is then bounded from the database. In the run of variant
A, seed 1, of ``make release`` at bbd8a96 (``runs/release_bbd8a96.md``) the probe arrivals give
these windows:

============ =========================== ======================== ========= ========
Side         Core to word probe arrival  Word to core probe       Lag       Lead
============ =========================== ======================== ========= ========
word_left    1.220                       1.008                    1.820     1.608
word_right   1.053                       0.913                    1.653     1.513
============ =========================== ======================== ========= ========

Lag and lead add 0.6 ns of tree spread to the arrival. With the crossings of that run, launched
and captured on coincident edges, the shortest word to core paths of 0.637 ns (left) and 0.633 ns
(right) give 0.637 - 1.608 - 0.232 = -1.203 ns and 0.633 - 1.513 - 0.232 = -1.112 ns at the lead,
so the phase check could release a side with their hold broken. With the gating, the separation
is 8.333 ns, and no path shorter than a clock-to-out of 0.329 ns exists, so every gated margin is
at least 8.333 + 0.329 - 1.820 - 0.232 = 6.610 ns and every falling-edge margin at least 4.167 +
0.329 - 1.820 - 0.232 = 2.444 ns at these windows. In the release run of 0575d7c the windows were
1.574 ns lag and 1.522 ns lead on the left and 1.704 ns and 1.514 ns on the right in every run,
and the worst margins at their far ends over the eight runs were +7.212 ns on a gated crossing and
+2.868 ns on a falling-edge one (``runs/release_0575d7c.md``), as in the release candidate at
0553d48.

The post-route hook ``flow/clock_delays.py`` finds every flop input that a flop of another clock
reaches through logic, and traces the shortest path from each launching clock over the routed pips.
It sums each route at the fast pip delays for the margin and at the slow ones for comparison with
nextpnr. The slow sum of every traced load must equal nextpnr's routed delay, and the slow-routing
minimum of each capture input must not exceed the minimum that the report gives it, or the check
cannot run. The probe floors and the offset window that the phase check always accepts are read
from the same fast-routing minimum. The cell figures below are taken from the speed 8 timing
database of Project Trellis (``database/ECP5/timing/speed_8/cells.json``), and the pip figures are
those that nextpnr builds from its interconnect file.

=============================== ========== ==========================================================
Figure                          ns         Taken from the database
=============================== ========== ==========================================================
clock-to-out                    0.329      SLOGICB CLK to Q0, fastest
hold time, DI and M inputs      0.232      SLOGICB, largest of DI0, DI1, M0 and M1
hold time, CE input             0.116      SLOGICB
hold time, LSR input            0          SLOGICB
LUT input to F                  0.153      SLOGICB and SCCU2C, fastest
pip                             per pip    nextpnr's fast delay (interconnect minimum times 1.1, fanout)
=============================== ========== ==========================================================

The crossing check reads the hook's paths from ``clock_delays.json``, the routed clock offset of
each side (see above) and the report. It fails on a negative margin, on a capture input of a
related pair in the report that has no traced path, on a listed crossing without a traced path, on
a traced pair that is not listed, on a negative margin at the far end of the accepted window, on a
declared enable without its testbench block or without a matching traced input, and on a timing
database that holds a clock tree figure. ``tests/cases/crossings`` plants a path 0.27 ns shorter, a
word clock 0.3 ns later, a lock level launched without the enable (alone and beside a gated
launch), a missing testbench block and a database with a DCCA figure, and each makes the check
fail. The margin assumes the database figures, no clock jitter, a divided word clock with a 50% duty
cycle and the assumed tree spread. The clock offset leaves out what is listed above. Paths launched by block RAM or I/O registers are
not traced (a block RAM clock-to-out is at least 4.07 ns in the database).

In the variant B run of ``make pnr VARIANT=b`` at 159c12d (seed 1, ``clock_delays.json`` and
``report.json`` of that run) every margin is positive. The hook traced 509 flop inputs reached from
another clock, 306 of them between ``clk_core`` and a word clock, and left out 12 asynchronous reset
inputs. Every traced route summed at slow pip delays equals nextpnr's, and at the worst input of
each crossing below nextpnr's own minimum is 0.068 to 0.096 ns above the fast-routing one.

============================= ================================================= ======== ======== ========
Crossing                      Worst capture input                               Path     Offset   Margin
============================= ================================================= ======== ======== ========
core to word_left             ``shell.sequencer.probe_left_a`` (M)              0.763    0.250    +0.281
core to word_right            ``partition.side[1].settings_sync.meta`` (M)      0.765    0.293    +0.240
core to falling word_left     ``partition.side[0].words.pulse_sampled`` (M)     0.817    0.250    +4.502
core to falling word_right    ``partition.side[1].words.pulse_sampled`` (M)     0.809    0.293    +4.450
word_left to core             ``partition.lane_events[1].crc_sync`` (M)         0.637    0.250    +0.655
word_right to core            ``partition.lane_events[21].window_sync`` (M)     0.643    0.293    +0.704
============================= ================================================= ======== ======== ========

Path is the shortest routed path (clock-to-out 0.329 ns and routing, no logic on any of these),
offset is the routed delay of the word clock behind ``clk_core``, all in ns. These crossings had no
separation at that commit and are now gated, except the probe. A routed run of the gated design
passes the check only with every line ``at the accepted lag`` or ``at the accepted lead`` positive
and with gated inputs credited on each of the four posedge crossings between ``clk_core`` and a word
clock.
