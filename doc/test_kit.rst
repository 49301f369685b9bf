==============
Board test kit
==============

The board test kit proves the partition on the board against detector-module emulators and the
downstream board. It is a Python package (``kit/`` at the repository root) built on the bit-exact
model in ``model/``, and it needs only Python 3 with PyYAML. The kit turns an event description
into one serial stream per input lane for the emulators, the expected frames of every output
lane and a manifest of the run. It compares what the downstream board captured on the 16 output
lanes with the expected frames and gives a verdict, and it decodes a spy capture read through the
host port into each lane's received bits and frames. Every file format described here is format
version 1.

Commands are run from the repository root.

============================================================================ =============================================
Command                                                                      Result
============================================================================ =============================================
``python3 -m kit vectors --variant a|b EVENTS.yaml -o DIR``                  input streams, expected frames and manifest
``python3 -m kit compare EXPECTED_DIR CAPTURE_DIR [--report FILE]``          verdict on a capture of the 16 output lanes
``python3 -m kit spy --variant a|b SPYWORDS.txt -o DIR [--model]``           lane streams and frames of a spy capture
============================================================================ =============================================

``vectors`` takes the map ``maps/variant_a.json`` or ``maps/variant_b.json`` unless ``--map``
names another. ``compare`` takes ``EXPECTED_DIR``, the directory that ``vectors`` wrote. Every
command exits with status 0 when it succeeds and 2 when an input cannot be read, parsed or
accepted. The message then goes to standard error as the command name, ``error:``, the file name
and, where the fault lies on one line, the line number (``vectors: error: events.yaml:4: lane 5
starts 85 bits after the reference lane, outside -16 to 84 with SLOT_OFFSET 0``). An event
description that is refused, whether for its YAML syntax, a repeated or unknown key or a rule of
`Event description`_, leaves ``DIR`` untouched, and so does a refused spy word file. ``compare``
exits with status 1 when the capture differs from the expected frames in any way listed under
`Verdict`_.


Run time base
=============

All times of a run are counted in bit times of 1/480 MHz (2.083 ns). Bit time 0 is the first bit
of the frame of event 0 on the reference lane, as sent by the emulator. The frame of event *n* on
the reference lane starts at bit time 384 *n*, and on lane *L* at 384 *n* + *d_L*, where *d_L* is
the lane's start offset. Events before event 0 (the lead-in) have negative bit times.

The latency of event *n* is the bit time at which its last output bit ends, less 384 *n*. It is
the same for every event and every run with the same register values, and the manifest gives it
as ``latency_bits``. With ``SLOT_OFFSET`` = 0 it is 1,118 bit times, the figure of the Fixed
latency section of :doc:`specification`, which holds with the first bit of the reference lane
7.25 bit times after a rising edge of the crossing reference, as in the RTL proof of this kit. At
another phase *t* the latency counted from that bit is 1,125 - *t* bit times above the receiver's
sampling step and 12 bit times less below it (Latency against input phase section of
:doc:`specification`), so the rounded figure is 1,118 only with the first bit 6.5 to 7.5 bit
times after the edge. The vector writer has no input for the board's phase, so on a board at
another phase the comparer reports a latency difference on every event. Every core cycle of
``SLOT_OFFSET`` takes 8 bit times off the latency. The specification's limit is 1,152 bit times (96 crossings).


Event description
=================

The event description is a YAML file. Its first key is ``format`` with the value ``seafloor-tpg
events 1``. Keys not listed below are refused.

==================== ============ ==================================================================
Key                  Default      Contents
==================== ============ ==================================================================
``format``           (required)   ``seafloor-tpg events 1``
``events``           (required)   list of events, see below
``seed``             1            generator seed of every lane and event not given otherwise
``first_xing``       0            crossing number of event 0, 0 to 3,563
``lead_events``      256          frames sent on every lane ahead of event 0, at least 20
``tail_events``      4            frames sent on every lane after the last event
``reference_lane``   0            ``REF_LANE``, a lane with a receiver in the variant
``slot_offset``      0            ``SLOT_OFFSET``, -2 to 9 core cycles
``good_frames``      2            ``GOOD_FRAMES``, 1 to 15
``idle_level``       0            level of the line where no frame is sent, 0 or 1
``lanes``            none         lane settings, a mapping from lane number (0 to 23) to settings
==================== ============ ==================================================================

================== ======= ===========================================================================
Lane setting       Default Contents
================== ======= ===========================================================================
``offset_bits``    0       start offset *d_L* against the reference lane, in bit times
``enabled``        true    the lane's bit in ``LANE_ENABLE``
``frame``          data    frame kind of every frame of the lane, lead-in included: ``data``,
                           ``idle`` or ``absent``
================== ======= ===========================================================================

Each lane's frames must start inside the arrival window of its event on every grid that the
resync can give. The vector writer therefore refuses a start offset outside -16 - 8 ``SLOT_OFFSET``
to 84 - 8 ``SLOT_OFFSET`` bit times. The reference lane has offset 0.

The range follows from the Resync section of :doc:`specification`, which places slot zero
2 ``SLOT_OFFSET`` words ahead of the reference lane's rounded arrival. At the phase of the latency
figure the reference lane's first bit falls in word 1 + ``half`` after slot zero with
``SLOT_OFFSET`` = 0 (Fixed latency section), so lane *L* arrives in word 1 + ``half`` +
2 ``SLOT_OFFSET`` + floor(*d_L* / 4), with *d_L* including the words of every earlier ``slip``.
The model is given this arrival with ``half`` = 0. The accepted offsets then put every lane in
words -3 to 22, and the window spans words -4 to 24 (92 to 95 and 0 to 24), so one word is left at
the early edge and two at the late edge for ``half`` and for a first bit late in the reference
lane's word.

Each item of ``events`` describes one event and may carry these keys:

=========== =========================================================================================
Key         Contents
=========== =========================================================================================
``repeat``  number of consecutive events that the item describes, default 1
``seed``    generator seed of every lane of the event that gives no energies or seed of its own
``lanes``   a mapping from lane number to the lane's frame in the event, see below
=========== =========================================================================================

The crossing number of event *n* is (``first_xing`` + 32 *n*) mod 3,564, and the same rule with
negative *n* and with *n* from ``events`` on gives the lead-in and tail frames their numbers. A
lane without an entry sends a ``data`` frame from the generator. A lane entry can carry:

============ ==============================================================================================
Key          Contents
============ ==============================================================================================
``frame``    frame kind, default ``data`` (table below)
``energies`` the 48 energies, cell 0 first, each 0 to 127
``seed``     generator seed of this lane in this event
``xing``     crossing number sent instead of the event's, 0 to 4,095
``bits``     for ``crc_error``: the frame bits to invert (8 to 383); for ``truncated``: the number of
             frame bits sent (20 to 383)
``words``    for ``slip``: whole words of idle level inserted ahead of the frame, 1 to 8
``settle``   events of zero energies after a lost alignment, default 12 + ``GOOD_FRAMES``, or
             88 + ``GOOD_FRAMES`` after 7 or more absent frames in a row
============ ==============================================================================================

============== ==================================================================================
Frame kind     On the wire
============== ==================================================================================
``data``       a whole frame with the given or generated energies and a good CRC
``idle``       a whole frame with every energy zero and a good CRC, which keeps the lane locked
``crc_error``  the data frame with the listed bits inverted after the CRC was computed (bit 100,
               in cell 11, if none is listed)
``truncated``  the first ``bits`` bits of the data frame, then the idle level to the end of the
               frame period
``absent``     no frame: the idle level for the 384 bits of the frame period
``no_marker``  the data frame with the marker inverted (``8'h43``), so the lane loses alignment
``slip``       ``words`` x 4 bits of idle level, then the data frame. The lane and all its later
               frames arrive that much later, and the lane loses alignment. The stream grows by
               the inserted bits, and the tail frames are sent whole
============== ==================================================================================

With ``repeat``, every event of the item has the same lane entries, and the generator gives each
event its own energies. The generator gives lane *L* of event *n* with seed *S* the 48 energies
drawn from Python's ``random.Random(S * 1048576 + (n + 1024) * 32 + L)``. For each cell, a draw of
``random()`` below 0.25 gives 0, below 0.55 gives ``randrange(1, 8)`` and otherwise
``randrange(128)``. The lead-in and tail frames are ``idle`` frames.

A frame that loses alignment (``absent``, ``no_marker`` or ``slip``) sends the lane through HUNT,
and the receiver relocks within the relock time of :doc:`specification` rather than after the
fixed number of frames that the model assumes. The vector writer therefore sends the next
``settle`` frames of that lane as ``idle`` frames, and refuses a description that gives them any
other content. In the events of the loss and of the settle frames, the expected frames leave the
``lane_masked`` and ``crc_error`` status bits and the CRC field free. A ``truncated`` frame, a
``crc_error`` frame and a wrong crossing number keep the lane's alignment and are expected exactly,
with the lane masked in probation as the model gives. A wrong crossing number also fails the
sequence check of the next frame, because the receiver expects the successor of the number it
received. The receiver returns to SCAN on a second failed frame in probation, and its scan can
take far longer than the 19 frames that the model gives it, so the vector writer refuses an error
frame that comes less than ``GOOD_FRAMES`` + 2 events after an earlier one on the same lane.

The settle frames are idle, so the lane adds no cells to their events whether it is delivered or
masked, and only ``lane_masked`` can differ. The first event after them is compared in full, so
by then the model and the receiver must both deliver the lane. After a loss in event *n* the model
takes the first settle frame in HUNT and delivers the lane from event *n* + 1 + ``GOOD_FRAMES``.
The receiver keeps its old tap, because the line keeps its phase, and HUNT takes its first good
frame within its 8 frames, the frame of the loss included (Receiver section of
:doc:`specification`). The receiver therefore delivers the lane from event *n* + 7 +
``GOOD_FRAMES`` at the latest, and the settle must be at least 6 + ``GOOD_FRAMES`` events. The
default of 12 + ``GOOD_FRAMES`` leaves 6 events to spare. After 7 or more absent frames in a row
HUNT can time out and the lane scans. The longest relock after a loss of lock is then 6,170 words
(64.3 events) with ``GOOD_FRAMES`` = 2, and every further good frame adds one event (Relock time
section), so the default of 88 + ``GOOD_FRAMES`` leaves about 25 events for a scan that is already
under way when the line returns. A ``settle`` given in the description is used as given, and
one shorter than 6 + ``GOOD_FRAMES`` can expect the lane delivered in events where the board still
relocks.

The model gives these status flags for an error frame in event *n* on an enabled, LOCKED lane, from
the Errors while locked section of :doc:`specification`:

======================================================= ================ ============================
Error frame                                             ``crc_error``    ``lane_masked``
======================================================= ================ ============================
``crc_error`` or ``truncated``, crossing number intact  event *n*        events *n* + 1 to
                                                                         *n* + ``GOOD_FRAMES``
``crc_error`` with an inverted bit in 8 to 19           none             events *n* to
                                                                         *n* + ``GOOD_FRAMES``
``xing`` other than the event's                         none             events *n* to
                                                                         *n* + ``GOOD_FRAMES`` + 1
======================================================= ================ ============================

A damaged crossing number gives the cells a tag other than the slot crossing number, so they are
masked in their own event and the event does not carry ``crc_error``.

.. code-block:: yaml

   format: seafloor-tpg events 1
   seed: 5
   first_xing: 1000
   lanes:
     7: {offset_bits: 37}
     21: {enabled: false}
   events:
     - repeat: 10
     - lanes:
         3: {frame: crc_error, bits: [140]}
         9: {xing: 33}
         12: {energies: [127, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 127]}
     - lanes:
         5: {frame: absent}
     - repeat: 20


Vector directory
================

``vectors`` writes these files into ``DIR``:

============================= ===========================================================================
File                          Contents
============================= ===========================================================================
``manifest.yaml``             the run's settings, see `Manifest`_
``register_writes.txt``       the register writes of the manifest as plain text, see `Register writes file`_
``in/lane_NN.bits``           the serial stream of input lane NN (00 to 23), in the stream format
``expected/lane_NN.frames``   the expected frames of output lane NN (00 to 15), one line per event
``expected/fields.txt``       every field of every expected event with its value
``events.yaml``               a copy of the event description as read
============================= ===========================================================================

A stream is written for all 24 lanes, including the lanes that have no receiver in variant B
(10, 11, 22 and 23), so that the spy capture sees them.


Stream file
===========

A stream file holds the bits of one lane in the order in which they are on the wire. The input
streams of ``vectors`` and the captures read by ``compare`` share the format.

1. Line 1 is exactly ``# seafloor-tpg stream 1``.
2. Header lines follow, each ``# key value`` with one space after ``#`` and one between key and
   value. Every header line comes before the first bit line.
3. The remaining lines carry the bits, characters ``0`` and ``1`` only, the first bit on the wire
   first. Spaces, tabs and line breaks between bits carry no meaning. The kit writes 96 bits a
   line. Any other character, a second header block or a missing required key is a parse error.

===================== ======== ===================================================================
Key                   Required Value
===================== ======== ===================================================================
``lane``              yes      lane number, decimal (0 to 23 in, 0 to 15 out)
``direction``         yes      ``in`` for an input lane, ``out`` for an output lane
``rate_mbps``         yes      ``480``
``time_origin_bits``  no       signed decimal bit time of the first bit of the file
``events``            no       number of events of the run (written by ``vectors``)
``lead_events``       no       frames ahead of event 0 (written by ``vectors``)
``source``            no       free text, one line, such as the name of the capturing instrument
===================== ======== ===================================================================

Other keys are refused. The lane number must match the NN of the file name. An input stream of
``vectors`` starts with the first bit of the lane's first lead-in frame, so its
``time_origin_bits`` is *d_L* - 384 ``lead_events``. A capture may start and end at any bit. When
its files carry ``time_origin_bits``, every one of the 16 must carry it, and ``compare`` then
gives the latency. Without it, the 16 captures are taken to start at the same instant.


Expected frames
===============

``expected/lane_NN.frames`` starts with the line ``# seafloor-tpg frames 1`` and the header lines
``# lane N``, ``# direction out`` and ``# events N``, with the numbers in decimal and not padded
(``# lane 3``). Every further line holds one event, in event order from event 0, with the columns
separated by one space:

=========== ====================================================================================
Column      Contents
=========== ====================================================================================
1           event number, decimal
2           the expected 384-bit frame, 96 hex digits, frame bit 0 in the most significant digit
3           the care mask, 96 hex digits, 1 for every frame bit that is compared
=========== ====================================================================================

The frame layout, status bits and CRC are those of the Output lane frame section of
:doc:`specification`. A care mask of all ones asks for the frame exactly. Where the mask clears
the CRC field (bits 368 to 383), the captured frame must instead carry the good CRC of its own
bits 0 to 367.

``expected/fields.txt`` starts with ``# seafloor-tpg fields 1`` and then has one line per event
and field, in event order and within an event in the offset order of the variant's field table.
Its eight columns are separated by one space:

====== ================================================================================
Column Contents
====== ================================================================================
1      event number, decimal
2      output lane of the field's first bit, decimal
3      frame bit of the field's first bit on that lane (16 to 367), decimal
4      width, 20 for a cell and 14 for a sum
5      kind, ``cell`` or ``sum``
6      bin, decimal
7      rank, decimal (0 for a sum)
8      value in hex without a prefix, the cell word or the sum, most significant bit first
====== ================================================================================

A cell field that straddles two lanes is listed once, on the lane of its first bit, and its bits
past frame bit 367 continue in the payload of the next lane from bit 16. A sum field never
straddles.


Manifest
========

``manifest.yaml`` is YAML with these keys:

========================= ===============================================================================
Key                       Contents
========================= ===============================================================================
``format``                ``seafloor-tpg manifest 1``
``variant``               ``a`` or ``b``
``map``                   ``file`` and ``sha256`` of the map. ``file`` is the path from the repository
                          root, or the path as given to ``--map`` for a map outside the repository
``events_file``           ``file``, the name of the event description without its directory, and
                          ``sha256`` of its text, which ``events.yaml`` holds
``seeds``                 every generator seed that the run used, in ascending order
``events``                number of events compared (event 0 to ``events`` - 1)
``lead_events``           frames ahead of event 0 on every lane
``tail_events``           frames after the last event on every lane
``first_xing``            crossing number of event 0
``reference_lane``        ``REF_LANE``
``lock_lanes``            lanes that must be locked before the measure, as a hex mask of 24 bits
                          (``0x`` and 6 digits, bit *L* for lane *L*). It holds every lane that has a
                          receiver in the variant and whose ``frame`` setting is not ``absent``.
                          Lanes disabled by ``enabled: false`` are included, because their receivers
                          lock whatever ``LANE_ENABLE`` holds
``register_writes``       list of ``{address: 0x...., data: 0x....}``, written in order before the
                          measure
``resync``                the measure, trim and resync steps of `Bring-up sequence`_: ``measure``
                          and ``command`` as ``{address, data}``, ``arrival`` the address of
                          ``ARRIVAL[REF_LANE]``, and ``xing_trim`` the address and rule of the trim
``latency_bits``          the fixed latency of every event, see `Run time base`_
``latency_limit_bits``    1152
``skew_limit_bits``       4, one word
``input_lanes``           one entry per input lane, see below
``output_lanes``          one entry per output lane: ``lane``, ``port``, ``pin``, ``complement``,
                          ``bank``
========================= ===============================================================================

=========================== ========================================================================
Input lane key              Contents
=========================== ========================================================================
``lane``                    lane number
``port``                    top-level port (``rx_p[0]``)
``pin``, ``complement``     true and complement pin of the LVDS pair
``bank``                    I/O bank
``receiver``                true where the variant has a receiver on the lane
``enabled``                 the lane's ``LANE_ENABLE`` bit
``start_offset_bits``       *d_L*
``time_origin_bits``        bit time of the first bit of ``in/lane_NN.bits``
=========================== ========================================================================

The pins come from ``constraints/pin_plan.yaml`` and the complement pins from the port table of
:doc:`pin_plan`, which the constraint check compares with the package database.


Register writes file
====================

``register_writes.txt`` holds the ``reference_lane``, ``lock_lanes`` and ``register_writes`` of the
manifest for a host script or testbench that cannot read YAML. It is written from the same list as
the manifest and holds nothing else:

1. Line 1 is exactly ``# seafloor-tpg register writes 1``.
2. Line 2 is ``# reference_lane`` and the lane in decimal (``# reference_lane 0``).
3. Line 3 is ``# lock_lanes`` and the mask as in the manifest (``# lock_lanes 0xffffff``).
4. Every further line is one write, in the order of the manifest, as the address and the data in
   4 lower-case hex digits each, separated by one space (``0006 0002``).

The top-level testbench reads this file in its kit mode (``+kit=DIR``).


Capture comparer
================

``compare`` reads ``CAPTURE_DIR/out/lane_NN.bits`` for NN 00 to 15. A missing or unparsable file
stops it with status 2.

On each lane it finds the frame alignment from the frame structure. Every bit offset from 0 to
383 is tried, and the offset at which the most frames carry a good CRC, or its complement, wins.
At least two such frames are needed. The captured frames at that alignment are then matched to
events by their crossing numbers, which repeat every 891 events. The event number that most good
frames agree on selects the repeat, and frames follow each other at one event per 384 bits. Frames
before event 0 or after the last event are not compared.

A capture can lose frames, so the event count also follows the crossing numbers, forward and back
from the frames of the most common event. Two frames in a row with good CRCs whose crossing numbers
put them up to 8 events further on than the count so far (further back, going back) move the count
to their events, and the events skipped are missing. A single frame with a good CRC moves the count
only as far as the next such pair, so a wrong crossing number in one frame makes a different frame.
The count never moves the other way, so frames that come later than their events (an inserted or
repeated frame period) are compared with the wrong events and count as different. A loss of more
than 8 frames in one place, and frames of another crossing sequence, such as those ahead of a
resync, are not followed. Frames ahead of the run whose sequence lies up to 8 events behind that of
the run are taken as frames before a loss, and then move the time of the run.

Each expected frame is then counted in one of four classes:

=============== ======================================================================================
Class           Condition
=============== ======================================================================================
exact           every bit under the care mask equals the expected frame (the CRC good where the mask
                leaves it free)
marked          the captured CRC is the complement of the CRC of the captured bits 0 to 367, the mark
                of a frame cut by a core datapath reset or a resync
different       any other frame that differs under the care mask
missing         the capture holds no frame of the event: the event lies outside the capture, the
                crossing numbers of the frames around it skip it, or the line stays at one level
                for the whole frame period and the CRC is neither good nor complemented
=============== ======================================================================================

For a different or marked frame the report names each differing field with its first differing
frame bit, once per field, in frame bit order. The first 5 such frames of each lane are listed,
and every one is counted. The field names are:

=============================== ===================================================================
Field                           Frame bits
=============================== ===================================================================
``crossing number``             0 to 11
``status blank``                12
``status lane_masked``          13
``status crc_error``            14
``status bank``                 15
``bin B rank R energy``         the 7 energy bits of the cell field of bin *B* and rank *R*
``bin B rank R address``        the 13 address bits of that cell field
``bin B sum``                   the 14 bits of the sum field of bin *B*
``unused payload``              payload bits that no field covers
``CRC``                         368 to 383, where the care mask covers them
``CRC (not good)``              368 to 383, where the care mask leaves them free and the captured
                                CRC is not the good CRC of bits 0 to 367
=============================== ===================================================================

*B* and *R* are decimal (``bin 4 rank 11 address``). A cell field that straddles two lanes has
the same name on both.

The start of each event's frame is known on every lane as a bit index into its capture. Its bit
time is that index plus the capture's ``time_origin_bits``, or the index alone when the captures
carry no origin. A frame after a frame that the capture lost is taken to be 384 bits later than its
place in the file for every frame lost before it, because the capture, not the line, lost them. The skew of an event is the largest difference of these bit times between the 16
lanes, so captures with different origins are compared on the run time base, and the skew of the
run is the largest over the events that all 16 lanes hold. When the captures carry
``time_origin_bits``, the latency of a lane is the bit time at which the last bit of an event's
frame ends, less 384 times the event number, and the latency of the run is that of the latest
lane. A lane that is later than the others therefore moves the latency even when the skew is
within its limit.

Each lane is compared at one alignment. A capture that holds a move of the output frame grid
(a resync with another ``SLOT_OFFSET``, ``REF_LANE`` or ``XING_TRIM``) is compared on the grid
that holds most frames, and the frames on the other grid count as different or missing.


Verdict
-------

``compare`` exits with status 1 if any of these holds, and with 0 otherwise:

* an expected frame on any lane is not exact (different, marked or missing),
* no alignment is found on a lane,
* the skew exceeds ``skew_limit_bits`` (4 bit times),
* the latency is measured and differs from ``latency_bits`` on any event.

It prints one line per lane, followed by its listed frames and the runs of missing events, and a
last line ``compare: PASS`` or ``compare: FAIL`` with the reasons. The reason for missing frames
names their events (``lane 6: 1 missing frames (event 8)``). With ``--report FILE`` it also writes
the result as YAML:

================================ ===================================================================
Key                              Contents
================================ ===================================================================
``format``                       ``seafloor-tpg compare 1``
``verdict``                      ``pass`` or ``fail``
``reasons``                      list of the reasons for a fail, empty for a pass
``events``                       number of expected events per lane
``skew_bits``                    skew of the run, null if no event is held by all 16 lanes
``latency_bits``                 latency of the run, null without ``time_origin_bits``
``expected_latency_bits``        ``latency_bits`` of the manifest
``lanes``                        one entry per output lane, below
================================ ===================================================================

================================ ===================================================================
Lane key                         Contents
================================ ===================================================================
``lane``                         output lane
``alignment_bit``                capture bit index (0 to 383) of the first whole frame at the
                                 lane's alignment, which can be a frame before event 0, null if
                                 no alignment is found
``exact``, ``different``,        frame counts of the four classes, which add up to ``events``
``marked``, ``missing``
``latency_bits``                 latency of the lane, or null
``missing_events``               the first 5 runs of consecutive missing events, each as
                                 ``{first, last}``
``differences``                  up to 5 entries ``{event, marked, fields}``, each field as
                                 ``{field, bit, expected, captured}`` with bit the first differing
                                 frame bit and the two bit values there. ``marked`` is true for a
                                 frame with the complemented CRC. The entry ``CRC (not good)`` has
                                 ``bit`` 368, ``expected`` null and ``captured`` the captured CRC
                                 as an integer
================================ ===================================================================


Spy decoder
===========

A spy capture stores 256 words of ``rx_word`` of every input lane (see the Shell registers section
of :doc:`interface`). The host reads it through ``SPY_DATA`` after writing ``SPY_POINTER``, and
records the reads in a spy word file:

1. Line 1 is exactly ``# seafloor-tpg spy 1``.
2. The header line ``# pointer_start 0x...`` gives the value written to ``SPY_POINTER`` before
   the reads. More ``# key value`` lines may follow and are ignored.
3. Every further line is one ``SPY_DATA`` read, in read order, as 4 hex digits.

The pointer advances by one per read, from word 255 of a group into word 0 of the next. Read
*k* of the file is word (``pointer_start`` + *k*) mod 256 of group (``pointer_start`` + *k*) div
256. Groups 0 to 5 hold lanes 4 *g* to 4 *g* + 3, lane *L* in bits 4 (*L* mod 4) + 3 to 4 (*L*
mod 4), and bit 3 of that nibble is the earlier bit on the wire. A read beyond group 5 is refused
by the device, so a file that runs past word 255 of group 5 is a parse error. Reading all 1,536
words (``pointer_start`` 0x000) gives every lane's whole capture of 1,024 bits.

``spy`` writes into ``DIR``:

====================== ==============================================================================
File                   Contents
====================== ==============================================================================
``lane_NN.bits``       the received bits of lane NN in the stream format (``direction in``), from
                       the first word read to the first word not read. A lane of a group that was
                       not read has no file
``frames.txt``         every whole frame found, one line each
``summary.yaml``       the decoder's findings per lane, see below
``expected/``          with ``--model``, the expected output frames of the captured events, in the
                       format of `Expected frames`_
====================== ==============================================================================

The decoder searches every bit position for the marker ``8'hBC`` and takes each one that leaves
384 bits in the capture as a frame start, whatever its CRC. ``frames.txt`` starts with
``# seafloor-tpg spy frames 1`` and has one line per frame, lane by lane and in bit order, with six
columns separated by one space: lane, bit index of the marker in the lane's stream, ``good`` or
``bad`` for the CRC, crossing number in decimal, the 48 energies as 84 hex digits (cell 0 first,
7 bits each) and the whole frame as 96 hex digits.

``summary.yaml`` is YAML with the keys ``format`` (``seafloor-tpg spy summary 1``),
``pointer_start`` (an integer) and ``lanes``, a list of 24 entries in lane order with these keys:

==================== ============================================================================
Lane key             Contents
==================== ============================================================================
``lane``             input lane, 0 to 23
``first_word``       the first word of the lane's group that was read, null if none was
``words``            words from ``first_word`` up to the first word not read, 0 to 256
``bits``             4 ``words``, the length of ``lane_NN.bits``
``ones``             number of 1 bits
``markers``          bit index of every marker ``8'hBC``, including those too close to the end
                     to start a whole frame
``inverted_markers`` number of bit positions that hold ``8'h43``
``good_frames``      frames with a good CRC
``bad_frames``       frames with a bad CRC
``crossing_numbers`` crossing numbers of the good frames, in bit order
``diagnosis``        one word from the table below
==================== ============================================================================

With ``--model``, each crossing number that a good frame carries on the reference lane (option
``--reference-lane``, default 0) makes one event. The good frame of each lane with that crossing
number is its input, and a lane without one is taken as absent. Every lane is taken to be locked
with its arrival inside the window and to be enabled (``--lane-enable`` takes a hex mask), and the
model gives the event's output frames. The expected files number the events from 0 in crossing
order and cover only the events that a spy capture of 256 words can hold whole, one or two.

=================== ===========================================================================
Diagnosis           Meaning
=================== ===========================================================================
``frames``          at least one frame with a good CRC
``inverted``        no frame with a good CRC, but the complement of the bits holds one
``crc``             markers 384 bits apart, but no frame with a good CRC
``marker``          markers found, none 384 bits from another and none with a good CRC
``no_marker``       the line toggles, but no marker is found
``stuck_0``         every bit is 0
``stuck_1``         every bit is 1
``not_read``        no word of the lane's group was read
=================== ===========================================================================


Bring-up sequence
=================

The emulators start sending the input streams before the host starts the sequence, and the lead-in
of ``lead_events`` idle frames must last until the resync has completed. At 800 ns per event the
default 256 frames give 205 µs. Each host access is one SPI transfer of 56 bits (2.24 µs at 25 MHz).
The downstream board must capture from event 0 on, which leaves the device at bit time
``latency_bits`` - 384 + 384 *n* for event *n*.

======= ========================================== ========================================================
Step    Access                                     Condition to go on
======= ========================================== ========================================================
1       read ``CLOCK_STATUS`` (0x7F03), repeated   answer ``8'h01`` and bit 2 (power-on done) set
2       read ``ID`` (0x0000)                       ``0xA001`` for variant A, ``0xB001`` for B
3       read ``LAYOUT`` (0x0007)                   bit 0 set
4       every ``register_writes`` entry            answer ``8'h01`` to each
5       read ``LANE_LOCKED_LO`` and ``_HI``,       every lane of ``lock_lanes`` set
        repeated
6       write ``STATUS`` (0x0002) = 0x0023         clears ``resync_done``, ``resync_refused`` and
                                                   ``measure_done``
7       write ``COMMAND`` (0x0001) = 0x0002        measure
8       read ``STATUS``, repeated                  bit 5 (``measure_done``) set
9       read ``ARRIVAL[REF_LANE]`` (0x0020 +       bit 15 (valid) set, word *a* in bits 6 to 0. Bits 9 and
        ``REF_LANE``) and ``STATUS``               8 of ``STATUS`` give the crossing phase *p*
10      write ``XING_TRIM`` (0x0005)               (*a* - *p* - 1) mod 3
11      write ``COMMAND`` = 0x0001                 resync
12      read ``STATUS``, repeated                  bits 0 (``resync_done``) and 4 (``xing_valid``) set,
                                                   bit 1 (``resync_refused``) clear
13      write ``COMMAND`` = 0x0008                 clears the counters
======= ========================================== ========================================================

The trim of step 10 gives the rounding of the Resync section of :doc:`specification` one word of
margin on either side of the measured arrival. It is measured once per power-up. The first event
that the downstream board sees with ``blank`` = 0 follows the resync by a few events, well inside
the lead-in. The counters can be read after the run (``CRC_ERRORS[L]`` at 0x0040 + *L* and so on)
and compared with the error frames of the description.


When a status does not come
---------------------------

=============================== ================================================================================
Symptom                         Meaning and next step
=============================== ================================================================================
every answer ``8'h00``          the SPI slave is held in reset: no reference clock on A2, the left PLL not
                                locked, or the device not configured
``8'h00`` and ``8'h01`` in turn the reference stopped after power-on. Answers are defined only while the
                                reference runs: an access may be answered ``8'h01`` with stale data, a write
                                may take effect when the reference returns, and the answer to the first
                                access after it returns is undefined. Once ``CLOCK_STATUS`` reads 0x0007
                                again, a measure and a resync bring the output back at the same latency
``CLOCK_STATUS`` bit 0 or 1     the left or right PLL has not locked on the 40 MHz reference
clear
``CLOCK_STATUS`` bit 3 set      the divider phase check failed on a side after 8 tries. ``PHASE_STATUS``
                                (0x7F02) gives per side {passed, round trip, tries}, left in bits 7 to 0. A
                                round trip of 1 means the word clock is off by half a word. The right PLL trim
                                then holds the right word clock outside the 0.7 ns window
partition reads answer          the core datapath is in reset, by power-on or by bit 0 of ``RESET``
``8'h02``                       (0x7F01), which must read 0
``ID`` wrong                    the image of the other variant is loaded, and the vectors do not apply
a lane of ``lock_lanes`` not    read a spy capture of the lane (below). A lane needs up to 5,391 words (57
locked                          events) after a lane reset with idle frames and more with a marker pattern in
                                its cells. Check ``LANE_RESET`` (0x000A, 0x000B) and the word domain bits of
                                ``RESET``, which hold receivers in reset while 1
``measure_done`` not set        a measure or resync was running, and the command was ignored. Write it again
``ARRIVAL`` valid bit clear     the reference lane had not delineated a frame with a valid word counter, or
                                its word domain did not answer within 255 core cycles (domain in reset)
``resync_refused``              ``REF_LANE`` is not a present, locked lane, or the reference arrival is not
                                valid, or a measure or jump was still running. Repeat from step 5
``xing_valid`` not set          the reference lane delivered no valid cell 0 after the jump, because it lost
                                lock or its frames fall outside the window. Check ``WINDOW_ERRORS`` and
                                ``LOCK_LOSSES`` of the lane
``blank`` in every frame        the slot crossing number is not seeded (as above) or a core datapath reset is
                                held
``lane_masked`` in every frame  a lane of ``LANE_ENABLE`` is not delivered: not locked, outside the window,
                                or carrying other crossing numbers than the reference lane. ``MASKED_EVENTS``
                                of each lane shows which
=============================== ================================================================================


Reading a spy capture of a lane that does not lock
--------------------------------------------------

1. Write ``SPY_CONTROL`` (0x7F04) = 0x0001 to start a capture. It stores the next 256 words of
   every lane on both sides.
2. Read ``SPY_CONTROL`` until bits 0 and 1 are both set.
3. Write ``SPY_POINTER`` (0x7F05) = 0x0000 and read ``SPY_DATA`` (0x7F06) 1,536 times, writing
   the pointer start and every word to a spy word file.
4. Run ``python3 -m kit spy --variant a|b FILE -o DIR`` and look up the lane in
   ``DIR/summary.yaml``.

A stuck line points at the cable, the emulator or the pin pair of the manifest. A lane
diagnosed ``inverted`` has the two wires of its pair swapped, and its marker shows as ``8'h43``,
which the summary counts as ``inverted_markers``. A line that toggles without a marker is sent at
another bit rate or with another frame format. Markers
with bad CRCs point at bit errors, which the receiver's eye scan would fail on every tap, and
markers that are not 384 bits apart show an emulator that does not send whole frames back to
back. A lane whose frames decode with good CRCs but that still does not lock is outside the
arrival window or carries crossing numbers out of sequence, which the crossing numbers in
``frames.txt`` show. The capture is taken after the input delay line, so a lane that is
relocking can show the tap moving as a one-bit jump of the marker position.

A capture of a working lane, fed to the model with ``--model``, gives the expected output of the
captured events, which can be compared with a capture of the output lanes taken at the same time.
