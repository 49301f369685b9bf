======================
seafloor-tpg floorplan
======================

The shell is placed once and locked. Its cells (the I/O cells, the DELAYF, IDDRX2F and ODDRX2F
gearing, both PLLs, the ECLKSYNCB and CLKDIVF pairs, the clock buffers, the spy buffer RAMs and the
fabric of the reset sequencer, the SPI slave, the register bridge and the lane gearing) sit on the
same sites in both variants, and the routes of the reference from its pin to the PLLs and of the
four probe nets of the divider phase check are kept as well. The partition of each variant is placed in the region that the shell leaves, and each bin's
sort and expansion units are kept on the side of the die whose lanes feed them (variant B) or left
to the placer (variant A).

The floorplan is applied by ``flow/nextpnr.sh`` through two nextpnr hooks: ``flow/place_floorplan.py``
before placement and ``flow/lock_routes.py`` before routing. Placement uses the HeAP placer
(see `Placer`_).


Device
======

Coordinates are nextpnr tile coordinates of the LFE5U-85F, with X from left to right and Y from
top to bottom.

=================== =============================================================================
Resource            Sites
=================== =============================================================================
Logic tiles         X 2 to 124, Y 2 to 93 without the block RAM rows, 8 LUT4 and 8 flip-flops each
Block RAM rows      Y 10, 22, 34, 46, 58, 70, 82 (no logic); DP16KD on rows 22, 46, 70 and 82, 52 each
Input lanes         X 0 (lanes 0 to 11) and X 126 (12 to 23), Y 47 to 92
Output lanes        X 0 (lanes 0 to 7) and X 126 (8 to 15), Y 11 to 44
Host port           X 56 to 65, Y 0
Reference, PLLs     pin at X 4, Y 0; left PLL X 1, Y 4; right PLL X 125, Y 4
=================== =============================================================================


Shell areas
===========

The shell placement was made by one run with the shell free inside three areas, close to its pins.
The partition may not use these areas in any run.

=============== ================================== =================================================
Area            Tiles                              Contents
=============== ================================== =================================================
``shell_left``  X 2 to 3, Y 2 to 93; EBR X 4 to 6  gearing of input lanes 0 to 11 and output lanes 0
                on row 70                          to 7, left word reset, left spy buffer
``shell_right`` X 123 to 124, Y 2 to 93; EBR X 118 the same for input lanes 12 to 23 and output
                to 120 on row 70                   lanes 8 to 15
``shell_top``   X 56 to 69, Y 2 to 9               SPI slave, register bridge, reset sequencer, core
                                                   and reference resets, clock control
=============== ================================== =================================================

The gearing of a lane goes to the side of its pins. Every other shell cell goes to the side of the
word clock that it runs on: a flip-flop by its clock, a block RAM by its write clock, and a LUT by
the flip-flops and RAM ports that it feeds, through up to eight LUTs. A LUT that feeds both sides,
and everything on the core, reference or SPI clock, goes to ``shell_top``. The reset sequencer stays
whole in ``shell_top``, because its word-clock probe flip-flops measure the offset between the
clocks and their nets have a routing bound. So the spy buffers write beside the gearing whose
words they capture and are read from under the host port, on the core clock, which has the longer
period. A carry chain goes where its cells on a word clock go.

=============== ============ ============ ======
Area            TRELLIS_COMB TRELLIS_FF   DP16KD
=============== ============ ============ ======
``shell_left``  761 of 1,360 256 of 1,360 2 of 2
``shell_right`` 761 of 1,360 256 of 1,360 2 of 2
``shell_top``   454 of 896   244 of 896   0
=============== ============ ============ ======

The fill is that of the run of variant A that wrote ``flow/shell_placement.json``
(``runs/shell_placement_sums.md``). The shell is synthesized in a yosys process of its own
(``flow/synth_shell.tcl``) and read back as a netlist, so the netlist, and with it the fill, is
the same in both variants and after any change of the partition.
The shell is placed from a run of variant A because A uses all 24 input lanes, so every gearing
adapter's timing is seen in that run. With the placement from a run of B, the adapter of lane 15
lay on 18 rows of the two-column strip, and its path from the receiver was the worst
clk_word_right path of every A run, failing on two seeds of four (``runs/pnr_seeds_2301863.md``).
The strips are two columns wide, so an adapter's 72 to 78 cells still spread over 6 to 35 rows.


Shell lock
==========

``flow/shell_placement.json`` lists the site of every shell cell, the data input of every shell
flip-flop and five routes: the reference from its pin to the left PLL and to the DCCA of the right
PLL (``ref_clk$TRELLIS_IO_IN``), whose delay sets the right PLL trim, and the four probe nets of the
divider phase check (``shell.sequencer.probe[0]``, ``probe[1]``, ``probe_left_b`` and
``probe_right_b``), whose routed delays have a floor and a bound in the crossing check. It is generated by ``flow/shell_placement.py`` from the routed netlist
of the run named in its first line. nextpnr numbers the carry cells that it adds
(``$nextpnr_CCU2C_<n>``) over the whole design, so the number differs between variants. Such a cell
is named after the nearest synthesized cell of its chain and its distance from it
(``<cell>@-2``), and that name is the same in both variants.

Before placement the hook sets the ``BEL`` attribute of every shell cell from the file and stops
the run if a shell cell has no site or a site has no cell, so a changed shell must be placed again.
It first moves every shell flip-flop to the data input that it had in the placed run: DI, from the
LUT in its own slice, or M, from the fabric. nextpnr's packer pairs a LUT that feeds two flip-flops
with either of them, and the choice depends on the rest of the design. Without this step a locked
flip-flop can be left waiting for a LUT placed in another slice on an input that only its own
slice's LUT can drive, and routing fails on that arc, as in all four runs of variant A at 6b86249
(``runs/pnr_seeds_6b86249.md``). Before routing ``flow/lock_routes.py`` binds the kept routes with
locked strength.

No shell flip-flop takes a constant. nextpnr's packer builds one constant driver for each of GND
and VCC (``$PACKER_GND``, ``$PACKER_VCC``), ties it to a flip-flop that the constant feeds on DI,
and the placer then moves that flip-flop with its driver, whatever the flip-flop's own site. Which
flip-flop is picked depends on the whole netlist, so a partition change could tie the driver to a
locked shell flip-flop and move it. The first flip-flop of each shell reset synchronizer therefore
takes its one from a kept LUT4 of its own (``tie_high``, INIT 16'hFFFF), which the packer pairs
with that flip-flop and which is placed and locked with the shell, and ``power_on_n`` is loaded
from its count. ``scripts/check_shell_constants.py`` flattens each synthesized netlist and fails
when a shell flip-flop takes a constant on DI or M, also through a port of the shell. ``make pack``
runs it on both variants, and the hook stops a run on such a netlist. The constant drivers serve
the partition only and are kept in the partition region.

``scripts/check_shell_placement.py`` compares the shell sites and the kept routes of routed netlists
and of the committed file, and fails on any difference. ``make pnr`` runs it against the file, and
``make check-shell-placement`` compares both routed variants with it.

To place the shell again, a variant is run with the shell fabric free in its areas and the file is
written from the result. Such a run keeps the pins, I/O cells and clock sites of the committed file
and binds its reference route, so the right PLL trim does not change::

    SHELL_PLACEMENT=regions VARIANT=a flow/nextpnr.sh build/pnr/a/tpg_top.json report.json \
      tpg_top.config --post-route flow/clock_delays.py
    flow/shell_placement.py tpg_top_routed.json --source "<commit>, variant A, seed 1"

The right PLL trim would have to be set again only if the reference route were changed (see
`Right PLL trim`_).


Partition regions
=================

Every partition cell is kept in the region ``partition``, the logic area less the shell areas
(X 4 to 122 without ``shell_top``). In variant B the bins are further sorted by the share of their
cells that come from the left input lanes (0 to 11). A bin with at least three quarters from one
side, together with its expansion unit, is kept on that side, and a bin fed from both sides is kept
in the center. The receivers and unpackers of each lane and the output buffers of each output lane
go with their side. Variant A keeps only the receivers and unpackers of each lane and each side's
word timing (``partition.side[s]``, which reloads that side's output buffers) on their sides. The
crossbar, the event timing, the frame builder and the control registers, and in A the bins and the
output buffers, are free within ``partition``. ``flow/make_floorplan.py`` writes these assignments
into ``flow/floorplan.json`` from the maps.

=============== =============== ================================================= ==============================
Region          Tiles           Contents in variant B                             Contents in variant A
=============== =============== ================================================= ==============================
``part_left``   X 4 to 86       lanes 0 to 11, output lanes 0 to 7, left-fed bins lanes 0 to 11, left word
                                                                                  timing
``part_right``  X 40 to 122     lanes 12 to 23, output lanes 8 to 15, right-fed   lanes 12 to 23, right word
                                bins                                              timing
``part_center`` X 30 to 96      bins fed from both sides                          (not used)
``partition``   X 4 to 122      everything else                                   everything else
=============== =============== ================================================= ==============================

One partition flop has a fixed site: the first ``ref_sync`` flop of the event timing, which takes
``ref_toggle`` from the shell's toggle flop at X60/Y9, is bound to X60/Y11/SLICEA.FF0 (row 10 has no
logic tiles), because the crossing check bounds that routed path at 1.667 ns (:doc:`timing_budgets`,
reference clock). ``flow/floorplan.json`` lists it under ``pinned``, and the hook stops the run if
the key names other than one flip-flop. A region of the ten tiles X 58 to 62, Y 10 and 11 instead
left HeAP's first legalisation of both variants unfinished after 65 minutes.

The side regions overlap by 47 columns. Variant A does not keep its bins on their sides: with the
bins on their sides too and the shell locked, HeAP's first strict legalisation of A (88% of the
region) did not end within 35 minutes in two runs, while the same regions with the shell free in
its areas placed A in about 25 minutes and met every clock. With narrower sides (left X 4 to 70,
right X 56 to 122) the first legalisation of A did not end even with the shell free. With the whole
partition of A in one region, a receiver spread over 40 rows and missed its word clock on the
netlists of d27c6c1, which keeping the receivers on their sides removed (``runs/floorplan_seed1.md``).


Closure risks
=============

**Crossbar.** The maps route most bins from one side only: in variant A 11 bins are fed from the
left and 12 from the right, and only bin 21 (76 of 108 cells from the left) from both. In variant B
11 bins are left-fed, 12 right-fed and 5 mixed. A bin's crossbar ports take inputs from its own
side only, so with the bins kept on the side of their lanes the crossbar does not pull the
receivers of both sides into the center. Only the mixed bins draw from both sides, and they sit in
the center region of variant B. Variant A keeps only its receivers on their sides, so there the
bins stay beside their lanes only as far as the placer's wirelength keeps them, which the placement
pictures below show: the sort units of A fill the upper half of the die across its width and the
lower center between the two receiver areas.

**Sort networks of uneven size.** The bins range from 8 to 120 cells (A) and 4 to 96 cells (B), and
their sort units from 59 to 4,903 LUT4. The two sides carry about the same logic (variant A:
24,640 LUT4 left, 25,954 right, 5,173 center; variant B: 18,833, 18,125 and 7,618), so neither side
region overfills, and the largest networks are not forced into a corner.

**Fit.** The region that the shell leaves holds 80,024 TRELLIS_COMB.

========= ============================= ============================ ==============
Variant   TRELLIS_COMB in ``partition`` TRELLIS_FF in ``partition``  DP16KD
========= ============================= ============================ ==============
A         69,163 of 80,024 (86.4%)      45,793 of 80,024 (57.2%)     89 of 204
B         58,544 of 80,024 (73.2%)      39,757 of 80,024 (49.7%)     93 of 204
========= ============================= ============================ ==============

The figures are those of the sums layout that the hook writes in the runs of ``make release`` at
0575d7c (``runs/release_0575d7c.md``), where both variants met every clock on all four seeds with
the shell locked. At release 2.0 (bbd8a96), before the block sort, A filled 92.5% and B 76.8%. With the cells-only layout of release 1.0 A filled 88.2% and B 72.3%, and both
met every clock on the committed seed and at least one other
(``runs/release_f059461.md``).


Right PLL trim
==============

With the shell locked and the reference route kept, the reference reaches the left PLL after
*d_left* and the DCCA of the right PLL after *d_right* in every run. The right word clock lags its
target by *d_right* − *d_left* + *n* × 0.2604 ns − 4.167 ns, where *n* is ``RIGHT_PHASE_STEPS``.

In the locked placement *d_left* is 0.250 ns and *d_right* 3.314 ns, so 4 steps leave the right
edge clock 0.061 ns ahead of its target (see :doc:`clock_reset_plan`). The trim is applied by
``flow/synth_shell.tcl``. The default of ``RIGHT_PHASE_STEPS`` in ``rtl/shell/tpg_top.sv`` stays 0,
because the simulation models deliver the reference to both PLLs at once.


Placer
======

``flow/nextpnr.sh`` uses HeAP. The static placer legalises block RAM only after the RAM overlap has
fallen below 15%, and in variant A 14 pairs of block RAMs, most likely the two banks of expansion
tables, stayed on top of each other at 15.1% (``runs/placer_static_stall.md``). The static placer
also applies region constraints only from its legalisation on.


Placement pictures
==================

The placements of both variants on the committed seed 1 with the sums layout and the shell placed
again, from ``make release`` at 0575d7c (``runs/release_0575d7c.md``), are
``runs/pnr_a_seed1_0575d7c.png`` and ``runs/pnr_b_seed1_0575d7c.png``. Red is the sort and expansion units, green the receivers, purple
the control registers, grey the shell and black the I/O cells. In A orange is the frame builder,
blue the cells that nextpnr renames without their hierarchy (carry chains among them), cyan the
crossbar and magenta the event timing. In B blue and orange swap, and so do cyan and magenta. Those
of the release 2.1 candidate are ``runs/pnr_a_seed1_0553d48.png`` and ``runs/pnr_b_seed1_0553d48.png``, those
of release 2.0 ``runs/pnr_a_seed1_bbd8a96.png`` and ``runs/pnr_b_seed1_bbd8a96.png`` and those
of release 1.0 ``runs/pnr_a_seed1_f059461.png`` and ``runs/pnr_b_seed1_f059461.png``.

Variant A:

.. image:: ../runs/pnr_a_seed1_0575d7c.png

Variant B:

.. image:: ../runs/pnr_b_seed1_0575d7c.png
