==========================
seafloor-tpg specification
==========================

The design is the binning-and-sorting partition of a calorimeter trigger ASIC, built as an FPGA
prototype on an LFE5U-85F (speed grade 8, CABGA554). Every event, 24 module links each deliver 48
trigger cells with a 7-bit energy. The partition routes every cell through a fixed map into its
projective bin, ranks each bin by energy with a truncating Batcher odd-even merge network, keeps a
per-bin budget, expands the kept local identifiers into 13-bit global addresses and sends the kept
cells, with the discarded energy of every bin, over 16 output lanes. The processing follows the scheme of *Automated Firmware Generation and
Continuous Testing for the CMS HGCAL TPG*, section 2.

A fixed shell holds the pins, I/O cells, gearing, PLLs, reset sequencing, host port and spy
buffers. The partition holds everything that belongs to the ASIC and contains no FPGA primitive.
Two variants are built from one source. Variant A maps 24 modules into 24 bins of 8 to 120 cells,
and variant B maps 20 modules into 28 bins of 4 to 96 cells. The variant changes only the
generated map package and the placement region of the partition. The port-level behaviour of the
design is given in :doc:`interface`.


Event grid and clocks
=====================

All clocks are derived from the 40 MHz crossing reference. One event is 32 crossings (800 ns).

=================== ========== ================================ =============================
Clock               Frequency  Period per event                 Use
=================== ========== ================================ =============================
``ref``             40 MHz     32 crossings                     PLL input, crossing phase
``clk_core``        60 MHz     48 core cycles (slots 0 to 47)   partition core, register bus
``clk_word_left``   120 MHz    96 words (word counter 0 to 95)  lanes 0 to 11 in, 0 to 7 out
``clk_word_right``  120 MHz    96 words                         lanes 12 to 23 in, 8 to 15 out
``clk_edge_left``   240 MHz    192 cycles, DDR                  left gearing (shell)
``clk_edge_right``  240 MHz    192 cycles, DDR                  right gearing (shell)
``spi_sck``         <= 25 MHz  not related                      SPI shift logic (shell)
=================== ========== ================================ =============================

One crossing is 25 ns, which is 1.5 core cycles, 3 words or 12 bit times. A core cycle is two
words. In the planned phase, word *w* starts at the same instant as slot *w*/2 for every even *w*,
and word 0 is the word that starts with slot 0.

The crossing grid meets the core clock only on every second crossing, because three core cycles
span two crossings. Which core edges coincide with a reference rising edge depends on the phase in
which the PLL locked. The event timing unit measures that phase at run time (see `Crossing phase`_)
and never assumes it.


Bandwidth
---------

================================================ ===================================================
Path                                             Arithmetic
================================================ ===================================================
one input lane                                   480 Mb/s x 800 ns = 384 bits per event
input, all lanes                                 24 x 384 = 9,216 bits per 800 ns (11.52 Gb/s)
input cell payload                               24 x 48 x 7 = 8,064 bits per event
gearing                                          240 MHz DDR = 120 MHz x 4 bits = 480 Mb/s
one input lane in core cycles                    384 bits / 48 cycles = 8 bits per cycle
unpacker                                         1 cell (7 bits) per lane per core cycle
output, all lanes                                16 x 384 = 6,144 bits per event (7.68 Gb/s)
output payload                                   16 x 352 = 5,632 bits per event
kept cells and sums, A                           260 x 20 + 24 x 14 = 5,536 bits, 96 bits spare
kept cells and sums, B                           260 x 20 + 28 x 14 = 5,592 bits, 40 bits spare
one output lane in core cycles                   8 bits per cycle, 2 header + 44 payload + 2 CRC
================================================ ===================================================

A lane delivers 8 bits per core cycle while the unpacker consumes 7, so the data of cell *t* is
written ahead of its read by a margin that grows by a quarter word per cell. The tightest cell is
cell 0 of the latest lane (see `Elastic buffer`_).


Data formats
============

Bits are sent most significant first. Energies are unsigned 7-bit values.


Input link frame
----------------

A lane carries one 384-bit frame per event, back to back, as 96 words of 4 bits.

========================= ======== ==================== ===============================
Field                     Bits     Wire position        Notes
========================= ======== ==================== ===============================
marker                    8        0 to 7               ``8'hBC``
crossing number           12       8 to 19
cell energies 0 to 47     48 x 7   20 to 355            cell 0 first
reserved                  12       356 to 367           sent as zero, not checked
CRC-16                    16       368 to 383
========================= ======== ==================== ===============================

Energy bit *k* (bit 6 first) of cell *t* is frame bit 20 + 7 *t* + (6 - *k*). Cell 0 is complete
after frame bit 26 and cell 47 after frame bit 355.


Output lane frame
-----------------

Every output lane sends one 384-bit frame per event, back to back, starting on all 16 lanes at the
same slot.

=================== ======== ============= =====================================================
Field               Bits     Wire position Contents
=================== ======== ============= =====================================================
crossing number     12       0 to 11       the slot crossing number of the event
status              4        12 to 15      see below
payload             352      16 to 367     container bits 352 *j* to 352 *j* + 351 for lane *j*
CRC-16              16       368 to 383    the CRC over bits 0 to 367 as sent, complemented in
                                           a frame cut by a core datapath reset (see `Resets`_)
=================== ======== ============= =====================================================

While the slot crossing number is not valid, the crossing number field repeats the last valid
value (0 after power-on). The status nibble is the same on all 16 lanes of an event. Bit 3 is sent
first.

===== ================ =====================================================================
Bit   Name             Set when
===== ================ =====================================================================
3     ``blank``        the payload is forced to zero because the event was disturbed by a
                       resync or a core datapath reset, or the slot crossing number is not
                       yet seeded
2     ``lane_masked``  a present, host-enabled lane had at least one cell masked in the event
1     ``crc_error``    a present, host-enabled lane delivered cell 47 of a frame whose CRC
                       failed
0     ``bank``         expansion table bank used for the event
===== ================ =====================================================================

In a blank frame ``lane_masked`` and ``crc_error`` follow the masking rules, so ``lane_masked`` is
set while the slot crossing number is not seeded; both are free in an event read during a core
datapath reset.


CRC and crossing number
-----------------------

Both frames use CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final XOR, check value 0x29B1 over ASCII "123456789"). The register is fed most significant bit
first. On the input frame the CRC covers bits 8 to 367 (crossing number through reserved) and
excludes the marker. On the output frame it covers bits 0 to 367.

The crossing number advances by 32 from one event to the next, modulo the orbit of 3,564
crossings. The successor of *x* is (*x* + 32) mod 3564, and a sequence repeats after 891 events
(3,564 / 4, because the greatest common divisor of 32 and 3,564 is 4). The receiver compares each
frame's number with an expected number (see `Errors while locked`_).


Cell word
---------

An output cell word is 20 bits, the 7-bit energy followed by the 13-bit global address, both most
significant bit first. A kept cell whose energy is zero is sent as 20 zero bits, so its address is
not sent. Masked cells, empty crossbar slots and missing cells enter the sort with energy zero.


Container and field table
-------------------------

The 16 lane payloads form one 5,632-bit container. Container bit *c* is sent on lane
floor(*c* / 352) as output frame bit 16 + (*c* mod 352), in payload byte *p* = floor((*c* mod 352)
/ 8) of that lane. The packer reads payload byte *p* of every lane in slot ``PAYLOAD_START`` + *p* -
``PACK_READ_LEAD`` (slot 89 + *p*), and the frame builder sends it in slot ``PAYLOAD_START`` + *p*.

The container is described by a field table that the map generator writes for each variant
(``maps/variant_a.json``, ``maps/variant_b.json`` and the package ``tpg_map_pkg``). Every field has
a bit offset, a width and a source. The source is ``cell`` with a bin and a rank (a 20-bit cell
word), or ``sum`` with a bin (the 14-bit discarded-energy sum of that bin). A field is sent most
significant bit first, from its offset up. The packer and the model are both built from the table,
so a field of any width needs no new RTL. Bits that no field covers are zero.

The generator keeps the budgets of the geometry file for the cells-only layout and takes 20 ranks
away for the sums layout, one at a time from the bin with the largest remaining budget (the lower
bin index on a tie). The budgets of the sums layout add up to 260 in both variants.

=========== ============================== ============================= =========== ===========
Variant     Cell fields                    Sum fields                    Used bits   Spare bits
=========== ============================== ============================= =========== ===========
A           260 x 20 = 5,200               24 x 14 = 336                 5,536       96
B           260 x 20 = 5,200               28 x 14 = 392                 5,592       40
=========== ============================== ============================= =========== ===========

As 20-bit words the sums would need 480 or 560 bits against the 432 left by 260 cells, so they
are 14-bit fields. The generator places the fields as follows:

1. Bins are taken in bin index order, and inside each bin the ranks 0 to *K_b* - 1 in order.
   Each cell field gets the next free offset.
2. The sum field of a bin follows the bin's last cell field if it meets both placement rules
   there (see `Discarded-energy sums`_). Otherwise it waits, the cell fields of the next bin move
   up, and the sum takes the first field boundary at which it meets both rules.
3. Padding is inserted only when no cell field is left to move up. The committed maps need none,
   so the fields of A cover bits 0 to 5,535 and those of B bits 0 to 5,591 without a gap.
4. ``BIN_FIELD_BASE[b]`` is the index of the first field of bin *b*, with fields numbered in
   offset order.

In the maps generated by ``make maps`` at commit fd30915, every sum of variant A follows its own
cells. In variant B the sums of bins 8, 15 and 17 would cross into the next lane, so each follows
the first cell field of the next bin. Because 352 is not a multiple of 20, cell fields can
straddle two lanes, and 14 of the 15 lane boundaries split a cell field in both variants. The
per-bin budgets before and after the reduction, the place and margin of every sum, the tightest
cell read and the sort figures are in :doc:`generator_report`, and the complete field tables are
the ``fields`` lists of the JSON maps.

The generator refuses, with an error and exit status 1, a layout in which a sum field breaks
either placement rule or an expansion read reaches the packer after its first read of the field.
The cells-only layout of release 1.0 stays available as ``gen/mapgen.py --layout cells``, which
writes ``maps/variant_a_cells.json`` and ``maps/variant_b_cells.json`` for the model and the
field-table tests. It has 280 cell fields of the geometry budgets at bits 0 to 5,599 and no sum
field, and the design is not built with it.


Discarded-energy sums
---------------------

The sum of bin *b* is the total energy of all cells routed to the bin in the event less the energy
of its kept cells. Cells of masked, absent and host-disabled lanes and unused crossbar slots carry
energy zero and add nothing. A bin whose budget equals its size has a sum of zero. The total of a
bin is at most 120 x 127 = 15,240 in variant A and 96 x 127 = 12,192 in variant B, so a 14-bit
field (up to 16,383) holds every sum without saturation.

Each sort unit adds the energies of its input keys over the 48 schedule cycles from ``start`` and
takes the total into a hold register at the next ``start``, while the next event accumulates. The
kept keys are valid in the output bank from slot ``SORT_DONE`` to ``SORT_DONE`` + 47. A pipelined
adder tree adds their energies from slot ``SORT_DONE`` on, and the sum register holds the new sum
from slot ``SORT_DONE`` + ``SUM_LATENCY`` until slot ``SORT_DONE`` + 48 + ``SUM_LATENCY`` - 1. No
stage is added to the event path, so ``SORT_LATENCY``, ``OUT_START`` and ``PAYLOAD_START`` and the
latency are unchanged.

================== ======= ==============================================================
Constant           Value   Meaning
================== ======= ==============================================================
``SUM_BITS``       14      width of a sum field and of the sum register
``SORT_DONE``      86      first slot of the output bank
``SUM_LATENCY``    4       slots from ``SORT_DONE`` to the new sum in the sum register
``PACK_READ_LEAD`` 1       slots by which the packer reads a payload byte ahead of sending it
``PAYLOAD_START``  90      slot in which payload byte 0 is sent
================== ======= ==============================================================

A sum field must meet two placement rules:

1. With *p_min* the lowest payload byte, on any lane, that carries a bit of the field,
   ``PAYLOAD_START`` + *p_min* - ``PACK_READ_LEAD`` >= ``SORT_DONE`` + ``SUM_LATENCY``. With the
   values above this is 89 + *p_min* >= 90, so *p_min* >= 1 and byte 0 of a lane never carries a
   sum bit. The margin of a sum is 89 + *p_min* - 90 slots.
2. A sum field never crosses a lane boundary, so floor(*o* / 352) = floor((*o* + 13) / 352) for a
   field at offset *o*. The bits of a crossing field on the next lane would be sent in that lane's
   first payload bytes, ahead of its bits on the first lane.

The last payload byte is read in slot 89 + 43 = 132, five slots before the sum register takes the
next event's sum in slot ``SORT_DONE`` + 48 + ``SUM_LATENCY`` = 138. The rule is checked per bit
because a check on the first bit of a field alone passes a field that crosses into the next lane.
Placed right after its cells, the sum of bin 8 of variant B would sit at bits 1,752 to 1,765 and
cross into lane 5, whose byte 0 is read in slot 89, three slots after ``SORT_DONE``. Six bits of
the previous event's sum would then be sent beside eight bits of the current one under a valid
CRC.

A blank frame carries a zero payload, sums included. A frame cut by a core datapath reset carries
its sum bits up to the cut and zeros after it, with the complemented CRC, as every other payload
bit (see `Resets`_).


Sorting
=======

Every cell is routed to its bin by a static crossbar schedule that the map generator computes. In
schedule cycle *u* every unpacker presents its cell *u*. The schedule assigns each of a bin's
cells to a cycle and to one of the bin's *W_b* sort ports, and may hold a cell to a later cycle
(up to cycle 47) where that lowers *W_b*. The local identifier of a cell is its position in the
bin's schedule order (cycle, then port), counting only used slots, so no identifier travels
through the crossbar.

The sort key is 14 bits, {energy[6:0], ~local_id[6:0]}. A larger key ranks first, so cells are
ordered by higher energy and then by lower local identifier. Rank 0 holds the largest key. The
order is total, so the kept set and its order are unique and the model does not need to know the
network. An unused crossbar slot has key 0 and never displaces a real cell with nonzero energy.

Each sort unit collects the keys of *P_b* consecutive cycles, sorts the group with a Batcher
odd-even merge sort and merges it into a running list of *K_b* keys. The merge computes only its
upper *K_b* outputs, so the weakest keys are dropped at every merge. The group is taken every
cycle from a window that slides by one cycle, so in a bin of width 2 or more the keys of each
cycle are sorted once as they arrive (the block sort), and the group sort starts at the Batcher
round that merges these sorted cycles. The list loop is cut into
*P_b* register stages (*P_b* divides 48). Every bin is padded to one common sort latency
(``SORT_LATENCY``), the same in both variants.

The budget *K_b* of each bin satisfies 1 <= *K_b* <= 30 and *K_b* <= the bin size. The budgets
of the geometry file add up to exactly 280, and those of the sums layout, which the design is
built with, to 260 (see `Container and field table`_). A bin that receives more than *K_b* cells keeps the *K_b*
largest keys and drops the rest. A bin that receives fewer nonzero cells still fills its *K_b*
fields, the missing ones with zero words.


Receiver
========

Each present lane has one receiver in its word domain. The shell gearing delivers 4 bits per word
with the first received bit in ``rx_word[3]``. Variant A has receivers on all 24 lanes. Variant B
has them on lanes 0 to 9 and 12 to 21, and lanes 10, 11, 22 and 23 deliver energy zero.


Eye centering, bit slip and delineation
---------------------------------------

The receiver sets the tap of the lane's input delay line (``delay_tap``, 0 to 127). It keeps a
copy of the shell's stepping (two words per tap, one more at a change of direction) and judges no
frame until that copy has reached the requested tap and 10 more words have passed. This holds for
every tap change, the move to the chosen tap included. A lane reset leaves the shell's delay line
where it was, so after any reset the copy starts from tap 127 and the first judgement waits for a
full move down. Alignment goes through four states.

============= ===================================================================================
State         Behaviour
============= ===================================================================================
SCAN          First acquires the frame phase at taps 0, 8, 16 and up, each tried for up to 4
              frames (marker and good CRC, see `Marker search`_). From 16 taps below the acquired
              tap it then judges every eighth tap, with the marker accepted only in the three
              words around the expected frame head. A tap without a marker there is bad as soon
              as that window has passed. A run of good taps ends at a bad tap or where the marker
              moves by a bit. Each edge of the longest run is then moved outwards by 4 and then 2
              taps where those are good, the upper edge of a run that reaches tap 120 up to tap
              126, and the tap halfway between the two edges is taken. The lane then enters HUNT,
              or scans again if no tap was good.
HUNT          Searches for the marker (bit slip) in the window of the scan and checks the CRC at
              the frame end. The first frame with a marker and a good CRC enters PROBATION and
              counts as good frame 1. After 8 frames without success the receiver returns to
              SCAN. Without a frame phase the search follows `Marker search`_.
PROBATION     Frames are written with valid = 0. After ``GOOD_FRAMES`` consecutive good frames
              (marker, CRC and crossing sequence all good) the next frame is delivered and the
              lane is LOCKED. The second failed frame in PROBATION since the lane left SCAN or
              LOCKED returns it to SCAN (see `Relock time`_).
LOCKED        Each frame is delivered. Its marker is checked at the expected position.
============= ===================================================================================

The marker pattern overlaps no shifted copy of itself, so cell data cannot imitate it inside the
three-word window.

The sweep judges only every eighth tap. From tap 0 to tap 120 it moves the sampling point by
120 x 25 ps = 3,000 ps, which is 1.44 bits of 2,083 ps, so it always crosses a closure, where a tap
fails or the marker moves by a bit. A closure that lies between two judged taps is found all the
same, because the marker moves by a bit across it. A sweep with no failed tap and no moved marker
would need taps shorter than 2,083 / 120 = 17.4 ps, and only then would a closure narrower than 8
taps go unseen. The input lane budget of :doc:`timing_budgets` already needs taps of at least
23.3 ps, so that the range spans a bit and an eye, and the speed 8 timing database of Project
Trellis gives the delay line no figure that would contradict it (it has no DELAYF entry). The
receiver therefore judges no taps between the sweep steps.

A best run that reaches the top of the sweep has its upper edge refined like any other, at tap
124 and then at tap 122 or 126. Each edge of the best run is then known to 2 taps, and the chosen
tap lies within the centering error of 1.5 taps of the middle of the eye, also for an eye that
ends at any tap from 120 to 127. For an eye that runs past tap 127, the middle of its part in the
range is taken. Of two runs of equal length, the upper one is taken. The ``eye_high`` scenarios
check the chosen tap against the middle of the eye, found from the lane phase (the eye covers the
taps more than 2.4 taps from a closure, see the scenario). At commit 236d640
(``tb/top/run_top.py --variants a b --length ci --latency 1118``), both variants gave the same
result, with every frame exact against the model and the latency at 1,118 bit times:

========================== ====== ============ ====== =============== ==== ===================
Run                        Lane   Eye (taps)   Middle Best run (taps) Tap  Before the change
========================== ====== ============ ====== =============== ==== ===================
``eye_high_high_centre``   3, 16  47 to 125    86     48 to 124       86   84
``eye_high_top``           3      61 to 127    94     62 to 126       94   91
``eye_high_top``           16     53 to 127    90     54 to 126       90   87
``eye_high_ends``          3, 16  44 to 121    82.5   44 to 120       82   82
``eye_high_ends``          4      47 to 124    85.5   48 to 124       86   84
``eye_high_ends``          17     47 to 124    85.5   46 to 124       85   83
``eye_high_ends``          5, 18  50 to 127    88.5   50 to 126       88   85
========================== ====== ============ ====== =============== ==== ===================

The eye and its middle are those of the scenario's lane model, and the last column is the tap
that the receiver of commit cd06d69 chose in the same runs. It failed the check on every lane of
the table but lanes 3, 4 and 16 of ``eye_high_ends``. The right lane 17 found tap 46 good, one
tap below the scenario's eye, so the calibration of the right side differs from that of the left
by up to a tap. The receiver testbench (``tb_link_rx`` in ``make test-rx``) checks eyes of 78 taps
that end at taps 121, 124 and 127 in the same way and finds taps 82, 86 and 88. The receiver of
commit cd06d69 took tap 85 for the eye that ends at tap 127 and failed it.

A relock after a loss of lock starts in HUNT at the current tap without a frame phase. Reset (of
the lane or of its word domain) starts in SCAN. In PROBATION, as in LOCKED, a frame whose marker is
missing at the expected position counts a lock loss and returns the lane to HUNT, or to SCAN when it
is the second failed frame in PROBATION. CRC, sequence and window errors are counted only for frames
that arrive while the lane is LOCKED.


Marker search
-------------

Without a frame phase (acquisition in SCAN, and HUNT after a loss of lock) the receiver searches
all four bit positions of every word. The first marker pattern found is a candidate. The receiver
tracks it for one frame and checks its CRC at the frame end, and a good CRC gives the frame phase.
After a candidate with a bad CRC the search resumes, one frame on, in the word that follows the
candidate's own word. The word before it and the candidate's word stay closed for that frame.
Neither can hold the true marker, because a marker pattern in the data starts at least 8 bits from
the true marker. The search therefore moves through the 96 word positions of the frame in one
direction, and at a good tap it finds the true marker among the first 96 words it searches,
whatever the cells carry.

The time-out of an attempt (4 frames in SCAN, 8 in HUNT) ends it only after the search has
passed all 96 word positions and searched the first one again. False candidates therefore cannot
use up the time-out before the true marker is reached, and the true marker's own frame has ended
by then. A candidate takes 96 words in which no word is searched, so the 97th searched word comes
at most 96 + 96 x 96 = 9,312 words after the first. An attempt therefore ends at most 9,315 words
after it starts, which is 8,932 words after the time-out of an acquisition attempt and 8,548
after that of HUNT. An acquisition attempt that meets at most 2 false candidates, and HUNT with at
most 6, ends at its time-out. At a good tap a marker pattern in the data can start only in the 93
words that lie 8 to 376 bits after the true marker, so at most 93 candidates fail there.

No bound holds for cell data that contains a whole frame at another bit position in every event:
a marker pattern, 12 bits that continue the crossing sequence and, 368 bits on, a CRC that is good
over the 384 bits from the pattern. The CRC field of such a frame lies in the cells of the next
frame when the pattern starts at frame bit 36 to 336. No receiver can tell it from the true frame,
and the lane can lock at that position. It is masked there only if the false frame starts outside
the arrival window.


Errors while locked
-------------------

================================ ========================================== =========================
Error                            Effect on the frame                        Next state, counter
================================ ========================================== =========================
marker missing at the expected   not written, the sweep invalidates it      HUNT, ``LOCK_LOSSES``
position
CRC failure                      cells 0 to 46 already delivered, cell 47   PROBATION,
                                 written with ``crc_bad`` = 1               ``CRC_ERRORS``
crossing number not the          cells 0 to 46 already delivered, cell 47   PROBATION,
expected one, good CRC           written with ``crc_bad`` = 0               ``CRC_ERRORS``
arrival outside the window       written with valid = 0                     LOCKED, ``WINDOW_ERRORS``
================================ ========================================== =========================

A CRC failure is known only at the end of the frame, after the lane's cells have entered the sort.
The cells stay in the event, the event carries ``crc_error``, and the lane is masked from the next
event on until it has sent ``GOOD_FRAMES`` good frames. A sequence error has the same effect on
the lane and its counter, but it does not mark cell 47, so its event does not carry ``crc_error``.
The cells of such a frame normally carry a tag other than the slot crossing number and are masked
(``lane_masked``). A missing marker is known before cell 0 is read, so that frame is masked at
once. The receiver expects the marker of each frame exactly one frame after the last one, so a
frame that starts in another word is treated as a missing marker.

The expected crossing number of the next frame is the successor of the received number when the
frame's CRC is good, and the successor of the frame's own expected number when it is not, because
the received number is then in doubt. The model follows the same rule. A bit error in the crossing
number therefore costs one CRC error and no sequence error. The damaged frame's cells carry the
wrong tag, so the unpacker masks them (``lane_masked``) instead of delivering them with
``crc_error``.


Arrival window
--------------

A frame must start within a window around slot 0 of its event, from ``WINDOW_EARLY`` = 2 core
cycles before to ``WINDOW_LATE`` = 12 core cycles after. In words of the word counter, the first
bit must fall in word 92 to 95 or 0 to 24. A frame outside the window is written with valid = 0
and counted, and the lane keeps its lock.

The receiver reports the word count of the word that held the first bit of its last frame
(``arrival``, 0 to 95). The value is timestamped in the word domain and held stable between
frames, so it needs no synchronizer of its own (see `Measure`_).


Elastic buffer entries
----------------------

Each lane writes a dual-clock buffer of 64 entries of 21 bits, addressed by the cell index. Every
entry carries the received crossing number of its frame as the event tag.

========= ==================================================== ==============================
Address   Entry                                                Written
========= ==================================================== ==============================
0 to 46   {1'b0, valid, xing[11:0], energy[6:0]}               as each cell is complete
47        {crc_bad, valid, xing[11:0], energy[6:0]}            at the frame end, with the CRC
                                                               result
========= ==================================================== ==============================

Cell 47 is held back to the frame end, so the CRC result of the frame travels with it and no
trailer entry is needed. Addresses 48 to 63 are never used. An entry is valid only if the lane was
LOCKED when the frame started, its word counter was valid and the frame started inside the window.
A LOCKED lane writes every frame, valid or not. A lane that is not LOCKED, or is in a lane reset,
writes no frame and instead sweeps the buffer with zero entries, address *t* in word 22 + *t*. The
sweep writes each address between the reads of that address for two consecutive events, so it
never hides a delivered cell before the core has read it, and after a lock loss no stale entry
survives the next event. While its whole word domain is in reset a receiver writes nothing, and
its old entries are rejected by their tags.

The word domains never know the event number. The tag is the crossing number that the frame
itself carries, and the comparison with the event's crossing number is made in the core by the
unpacker. A lane that stops in mid-frame therefore leaves entries with the previous tag, and those
cells are masked.


Masking rules
-------------

The unpacker of lane *L* presents the address of cell *t* in slot ``READ_START`` + *t* and
delivers its energy at schedule cycle *u* = *t*. It delivers the stored energy only if all of these
hold:

* the entry is valid,
* the entry tag equals the slot crossing number and the slot crossing number is seeded
  (``xing_valid``),
* lane *L* is enabled in ``LANE_ENABLE`` as sampled at ``READ_START`` of the event,
* lane *L* is not in reset.

Otherwise it delivers energy zero. The enable, the lane reset and the slot crossing number are
sampled once per event in slot ``READ_START``, and a lane reset also masks from the cycle in which
it is set. A cell of an enabled lane that is not delivered sets ``lane_masked`` for the event and
counts once per event in ``MASKED_EVENTS``. A delivered cell 47 with ``crc_bad`` = 1 sets
``crc_error`` for the event. A lane that is not enabled sets neither bit, and a lane that is not
present has no unpacker.


Relock time
-----------

The relock time of a lane runs from a clean signal to the write of cell 0 of its first delivered
frame into the elastic buffer. After a lane reset it starts when the receiver leaves reset. After a
loss of lock it starts at the first bit of the frame whose marker the receiver misses. The lane is
masked for the whole time, and the other lanes and the latency do not change.

Taps are judged in whole frames. A tap is judged at the end of a frame that started in the phase
window, or where that window passes without a marker, and the search must be armed before the
window opens. The copy of the shell's stepping takes 2 words per tap and 13 more before the
search starts. A judged tap therefore takes two frames when the delay line moves by up to 39 taps
to reach it, three frames up to 87 taps and four frames beyond. A tap judged before the frame
phase is known takes at most its 4 frames (384 words). The scan moves the delay line by at most
82 taps to a judged tap and by at most 41 taps to the chosen tap, so no tap of the scan takes four
frames. A best run lies in one eye, which is a bit less the sampling window of the input register
(68 taps with the 284 ps setup and 98 ps hold of the IDDRX2F in the input lane budget and its
model). Its sweep taps therefore span at most 72 taps, and its edges are judged at most 6 taps above and 4
taps below them. The longest move, from tap 86 to tap 4, follows an eye whose closure lies near
tap 4.

The longest relock follows an eye whose closure lies at tap 0, and one bit higher at tap 83.
Acquisition fails at tap 0 and succeeds at tap 8, the sweep judges all 16 taps from 0 to 120, the
upper edge is refined at taps 84 and 82 and the lower edge at taps 4 and 2, and the centre is tap
42. With ``GOOD_FRAMES`` = 2 the steps take:

====================================================== ========== ========== ==========
Step                                                   Lane reset Loss of    Marginal
                                                       (words)    lock       old tap
                                                                  (words)    (words)
====================================================== ========== ========== ==========
missed marker found at the frame head                  0          10         10
HUNT at the old tap, 8 frames without a good frame     0          768        0
HUNT and probation at the old tap, 2 x (8 + 1) frames  0          0          1,728
delay line to tap 0 and settling                       265        266        266
acquisition fails at tap 0 (4 frames)                  384        384        384
move to tap 8 and acquisition within 4 frames          414        414        414
sweep of taps 0 to 120 (16 taps of 2 frames)           3,072      3,072      3,072
edges at taps 84, 82, 4 and 2 (2, 2, 3 and 2 frames)   864        864        864
move to tap 42 and HUNT (3 frames)                     288        288        288
probation (1 frame) and the write of cell 0            104        104        104
total                                                  5,391      6,170      7,130
====================================================== ========== ========== ==========

When every search without a frame phase covers the frame within its time-out, the longest relock
time of a lane is 6,170 words (51.4 µs, 64.3 events) after a loss of lock and 5,391 words (44.9 µs,
56.2 events) after a lane reset.

An old tap that passes only some frames (a marginal old tap) gives HUNT a good frame and then fails
in probation. A visit to HUNT ends within 8 frames, with a good frame or by its time-out, and a
failed frame in probation follows at most ``GOOD_FRAMES`` - 1 good frames, or the lane is LOCKED.
The first failed frame keeps the lane in probation or, when its marker is missing, returns it to
HUNT. The second failed frame sends the lane to the scan from tap 0, as the HUNT time-out does, so
the lane leaves the old tap within 2 x (8 + 1) = 18 frames. The longest relock time after a loss of
lock is then 7,130 words (59.4 µs, 74.3 events). Every further good frame that ``GOOD_FRAMES`` asks
for adds 96 words after a lane reset or a loss of lock and 288 words with a marginal old tap.

False candidates come from marker patterns in the cells and, at a tap in the eye closure, from bit
errors. A search without a frame phase then ends at most 8,932 words after the time-out of an
acquisition attempt and 8,548 words after that of HUNT (see `Marker search`_). The longest path has
three such searches after a loss of lock (HUNT at the old tap and acquisition at taps 0 and 8) and
two after a lane reset. For any cell data the longest relock time is therefore 32,582 words
(6,170 + 8,548 + 2 x 8,932, or 271.5 µs and 339.4 events) after a loss of lock and 23,255 words
(5,391 + 2 x 8,932, or 193.8 µs and 242.2 events) after a lane reset. With a marginal old tap both
visits to HUNT can meet false candidates, which gives 42,090 words (7,130 + 2 x 8,548 + 2 x 8,932,
or 350.8 µs and 438.4 events). Cell data that carries a whole false frame in every event is
excluded, as `Marker search`_ explains.

After a reset the copy of the shell's stepping starts from tap 127, whatever the tap was, so the
first row of a lane reset is always 265 words (127 taps of 2 words and 11 more). The shell moves
its delay line to tap 0 while the lane is in reset, which takes at most 255 words. A lane reset
lasts at least one SPI transfer of 56 bits (2.24 µs at 25 MHz, 269 words), so the delay line is at
tap 0 before the first frame is judged, and a delay line that was not at tap 127 only costs time. A
reset of the word domain also resets the shell's tap adapter and has the same first row. After a
loss of lock the copy is exact, and the move from the old tap takes 2 words per tap and at most 12
more.

The bounds hold under these conditions:

* The eye closure is narrower than 8 taps of 25 ps. At most one of the acquisition taps 0, 8 and
  16 then fails.
* A good acquisition tap finds the frame, after at most 93 false candidates.
* After a loss of lock the old tap gives no good frame for 8 frames, as the eye closure does after
  a phase step of half a bit, or it is a marginal old tap (third column). An old tap that gives
  good frames relocks in HUNT and keeps its tap, 3 frames after the missed marker and one frame
  more for every false candidate.
* The tap chosen by the scan passes every frame. The scan judges each tap on one frame, so it can
  take a tap that passes only some frames as good and place an edge of the best run at the outer
  end of such taps. The chosen tap still passes every frame when, at each end of the eye, the taps
  that pass only some frames are no more than the taps that pass every frame. Otherwise the lane
  can scan again after probation, and no bound holds.
* A tap that fails one frame in ``GOOD_FRAMES`` + 1 or more is kept: the lane locks between its
  failed frames, counts a CRC error for each and returns to LOCKED after ``GOOD_FRAMES`` good frames
  in probation.

The top-level scenarios measure the relock of lane 5 with 60 ps of edge jitter at commit 7b50a7c
(``tb/top/run_top.py --coverage --variants a b --length ci --latency 1118``, every scenario but
``side_phase``). Each run passed, with the lane masked until its first delivered event, every
other lane exact and the latency at 1,118 bit times.

=========================== ================================================ ========== ==========
Scenario                    Case                                             A (words)  B (words)
=========================== ================================================ ========== ==========
``lane_reset_relock``       lane reset, closure at tap 0                     4,895      4,703
``lane_phase_jump_closure`` step of half a bit, old tap in the new closure   4,622      4,814
``lane_phase_jump_eye``     step of 0.6 bit, relock in HUNT at the old tap   398        302
=========================== ================================================ ========== ==========

At commit 7baa39d, with a DELAYF model that lost edges beyond about 79 taps with this jitter, the
same runs measured 4,608 and 4,416, 4,334 and 4,430, and 398 and 302 words, and the long forms
(``--length long``, 300 events, other cell data) 4,608 and 4,704, 4,430 and 4,526, and 398 and 302
words. The long forms were not run with the present model.

The lane reset follows the path of the table, with the lower edge refined at taps 4 and 6 and the
centre at tap 44. It stays below the bound because acquisition at tap 8 took 206 words instead of
414 and some taps were judged in one frame instead of two (taps 82 and 6 in A, and taps 88, 84
and 82 in B, where 88 and 84 failed). After the loss of lock the old tap 42 must lie in the new
closure, which puts that closure near tap 40. That run acquires at tap 0 and its best run goes
from tap 48 to the top of the sweep. Its upper edge is now refined as well (taps 124 and 122,
both bad) before the lower edge (taps 44 and 46), and the lane relocks at tap 84, four frames
later than before (5,006 words in both variants at commit 236d640, see the lost-lanes record in
``runs/``). The longest case after a loss of lock needs the old tap near 83 and the new closure at
tap 0. The present model allows it, but no scenario sets it up.

The receiver testbench (``tb_link_rx`` in ``make test-rx``) relocks with the marker pattern in
every cell byte (fixed) and with one pattern that moves a word further on in every frame from bit
20 to bit 348 (drifting). It measures a lane reset with the eye closure at taps 0 to 2, and a loss
of lock both at a good old tap and with the old tap moved into a new closure, against the bounds
for any cell data. The drifting cases start at three points of the drift, except the good old tap,
where the pattern is at bit 20 in the frame whose marker is missed. At commit 72d576d every case
passed, with these relock times (the longest of the three starting points where there are three):

============ ============ ================== ===========================
Pattern      Lane reset   Loss, good old tap Loss, old tap in a closure
             (words)      (words)            (words)
============ ============ ================== ===========================
fixed        8,751        4,331              4,811
drifting     4,719        8,267              5,003
============ ============ ================== ===========================

At the good old tap HUNT tracks 41 false candidates with the fixed pattern and 82 with the
drifting one before it finds the true marker, 96 words each. In the other cases the acquiring
search started behind part of the pattern, which the bound does not assume. With the word skip
removed from the receiver, every earlier case still passes, but the search finds the same
fixed-pattern candidate again in every frame, the two fixed-pattern cases after a loss of lock
never relock and the testbench fails.

The top-level scenario ``lane_marker_relock`` puts the marker pattern into the cells of lane 5 from
20 events before the phase step of ``lane_phase_jump``, in every byte (``fixed``) or drifting a
word per frame (``drift``), and checks the relock against the bound for any cell data. The step is
half a bit, into the closure, except in ``drift_eye``, where it is 0.6 bit and HUNT relocks at the
old tap after 52 false candidates in A and 53 in B. In ``make test-top`` at commit 72d576d
(``tb/top/run_top.py --selftest --variants a b --length ci --latency 1118``) every run passed, with
the lane masked until its first delivered event, every other lane exact and the latency at 1,118
bit times:

================================= ========================================== ========== ==========
Run                               Case                                       A (words)  B (words)
================================= ========================================== ========== ==========
``lane_marker_relock_fixed``      pattern in every byte, step into closure   8,462      8,462
``lane_marker_relock_drift``      drifting pattern, step into closure        8,462      8,462
``lane_marker_relock_drift_eye``  drifting pattern, step of 0.6 bit          5,390      5,390
================================= ========================================== ========== ==========

With the step into the closure the pattern makes the relock 43 frames longer in A and 42 in B. In
the same ``make test-top`` the scenarios without the pattern measured 4,607 and 4,511 words
(``lane_reset_relock``), 4,334 and 4,430 (``lane_phase_jump_closure``) and 398 and 302
(``lane_phase_jump_eye``), against the bounds of 5,391 and 6,170 words. Only the lane reset of
variant B differs from the figures above, by one frame.

The scenario ``lane_marginal_tap`` steps lane 5 by 0.6 bit, as ``lane_phase_jump_eye`` does, and
the testbench fails every third frame of the lane while its delay line is at taps 34 to 48, around
the old tap 42, with ``GOOD_FRAMES`` = 3 (bound 7,418 words). ``lane_reset_brackets`` relocks lane
5 after a lane reset without jitter, with a move of 39 taps to the chosen tap (closure near tap
48.6) and with the scan's longest move, 82 taps (closure near tap 4.9). At commit 236d640
(``tb/top/run_top.py --variants a b --length ci --latency 1118``) every run passed, with the lane
masked until its first delivered event, every other lane exact and the latency at 1,118 bit times.
Relock times and bounds are in words:

==================================== ======================================== ====== ====== ======
Run                                  Case                                     A      B      Bound
==================================== ======================================== ====== ====== ======
``lane_marginal_tap``                marginal old tap, ``GOOD_FRAMES`` = 3    5,582  4,814  7,418
``lane_reset_brackets_bracket_39``   lane reset, 39-tap move to the tap       4,415  4,607  5,391
``lane_reset_brackets_bracket_87``   lane reset, 82-tap move to an edge tap   4,415  4,415  5,391
==================================== ======================================== ====== ====== ======

In ``lane_marginal_tap`` the lane scans again after its second failed frame in probation and
relocks at tap 81 in A and 76 in B. The receiver of commit cd06d69 stayed in probation at tap 42
and was never delivered again, so that run failed. In ``bracket_39`` the tap reached by the
39-tap move was judged in two frames. In ``bracket_87`` the 82-tap move from tap 86 to tap 4 took
two frames, because tap 86 failed where the phase window passed, early in its frame, and the
40-tap move to tap 46 took three.


Receiver in the model
---------------------

The model follows the receiver frame by frame, with the counters, the mask and the crossing
sequence of the receiver, but it has no delay line. It takes no time for the scan after a reset
or a HUNT time-out and locks on the first frames that a good tap would pass, so the receiver can
still be masked where the model delivers. The testbench compares such a relock in a relock window,
in which every event must match the frames with the lane delivered or those with it masked, and
the lane must not be masked again once it is delivered.

The rescan from probation is modelled. The model counts the failed frames in PROBATION since the
last scan or lock, and the second one sends the lane to SCAN for the next 19 frames, in which the
lane is masked and no frame is judged. HUNT then takes the 20th frame after the failed one, with a
new crossing sequence and arrival. The count is cleared when the lane locks, and also when HUNT has
gone 8 frames without a good frame (the frame whose marker was missed included), because the
receiver then times out and scans. The scan cannot take fewer than 19 frames. It judges at least
19 taps (the acquisition at tap 0, the 16 sweep taps from 0 to 120 and two taps above the
best run), each at the end of a frame or where the phase window passes, and the search of a tap
is armed only by a word outside the window, so no two taps are judged in one window. An
acquisition at any other tap adds at least 4 frames for each tap that failed before it. The lane therefore leaves
the scan no earlier than the model has it, and the testbench compares every event up to the
model's relock in full.

The scenario ``probation_rescan`` ends the lock of lane 5 with a CRC error and then fails two
frames in probation, by CRC with a good frame between them (``crc``) or by two lost markers with a
frame taken by HUNT between them (``marker``). The frames that HUNT searches carry zero cells, and
the scenario is refused if such a frame holds a marker pattern. The lane leaves the old tap within
five frames of the first failed frame, inside the 2 x (8 + 1) frames of a marginal old tap, so the
relock is counted from the first bit of that frame against the bound of 7,130 words. At commit
f3b6319 (``tb/top/run_top.py --variants a b --tests probation_rescan --latency 1118``, CI and long
forms) every run passed with no event differing, every event up to the model's relock (event 206
in ``crc``, 205 in ``marker``) compared in full, the masked events read during the scan inside the
model's range, the CRC errors and lock losses read after it equal to the model's, and the latency
at 1,118 bit times. The receiver judged 19 taps in every run and relocked at tap 36 in A and 38 in
B. Relock times are in words:

========== ===== ===== ======= ======= =====
Run        A, CI B, CI A, long B, long Bound
========== ===== ===== ======= ======= =====
``crc``    4,526 4,526 4,334   4,430   7,130
``marker`` 4,334 4,334 4,142   4,238   7,130
========== ===== ===== ======= ======= =====

With the model before the rescan, which delivered the lane again from the third frame after the
second failure, both runs fail on both variants in events 187 to 205 (``crc``) and 186 to
204 (``marker``), where the receiver is still scanning, and in the masked-event count.


Event timing
============

Slot counter and slot-zero pulse
--------------------------------

The event timing unit runs a free-running slot counter (0 to 47) that only the power-on reset
clears. A resync moves its phase and nothing else does. The counter increments ``event_count`` at
every slot 0.

Every event the unit sends a slot-zero pulse to both word domains. The pulse is a core register
that is high during slot 47. Each word domain samples it on the falling word clock edge, half a word
after the core edge that launched it, retimes it on the next rising edge and registers it once more
beside the word counter. A word clock up to 2.0 ns early or late against the core clock therefore
takes the pulse in the same word. Each word domain reloads its word counter from the pulse every
event, one word after a direct capture would, and loads 1, so word 0 is still the word that starts
with slot 0. Until the first pulse after the first release of the word domain reset that follows
a core power-on reset, ``count_valid`` is low and the lanes of that domain are masked. A later host
reset of the domain leaves the counter running (see Resets).


Pipeline schedule
-----------------

Every core stage works at a fixed slot, counted in core cycles from slot 0 of the event. The
numbers exceed 47 because the pipeline overlaps later events. The constants are in
``tpg_timing_pkg``.

================= ========= =======================================================================================
Constant          Slot      Meaning
================= ========= =======================================================================================
``READ_START``    21        unpackers present the buffer address of cell 0, cell *t* at 21 + *t*, lane mask sampled
``SCHED_START``   23        cell *t* leaves the unpackers at schedule cycle *u* = *t*, crossbar start
``SORT_START``    24        schedule cycle 0 at the sort inputs, after the crossbar register
``SORT_DONE``     86        kept list valid in every bin (``SORT_LATENCY`` = 62), first expansion read, bank swap
(expansion)       86 to 100 expansion reads, two ranks per cycle in ``EXP_ORDER``, at most 15 cycles
``OUT_START``     88        first header byte of every output lane at the frame builder output
``PAYLOAD_START`` 90        first payload byte of every output lane
(frame end)       135       last CRC byte of every output lane
================= ========= =======================================================================================

The frame of an event is sent in slots 88 to 135, which are slots 40 to 47 of the next event and
0 to 39 of the one after. A field is read from the table at least 3 cycles before the payload cycle
that first needs it (the tightest read of variant A, from the generator report). Each stage
applies a host change at its own boundary, which is the slot-zero pulse delayed by the stage
depth. The lane mask is sampled at ``READ_START`` and the bank swap takes effect at the first
expansion read of an event, so no event is split between two settings.


Crossing phase
--------------

The shell toggles a flop on every falling edge of the reference (``ref_toggle``). The core
resynchronizes it with two flops and finds which core cycles, counted modulo 3, start on a
reference rising edge. From this it derives the crossing phase *p* (0 to 2), so that word *w*
starts on a reference rising edge when *w* = *p* mod 3. *p* is reported in ``STATUS``.


Measure
-------

A measure command makes each word domain copy the ``arrival`` values of its lanes under a
request and acknowledge handshake. The core publishes them in the ``ARRIVAL`` registers with a
valid bit and sets ``measure_done``. A lane's arrival is valid once it has delineated a frame in
HUNT while its word counter was valid, and stays valid until it loses lock. A word domain that does
not answer within 255 core cycles (one in reset, for example) reports all its lanes as not valid.
The host uses the figures once to choose ``REF_LANE``, ``SLOT_OFFSET`` and ``XING_TRIM``. A measure
never moves the slot counter.

A word domain in reset answers no request and keeps the level of its handshake, which only the
power-on reset clears. A request left unanswered at the time-out stays pending, and the next
measure or resync waits for its answer instead of issuing a new one. Every measure while a domain
is in reset therefore ends after the 255 cycles, however many measures and resyncs came before,
and so does a resync, whose jump then lands 6 core cycles after the time-out. The domain answers
a pending request at the release of its reset, with its lanes not valid because they have not
locked again, so a command still waiting then ends at once. Every later measure is answered as
usual.


Resync
------

Resync sets the phase of the slot counter from three host registers, so the same register values
give the same latency on every run and in both variants. It depends only on the reference lane
and never on which other lanes are locked.

1. If ``REF_LANE`` is not a present lane or is not LOCKED, or a measure or resync is running, or
   an earlier jump is still waiting, the command is refused (``resync_refused``) and nothing
   changes.
2. The arrivals are measured as for a measure command. If the reference lane arrival is not
   valid, the resync is refused. Otherwise *a* is its word count (0 to 95).
3. The arrival is rounded down to the crossing grid after the trim:
   *b* = *a* - ``XING_TRIM`` - ((*a* - ``XING_TRIM`` - *p*) mod 3).
4. The new slot zero is word *z* = *b* - 2 ``SLOT_OFFSET`` (modulo 96) of the current word count.
   If *z* is odd, slot zero is placed at word *z* - 1 and ``half`` will be set, otherwise it will be
   cleared.
5. Steps 3 and 4 run in five registered steps, one per core cycle, and the jump is armed 6 core
   cycles after the measure ends. At the first slot 47 that finds the jump armed in slot 46, the
   counter loads 48 - floor(*z* / 2) instead of 0 (0 when floor(*z* / 2) = 0), so the new slot 0
   falls on the even word at or below *z*. A jump armed later waits one event and lands on the same
   slot. The slot-zero pulse of the jump's slot 47 is suppressed when the phase moves, and the word
   counters run on until the first pulse of the new grid reloads them. ``half`` takes its new value, ``xing_valid`` is cleared and
   ``resync_done`` is set in the same cycle.
6. The slot crossing number is seeded from the tag of the reference lane's cell-0 entry as it
   leaves the unpacker (slot ``SCHED_START``) of the first event whose cell 0 is valid. Until then
   every lane is masked and every output frame is ``blank``.

A jump that moves slot zero moves the output frame grid once, by the same number of words. The
events in the pipeline at the jump are sent ``blank``, and so is the first event of the new grid
when its crossing number is seeded only during its own read. When the counter loads a slot before
``READ_START``, the stretched last event of the old grid reads the next reference frame itself and
seeds the crossing number, so the first event of the new grid is sent with its data (the load of
slot 10 in ``grid_move``). After a load of slot 1 to 8 the read side takes up the new position at
the first slot 0 of the new grid (below), and the frame sent there is that of the stretched last
event, which was in the pipeline at the jump and is blank. The event after it is the first sent
with its data (``half_move_regrid``, load of slot 1). No other frame is blank.

No frame of either grid is cut without a mark. The frame builder sees the jump as slot 47 followed
by a slot other than 0. The frame it is sending then (frame byte 9 in that cycle) runs on to its
byte 47 on its own byte count, with frame bits 0 to 79 as without the jump, zeros from bit 80 to
367 and the complemented CRC, as a frame cut by a core datapath reset. A frame with a blank header
keeps its valid CRC. A header load (slot 39) that falls before that frame ends is ignored, and zero
bytes are written from its end to the next load.

The flag ``regrid`` is set at the jump and cleared at the first slot 0 after the cut frame ends. It
reaches each word domain through the settings synchronizer. An output read side also takes any
change of its read position as a grid move, whether a reload that moves the word count or a change
of ``half``. On a grid move it sends the frame on the wire to its last nibble on its own position
count, which the frame builder keeps as well, then sends zeros, and takes up the new position at the
first frame start after it sees ``regrid`` low. That slot 0 is the first of the new grid when the
counter loads a slot from 1 to 8, and the second otherwise, so in the second case the frame of the
first load after the cut frame is not sent. That frame is one of the blank ones. A change of
``half`` alone leaves the frame builder as it is. The read side then finishes the frame on the wire
and resumes at the next frame start of the new position, which is one frame later when ``half``
goes from 1 to 0.

The read position counts the nibbles of a frame and is 0 at the last one. The read side holds its
output buffers from the word after the last nibble of the frame on the wire up to and including the
first word at position 0 of the new grid in which it sees ``regrid`` low and no further move, and
reads on from the next word, which starts a frame. A held word is sent as zeros, but its byte is
still read, so the word after a single held word carries its data. When ``half`` goes from 0 to 1
the new position 0 is the word right after the last nibble of the old frame, so the two frames are 4
zero bits apart. When it goes from 1 to 0 they are 380 zero bits apart.

On the wire every frame of either grid in a move is therefore whole, marked by its complemented CRC
or all zero, and an all-zero frame fails the CRC check. ``grid_move`` shows this on both variants
for loads of slot 10 and 46, ``half_move`` for moves of ``half`` alone in both directions, and the
unit bench ``tb_frame_equivalence`` checks the frame builder across random jumps from slot 47.

The slot counter can only move by whole core cycles, so slot zero can only sit on an even word.
Without correction, an arrival that maps to an odd word would put the output one word earlier on
one power-up than on another with the other PLL lock phase. With ``half`` = 1 both word domains
start reading the output buffers one word later, so the output is always at word *z* +
2 ``OUT_START`` + const. The output keeps a fixed phase to the crossing grid whichever reference
edge the PLL locked to.

An arrival near a word boundary can be measured one word apart on two runs. Rounding to the
crossing grid absorbs that jitter unless the arrival also sits at a crossing boundary. The host
therefore sets ``XING_TRIM`` so that (*a* - ``XING_TRIM`` - *p*) mod 3 = 1 for the measured *a*,
which leaves one word of margin on either side. The host measures once, after the first lock of
the lanes, and keeps ``XING_TRIM`` for every later resync. A trim taken again from a measurement
one word away would move the output by a crossing.

``SLOT_OFFSET`` is the position of the reference lane in the window, in core cycles. The reference
lane itself lies in the window only for -2 <= ``SLOT_OFFSET`` <= 9. The host chooses it from the
measured arrivals so that every present lane falls within words 92 to 95 or 0 to 24.


Slot crossing number
--------------------

Once seeded, the slot crossing number advances by 32 modulo 3,564 at every slot 0. It is the
crossing number of the output frames of the event and the value that every elastic buffer tag is
compared with. A lane whose frame carries another crossing number, for instance a lane one event
late, is masked for that event, even when its frame falls inside the window in words. The
receiver also checks each frame against its expected crossing number, which needs no event number
either.


Fixed latency
-------------

The latency is a fixed number of bit times, identical in both variants and on every run with the
same register values. It does not depend on which lanes are present, locked or relocking, because
every lane is read at the same slot and the output starts at a fixed slot. The terms are:

========== ========== =============================================================================
Term       Words      Meaning
========== ========== =============================================================================
*G_in*     2          from the input pin to the word that carries the bit on ``rx_word``, plus the
                      delay line (up to 127 taps of about 25 ps)
*D_tx*     4          from the start of slot ``OUT_START`` to the first ``tx_word`` of the frame,
                      with ``half`` = 0 (output buffer read at word count 82 + ``half``)
*G_out*    2.25       from the start of a ``tx_word`` word to its first bit at the output pin
========== ========== =============================================================================

*D_tx* is set by the output buffer. *G_in* and *G_out* are taken from the behavioural models of
IDDRX2F, ODDRX2F and DELAYF used in simulation, not from the device.

From the first bit of a lane at the early edge of the window to the last output bit:

   *L* = 2 (``WINDOW_EARLY`` + ``OUT_START``) + 96 + ``half`` + *D_tx* + *G_in* + *G_out*
   = 284.25 + ``half`` words

The limit is 96 crossings, 288 words, so *L* leaves 2.75 words (1.75 with ``half`` = 1), of which
the delay line can take up to 0.4. A first bit later in its word only shortens the latency.

The count that the downstream board relies on is taken from the first bit of the reference lane.
With *r* = (*a* - ``XING_TRIM`` - *p*) mod 3, and the first bit at position *s* (0 to 3) of word
*a*:

   *L_ref* = 2 (``OUT_START`` - ``SLOT_OFFSET``) + 96 + *D_tx* + *G_in* + *G_out* - ``XING_TRIM``
   - *r* words - *s* bit times

*L_ref* contains neither ``half`` nor *p*, so it is the same on every power-up. The board fixes *a*
and *s* relative to the crossing grid, and the host chooses ``XING_TRIM`` so that *r* = 1.

With ``REF_LANE`` = 0 and ``SLOT_OFFSET`` = 0, and the first bit of the reference lane at its pin
7.25 bit times after a reference rising edge (1.25 bit times after a falling edge), the latency is

   *L_ref* = 1,118 bit times (93.2 crossings)

from the first input bit of the reference lane to the last output bit of the same event. The
testbench measures 1,117.75 bit times and rounds to whole bit times. The figure
is the top-level testbench measurement, first at commit c619e1a (scenarios ``basic`` and
``powerup_edge`` of both variants) and again on every scenario of both variants that sent frames
at commit bf135d5. It was the same on every run, with ``half`` = 0 in ``basic`` and 1 in
``powerup_edge``. It includes the delay line setting that the eye scan chose. The
reference lane then sits 1 + ``half`` words after slot zero, so a lane at the early edge of the
window starts 5 + ``half`` words before it and its latency is 1,138 or 1,142 bit times (94.8 or
95.2 crossings), within the limit of 1,152.


Latency against input phase
---------------------------

The output leaves at a fixed phase to the crossing reference, so *L_ref* falls by one bit time for
every bit time by which the first bit of the reference lane arrives later, until that bit is
measured in the first word of the next crossing. The rounded arrival then moves by one crossing
and *L_ref* rises by 12 bit times. With *t* the time in bit times from a reference rising edge to
the first bit of the reference lane at its pin, and the step at *t_step*, the latency before
rounding is

   *L_ref* = 1,125 - *t* bit times for *t_step* < *t* <= *t_step* + 12

and 12 bit times less below *t_step*. With ``XING_TRIM`` set for *r* = 1, the step lies where the
receiver moves the sampling of the first bit from the last bit of a word with (*a* - *p*) mod 3 = 0
to the first bit of the next word. The behavioural models of IDDRX2F and DELAYF put it at
*t_step* = 6.2 bit times, because the inputs of ``word_boundary`` give arrival 56 at 6.175 and 57
at 6.213 bit times. The figure of 1,118 bit times therefore holds only about one bit time above
the step. The device's step is not known from the models. A board whose host finds ``XING_TRIM``
= 2 with the first bit at 7.25 bit times samples that bit before the step, and its latency is
1,106 bit times.

The top-level scenario ``latency_phase`` moves every input lane by whole bit times against the
reference and takes ``XING_TRIM`` from each run's own arrival. The table gives its runs and
``basic`` on variant A at commit b5a7561; variant B gave the same latencies after rounding. The
position *s* is not observed but follows from the sampling step. The arrival *a* and ``half`` depend
on the reference edge that the PLL locked to, and ``latency_phase`` runs the case of 4.25 bit times
with the other one as well.

======= ==== ==== =============== ============= ======== ================
*t*     *a*  *s*  (*a* - *p*)     ``XING_TRIM`` ``half`` *L_ref*
(bits)            mod 3                                  (bit times)
======= ==== ==== =============== ============= ======== ================
0.25    55   2    2               1             1        1,112.75
1.25    55   3    2               1             1        1,111.75
4.25    56   2    0               2             1        1,108.75
5.25    56   3    0               2             1        1,107.75
6.25    57   0    1               0             0        1,118.75
7.25    57   1    1               0             0        1,117.75
10.25   58   0    2               1             0        1,114.75
11.25   58   1    2               1             0        1,113.75
======= ==== ==== =============== ============= ======== ================

The crossing phase *p* was 2 at the measure in every run.


Output lane skew
----------------

The packer emits all 16 lanes in the same core cycles, and both word domains read their output
buffers at the same word count (plus ``half``). The remaining skew between lanes is the skew
between the two word clocks and their gearing, which is trimmed in the right PLL. The lane-to-lane
skew at the pins must not exceed one word (8.33 ns), after a resync and after a reset of any one
domain. The top-level testbench measured 0 ps on every run at commit bf135d5 in which the two
sides run in phase. At that commit, before the word domains sampled the slot-zero pulse on the
falling edge, it measured 8,073 ps with the right edge clock 260 ps behind, because the right
domain took the pulse one word early and its lanes were one word less 260 ps off the left ones.
The falling-edge sample keeps the pulse in its word for any offset that the divider check accepts.
The ``side_phase`` runs at commit 76f0eb2 (``tb/top/run_top.py --variants a b --length ci --tests
side_phase --latency 1118``) measured 260 ps with the right edge clock 260 ps behind, at 1,118 bit
times, in both variants.


Derived sizes
=============

Elastic buffer
--------------

Frame bit *k* of a frame whose first bit is in word *a* at bit position *s* (0 for ``rx_word[3]``)
is in word *a* + floor((*s* + *k*) / 4). The unpacker presents address *t* in slot 21 + *t*, so the
buffer samples it at the core edge that starts slot 22 + *t*, which is word 44 + 2 *t*. A write
must land at least one word before that edge.

Cell 0 is complete in word *a* + 6 or *a* + 7, and the receiver writes it 11 words after word *a*.
Cell 47 waits for the CRC and is written 100 words after word *a*. These figures are from the
receiver testbench (``tb/unit/rx/tb_link_rx.sv`` at commit c50df91, where the frame logic runs two
words behind the input), which also measures a smallest distance of 8 words from a delivered
write to its read.

========================================== ========== ============ ==========
Case                                       Write      Read edge    Margin
                                           (word)     (word)       (words)
========================================== ========== ============ ==========
latest lane (*a* = 24), cell 0             35         44           9
latest lane, cell 47                       124        138          14
earliest lane (*a* = -4), next frame
rewrites cell 0                            103        44           59 after
earliest lane, next frame rewrites cell 47 192        138          54 after
========================================== ========== ============ ==========

The longest time an entry waits is cell 46 of the earliest lane, written in word 88 and read at
word 136, 48 words (24 core cycles). An address is rewritten only once per event (96 words), and the
longest wait is well below that, so one event of entries is enough. 48 entries are used and the
buffer has 64 (6-bit address, one EBR per lane). Cell 0 of the latest lane sets ``READ_START``,
which could move 4 core cycles earlier before that cell loses its one-word margin. The receiver
may add at most 8 more words of depth before ``READ_START`` has to move later.


Latency budget
--------------

From the first bit of a lane at the early edge of the window, in core cycles:

=================================================================== ================
Step                                                                Core cycles
=================================================================== ================
input pin to ``rx_word`` (*G_in*)                                   1
early edge of the window to slot 0                                  2
slot 0 to ``READ_START`` (late window 12, cell 0, receiver, margin)  21
unpacker                                                            2
crossbar                                                            1
sort (48 schedule cycles and the merge tail)                        62
expansion and packer                                                2
output buffer to ``tx_word`` (*D_tx*)                               2
``tx_word`` to the output pin (*G_out*)                             1.125
output frame                                                        48
``half``                                                            0 or 0.5
total                                                               142.125 or 142.625
limit (96 crossings)                                                144
=================================================================== ================

The delay line adds up to 0.2 core cycles. The top-level testbench measures the total.


Expansion tables and bank swap
==============================

Each bin has a table of 128 entries of 13 bits in two banks, initialized from ``EXP_INIT``. At
``SORT_DONE`` the expansion unit reads the local identifiers of the kept cells from the active
bank, two per cycle, in the order of ``EXP_ORDER``. That order sorts the ranks by the first
payload cycle in which any bit of the field is sent, so a field that straddles into lane *j* + 1
is needed in payload cycle 0 of that lane.

The host writes and reads only the inactive bank (``TABLE`` registers). A bank swap follows these
rules:

* A swap command is accepted only when no swap is pending. Otherwise it is ignored and
  ``swap_refused`` is set.
* An accepted swap sets ``swap_pending`` and takes effect for all bins together at the first
  expansion read of the next event. ``swap_pending`` then clears, the active bank toggles and
  ``SWAP_EVENT`` records the event count.
* A table access in the cycle in which the swap takes effect goes to the bank that has just
  become inactive.
* After a swap the inactive bank holds the old table. Nothing is copied.

The ``bank`` status bit of every output frame names the bank used for that event.


Status, counters and errors
===========================

``STATUS`` holds sticky bits, cleared by writing 1, and live bits. Four saturating 16-bit counters
are kept per lane in the core (``CRC_ERRORS``, ``LOCK_LOSSES``, ``WINDOW_ERRORS`` and
``MASKED_EVENTS``). The word domains report each error as a toggle through a two-flop
synchronizer. A lane reports at most one error of each kind per frame (96 words), so no toggle is
lost in the crossing. A crossing sequence error counts in ``CRC_ERRORS``, and a frame with both
errors counts once. Errors reported while the lane or its word domain is in reset, and for 8 core
cycles after, are not counted. The counters keep counting in blank events, but the unpackers are
held in a core datapath reset, so ``MASKED_EVENTS`` does not count the events read during one. The
counters are updated in turn, each once in 96 core cycles, so a report is added to its counter
within 97 core cycles, one more for each counter read in between. The clear command sets every
counter to zero. The register map and the host responses are in :doc:`interface`.


Resets
======

Every reset is active low and synchronous to its own clock unless stated. No reset other than
power-on touches the event timing unit, the PLLs or the dividers, and every domain reloads its
counters from the next slot-zero pulse.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - power-on
     - Everything: slot counter phase, ``event_count``, slot crossing number, ``half``, crossing
       phase, registers to their reset values, counters (swept to zero over 128 core cycles),
       active bank 0.
     - Table contents (both banks hold ``EXP_INIT`` from configuration).
   * - core datapath (``RESET`` bit 0)
     - Unpackers, crossbar, sort units and the expansion read pipeline with its kept cells.
       Events in the pipeline are sent blank.
     - Event timing, slot crossing number, ``half``, control registers, counters, lane masks,
       both table banks, active bank, frame transmission, word domains and receivers.
   * - word_left (``RESET`` bit 1)
     - Receivers of lanes 0 to 11 (back to SCAN, tap 0, toggles kept).
     - Word counter, read side of output lanes 0 to 7 and the level of the arrival handshake
       (reset only up to the first release after a core power-on reset), core, word_right,
       registers, counters, buffer contents, dividers and PLLs.
   * - word_right (``RESET`` bit 2)
     - The same for lanes 12 to 23.
     - The same for output lanes 8 to 15, and word_left.
   * - lane *L* (``LANE_RESET``)
     - Receiver *L* (back to SCAN). Its buffer is swept invalid and its cells are masked.
     - Every other lane, the word counter, all core state.
   * - SPI (CS_N high)
     - SPI bit counter and shift registers.
     - Request toggle, held address and data, answer synchronizer, bridge core-side flops.

Inside the partition every word domain reset passes one more flop of its word clock before use.
Each receiver has its own flop, which also takes the synchronized ``LANE_RESET`` bit, and two more
serve the word counter with the output buffers and the arrival handshake, and the reset flag that
the core synchronizes for the error counters, which also holds the arrival snapshot. The flop of the word counter also takes the core
power-on reset, which is asserted at once and released through two flops of the word clock, because
the gated settings synchronizer does not run while that reset holds the core phase toggle. This
keeps every route from the
shell's reset flop short. All units of a domain therefore enter and leave the reset one word after
``rst_word_left_n`` or ``rst_word_right_n`` changes at the boundary, and a receiver enters and
leaves a lane reset one word after the synchronizer. The rules below count from the reset as the
units see it. The core datapath reset and the power-on reset have no added flop.

During a core datapath reset the output lanes keep sending frames, each with ``blank`` = 1, a zero
payload, the slot crossing number and a valid CRC. An event is sent blank when the reset is
asserted in any cycle from its slot 0 to its slot 87, the cycle in which its header status is
fixed.

A reset that begins while an event's frame is being sent cuts that frame. The frame builder sends
the header in slots 88 and 89, payload byte *p* (0 to 43) in slot 90 + *p* and the CRC in slots
134 and 135, the same on all 16 lanes. A reset asserted in slot *s* forces every payload byte that
leaves after slot *s* to zero, and the payload stays zero to its end even if the reset is released
first. A frame is cut when its header went out with ``blank`` = 0 and the reset is asserted in at
least one of its slots 88 to 132. With *s* the first such slot, a cut frame carries its header
and payload as without the reset up to frame bit 15 + 8 max(*s* - 89, 0), zeros from there to bit
367, and the bitwise complement of the CRC computed over bits 0 to 367 as sent. The downstream CRC
check therefore fails on every cut frame, on all 16 lanes of the event. The marking depends only
on the slots, so a cut frame is marked even when the bits it zeroed were zero already. A frame
whose header carries ``blank`` = 1, for any reason, is never marked.

================================================ ===================================================
Core datapath reset asserted, event slots        Frame of the event
================================================ ===================================================
in any of slots 0 to 87                          ``blank`` = 1, zero payload, valid CRC, also when
                                                 the reset is released during the frame
first in slot 88 or 89 (header on the wire)      ``blank`` = 0, whole payload zero, CRC complemented
first in slot *s*, 90 to 132                     ``blank`` = 0, payload bytes *s* - 89 to 43 zero, CRC
                                                 complemented, also when released before slot 133
only in slots 133 to 135                         sent as without the reset, valid CRC (the next event
                                                 is blank)
================================================ ===================================================

A host reset of a word domain resets only its receivers, and its arrival snapshot answers no
measure until the release (see `Measure`_). The word counter
and the output read side take the domain reset only up to its first release after a core power-on
reset, so the output lanes of the domain keep sending whole frames on the same grid and at the same
latency through a later one. After power-on the output lanes send zeros until the first slot-zero
pulse reloads the word counter. Sending then starts in the middle of a frame, with frame bit 60 (56
with ``half``) on ``tx_word`` in word 3, and the first whole frame starts in word 84 + ``half``.
The reload from the second pulse flop makes this one nibble later than a direct capture would, and
every later word is the same.

No port accepts a transfer while the logic behind it is in reset. A partition register access
during a core datapath reset, or in the cycle of its release, gets the error response. A lane in
reset delivers masked cells. The shell registers, including ``RESET`` itself, stay accessible
during every reset except power-on. The bridge core-side flops load their last-seen toggle from
the synchronizer on reset, so a host write of the reset register does not replay after release.


Clocks and power-on
===================

The PLL settings, the power-on sequence, the timing analysis of the place-and-route tool and the
clock crossings with their bounds are given in :doc:`clock_reset_plan`.


Open figures
============

========================================= =====================================================================================================================
Figure or part                            Status
========================================= =====================================================================================================================
60 MHz core and 120 MHz word clocks       met by the committed flow with the sums layout and the shell locked (``make release`` at bbd8a96,
                                          ``runs/release_bbd8a96.md``): both variants on all four seeds; on seed 1 A gives core 76.68 MHz and word
                                          123.84 / 131.15 MHz, B core 79.03 MHz and word 138.64 / 140.79 MHz
hold on every clock                       no violation reported in those runs, analysed inside each clock edge only (no clock pair is related)
latency *L_ref* on the device             1,118 bit times in simulation with the primitive models, not measured on the device
*G_in*, *G_out*                           taken from the primitive models, not from the device
CLKDIVF ``ALIGNWD``                       one slip per rising edge assumed from the model, not measured on the device
right PLL trim                            4 steps, 0.061 ns ahead of its target with the locked reference route (3.314 ns to the right PLL)
lane skew with the right side offset      260 ps at 260 ps behind and 521 ps at 521 ps ahead in simulation at d27c6c1 (8,073 ps at bf135d5, before the falling-edge pulse sample)
sums layout on the device                 closed in simulation and place and route only, not measured on the device
========================================= =====================================================================================================================
