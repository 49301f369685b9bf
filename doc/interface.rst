======================
seafloor-tpg interface
======================

The device has 24 LVDS input lanes, 16 LVDS output lanes, the 40 MHz crossing reference and a
four-wire SPI port for the host. Inside, the shell connects to the partition through one module
boundary (``tpg_partition``) whose ports are the same in both variants. Frame formats, timing rules
and reset behaviour are given in :doc:`specification`.


Top-level ports
===============

============ === ========== ================================================
Port         Dir Width      Use
============ === ========== ================================================
``ref_clk``  in  1          40 MHz crossing reference
``spi_sck``  in  1          SPI clock, up to 25 MHz
``spi_cs_n`` in  1          SPI chip select, active low
``spi_mosi`` in  1          SPI data from the host
``spi_miso`` out 1          SPI data to the host
``rx_p``     in  24         input lanes 0 to 23, LVDS, 480 Mb/s
``tx_p``     out 16         output lanes 0 to 15, LVDS, 480 Mb/s
============ === ========== ================================================

Lanes 0 to 11 in and 0 to 7 out are on the left side, the others on the right. The pins, banks,
I/O standards and terminations are given in :doc:`pin_plan`. The timing budget of each port is
given in :doc:`timing_budgets`.


Partition boundary
==================

Every port is synchronous to the clock named in its row. The divided word clocks enter the
partition as clocks, so every word-domain port is timed against its own word clock. The word clocks
are in the planned phase to ``clk_core`` (word *w* starts with slot *w* / 2 for even *w*).

==================== ===== ======= ============== ============================================================
Port                 Dir   Width   Clock          Meaning
==================== ===== ======= ============== ============================================================
``clk_core``         in    1                      60 MHz
``rst_por_core_n``   in    1       core           power-on reset, synchronized (event timing, control)
``rst_core_n``       in    1       core           core datapath reset (host or power-on)
``clk_word_left``    in    1                      120 MHz, lanes 0 to 11 in, 0 to 7 out
``rst_word_left_n``  in    1       word_left      word_left domain reset, acts one word later
``clk_word_right``   in    1                      120 MHz, lanes 12 to 23 in, 8 to 15 out
``rst_word_right_n`` in    1       word_right     word_right domain reset, acts one word later
``rx_word``          in    96      word of side   lane *L* at [4 *L* +: 4], first received bit in [3]
``delay_tap``        out   168     word of side   lane *L* at [7 *L* +: 7], input delay tap 0 to 127
``tx_word``          out   64      word of side   lane *j* at [4 *j* +: 4], bit [3] sent first
``ref_toggle``       in    1       none           shell flop toggled on every falling reference edge
``reg_req``          in    1       core           one-cycle request, address and data stable
``reg_write``        in    1       core           1 for a write
``reg_addr``         in    15      core           word address
``reg_wdata``        in    16      core           write data
``reg_ack``          out   1       core           one cycle, 4 cycles after ``reg_req``
``reg_error``        out   1       core           with ``reg_ack``, address not decoded
``reg_rdata``        out   16      core           with ``reg_ack``, read data
==================== ===== ======= ============== ============================================================

The shell moves each delay line toward the requested ``delay_tap`` one tap every two word cycles,
with one word more when the direction changes, so a step of 8 taps takes 16 words and a move
across the whole range about 250 words. A lane that
is not present in the variant ignores its ``rx_word`` and holds its ``delay_tap`` at 0.
A new ``reg_req`` is issued only after the ``reg_ack`` of the previous one. Every access is
answered after the same 4 cycles, table reads included. A read samples its register or memory
within the first two cycles after ``reg_req``, and the remaining cycles only carry the value to
``reg_rdata``.


SPI port
========

The port works in SPI mode 0 (CPOL 0, CPHA 0). MOSI is sampled on the rising SCK edge, MISO
changes on the falling edge, and every field is sent most significant bit first. CS_N is active
low. SCK runs at up to 25 MHz.

A transfer is exactly 56 SCK cycles.

============ ===================================== ==========================================
SCK cycles   MOSI                                  MISO
============ ===================================== ==========================================
0 to 15      read flag (1 = read), address[14:0]   0
16 to 23     turnaround, ignored                   0
24 to 39     write data, ignored for a read        read data, zero for a write
40 to 47     turnaround, ignored                   0
48 to 55     ignored                               response
============ ===================================== ==========================================

============ ====================================================================
Response     Meaning
============ ====================================================================
``8'h01``    done
``8'h02``    error: the target is in reset or in the cycle of its release
``8'h03``    bad address
``8'h00``    no answer within the turnaround
============ ====================================================================

A read is issued to the register bus on the rising SCK edge of cycle 15 and a write on that of
cycle 39. Each request crosses to the core as a toggle, with the address and data held in registers
that CS_N does not reset. The answer comes back as a toggle through two flops on the falling SCK
edge. The read data is loaded on the falling edge of cycle 23 and the response on that of cycle 47,
so the answer toggle must reach the first synchronizer flop by the falling edge of cycle 21 (or 45),
6.5 SCK periods after the issuing edge. At 25 MHz that is 260 ns.

=================================================== ===========================
Step of a partition access                          Core cycles, worst case
=================================================== ===========================
request toggle through two core flops               3
bridge issues ``reg_req``                           1
``control_regs`` answers (``reg_ack``)              4
bridge sets the answer toggle                       1
total                                               9 (150 ns)
=================================================== ===========================

A partition target that has not answered 15 core cycles after ``reg_req`` gets ``8'h00``. An answer
that arrives after the read data was loaded would give zero data with ``8'h01``, which the budget
above rules out at SCK frequencies up to 25 MHz.

The answers are defined only while the reference runs. With the reference stopped after power-on,
which stops ``clk_core`` and the word clocks, an access may be answered ``8'h01`` with stale data,
a write may take effect when the reference returns, and the answer to the first access after it
returns is undefined. Once ``CLOCK_STATUS`` reads 0x0007 again, a measure and a resync bring the
output back at the same latency.

=========================================================== =================
CS_N timing                                                 Minimum
=========================================================== =================
CS_N low to the first rising SCK edge                       half an SCK period
last SCK edge to CS_N high                                  20 ns
CS_N high time between transfers                            2 SCK periods
=========================================================== =================

CS_N high clears only the bit counter and the shift register, and MISO is driven low while CS_N is
high. A transfer cut short therefore leaves no bit for the next one to shift out, and the MISO line
cannot be shared with another device. A transfer cut short before cycle 16 (read) or cycle 40
(write) issues nothing. A request already issued completes in the core even if
CS_N rises before its response is shifted out.


Register map
============

Registers are 16 bits wide at word addresses. Bits not listed read as zero and are ignored on
write. An address that is not listed gives the bad-address response.

====================== ==================== ======= ============= ====================================================
Address                Name                 Access  Reset         Contents
====================== ==================== ======= ============= ====================================================
0x0000                 ``ID``               RO                    {4'hA or 4'hB, 12'h001}
0x0001                 ``COMMAND``          WO                    commands, write 1 (see below)
0x0002                 ``STATUS``           RO, W1C 0             see below
0x0003                 ``REF_LANE``         RW      0             [4:0] reference lane
0x0004                 ``SLOT_OFFSET``      RW      0             [5:0] two's complement, -24 to 23 core cycles
0x0005                 ``XING_TRIM``        RW      0             [1:0] words, 0 to 2
0x0006                 ``GOOD_FRAMES``      RW      2             [3:0], 1 to 15; a new value applies at once, also to a lane in PROBATION
0x0007                 ``LAYOUT``           RO                    bit 0 = 1 when the image carries the sums layout
0x0008                 ``LANE_ENABLE_LO``   RW      present lanes lanes 0 to 15
0x0009                 ``LANE_ENABLE_HI``   RW      present lanes [7:0] lanes 16 to 23
0x000A                 ``LANE_RESET_LO``    RW      0             lanes 0 to 15, reset held while 1
0x000B                 ``LANE_RESET_HI``    RW      0             [7:0] lanes 16 to 23
0x000C                 ``LANE_LOCKED_LO``   RO                    lanes 0 to 15, 1 while the lane's receiver is LOCKED (0 in SCAN, HUNT and PROBATION)
0x000D                 ``LANE_LOCKED_HI``   RO                    [7:0] lanes 16 to 23, 1 while the lane's receiver is LOCKED (0 in SCAN, HUNT and PROBATION)
0x000E                 ``SLOT_XING``        RO                    [11:0] slot crossing number
0x0010                 ``EVENT_COUNT_LO``   RO                    [15:0], reading it latches the high half
0x0011                 ``EVENT_COUNT_HI``   RO                    [31:16] as latched
0x0012                 ``SWAP_EVENT_LO``    RO                    first event on the new bank, [15:0]
0x0013                 ``SWAP_EVENT_HI``    RO                    [31:16]
0x0020 + *L*           ``ARRIVAL[L]``       RO                    {valid, 7'b0, 1'b0, word[6:0]} from the last measure
0x0040 + *L*           ``CRC_ERRORS[L]``    RO      0             CRC and crossing sequence errors, 16-bit saturating
0x0060 + *L*           ``LOCK_LOSSES[L]``   RO      0             16-bit saturating
0x0080 + *L*           ``WINDOW_ERRORS[L]`` RO      0             16-bit saturating
0x00A0 + *L*           ``MASKED_EVENTS[L]`` RO      0             events with at least one masked cell, saturating
0x1000 + 128 *b* + *i* ``TABLE[b][i]``      RW      ``EXP_INIT``  [12:0] inactive bank of bin *b*, entry *i*
0x7F00 and up          shell registers                            see `Shell registers`_
====================== ==================== ======= ============= ====================================================

*L* runs from 0 to 23 and *b* from 0 to ``NUM_BINS`` - 1. A ``TABLE`` address with *b* at or above
``NUM_BINS``, or a lane address with *L* above 23, is a bad address. A write to a read-only
partition register is answered ``8'h01`` and has no effect, and ``COMMAND`` reads as zero. Writing
0 to ``GOOD_FRAMES`` stores 1. ``XING_TRIM`` = 3 acts as a trim of 3 words, which gives the
same slot zero as 0 one crossing earlier. ``SWAP_EVENT`` holds the ``EVENT_COUNT`` value of the
first event expanded with the new bank, as counted during that event's slots 0 to 47.
``LAYOUT`` bit 0 is the ``LAYOUT_SUMS`` constant of the map package the image was built with, so
it is 1 in both variants as built from the committed maps and never changes at run time.

===== ==================================================================
Bit   ``COMMAND``
===== ==================================================================
0     resync
1     measure
2     bank swap
3     clear counters
===== ==================================================================

====== ==================== ======== ===============================================================
Bit    ``STATUS``           Kind     Meaning
====== ==================== ======== ===============================================================
0      ``resync_done``      sticky   a resync completed
1      ``resync_refused``   sticky   a resync was refused
2      ``swap_pending``     live     a swap is accepted and not yet in effect
3      ``swap_refused``     sticky   a swap command came while one was pending
4      ``xing_valid``       live     the slot crossing number is seeded
5      ``measure_done``     sticky   a measure completed
6      ``bank``             live     active bank
7      ``half``             live     output delayed by one word
9:8    *p*                  live     crossing phase
====== ==================== ======== ===============================================================

Writing 1 to bit 0, 1, 3 or 5 of ``STATUS`` clears that sticky bit. A bit that is set in the same
cycle stays set.


Shell registers
---------------

The shell answers every address from 0x7F00 to 0x7FFF itself. A write to a read-only shell register
or to an unlisted shell address gives the bad-address response.

======= ================ ====== ===== =========================================================================================
Address Name             Access Reset Contents
======= ================ ====== ===== =========================================================================================
0x7F00  ``SHELL_ID``     RO           16'h5001
0x7F01  ``RESET``        RW     0     bit 0 core datapath, bit 1 word_left, bit 2 word_right, each held while 1
0x7F02  ``PHASE_STATUS`` RO           per side {passed, round trip[2:0], tries[3:0]}, left in [7:0], right in [15:8]
0x7F03  ``CLOCK_STATUS`` RO           bit 0 left PLL locked, bit 1 right PLL locked, bit 2 power-on done, bit 3 power-on failed
0x7F04  ``SPY_CONTROL``  RW           write bit 0 to start a capture, read bit 0 left and bit 1 right capture finished
0x7F05  ``SPY_POINTER``  RW     0     [10:8] group, [7:0] word
0x7F06  ``SPY_DATA``     RO           16 bits of the captured word, the pointer then advances by one
======= ================ ====== ===== =========================================================================================

A spy capture stores the next 256 words of every input lane (``rx_word``) on both sides. Group 0
to 2 read lanes 0 to 11 and groups 3 to 5 read lanes 12 to 23, with lane *L* of a group in bits
4 (*L* mod 4) + 3 to 4 (*L* mod 4). A lane without a receiver in the variant is captured like any
other. The start command crosses to each word domain through a two-flop synchronizer, so both
sides start within a few words of the issuing edge of the write and before its answer is loaded,
each side with all 12 of its lanes from one word, and the two sides not necessarily in the same
word. A capture runs in a word domain reset as well, because the spy buffers are reset only at
power-on. Each bit of ``SPY_CONTROL`` reads 0 from the start command until its side has stored
its 256 words.
A ``SPY_DATA`` read with a group above 5 gives the bad-address response and leaves the pointer
where it was. Every other ``SPY_DATA`` read advances the 11-bit pointer by one, from word 255 of a
group into word 0 of the next.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - table access against bank swap
     - A host access goes to the bank that is inactive in the cycle in which it is performed. An
       access in the cycle in which the swap takes effect goes to the bank that has just become
       inactive. The swap takes effect in slot ``SORT_DONE`` (slot 38 of the counter) after the
       command.
   * - swap against pending swap
     - A swap command while a swap is pending is ignored and sets ``swap_refused``. A swap command
       in the very cycle in which the pending swap takes effect is accepted as the next pending
       swap.
   * - resync against relock of the reference lane
     - The reference lane must be LOCKED when the command is taken, and its measured arrival must
       be valid, or the resync is refused. A lock loss after the arrival is measured does not stop
       the resync.
   * - resync against resync or measure
     - A resync command while a measure or resync runs, or while a computed jump waits for its slot
       0, is refused.
   * - measure against resync or measure
     - A measure command while a measure or resync runs is ignored and sets no ``measure_done``. If
       one ``COMMAND`` write carries both bits, the resync is taken and the measure is ignored, even
       when the resync is refused. The
       measure inside a resync updates the ``ARRIVAL`` registers without setting
       ``measure_done``.
   * - lane mask change against the unpacker read
     - ``LANE_ENABLE`` is sampled once per event, in slot ``READ_START``. A write that lands before
       that slot applies to the event, a later one to the next event.
   * - lane reset against the unpacker read
     - A lane is masked from the cycle in which its ``LANE_RESET`` bit is set, and stays masked for
       every event whose ``READ_START`` falls while the bit is set.
   * - counter clear against increment
     - The clear zeroes all counters over the next 128 core cycles, during which counter reads
       return zero. An event reported in the cycle of the clear command is lost. Events reported
       during the clear are held, up to 3 per counter, and added within 225 core cycles of the
       command, one more for each counter read in between. Every event reported after the clear
       command counts.
   * - sticky bit set against write-1 clear
     - The set wins.
   * - ``EVENT_COUNT`` or ``SWAP_EVENT`` low read against increment
     - Reading the low half latches the high half, so a low read followed by a high read gives one
       consistent value.
   * - swap, clear and commands of one ``COMMAND`` write
     - The swap and the clear act as if written alone. Resync and measure follow the rule above.
   * - spy capture start against a running capture
     - A start command that reaches a side while it stores a capture does not restart it. The side
       stores the rest of the running capture and starts the next one 257 words after the start
       of the running one (one word is not stored). The buffer then holds only the later capture,
       which starts about 10 to 60 words after the issuing edge of the later command at 25 MHz,
       so it can start after that command's answer is loaded. The side's bit of ``SPY_CONTROL``
       reads 0 from the first command until the later capture has ended. A start command can reach a running
       capture only after a write cut short after its issuing edge, which lets the next write be
       issued 1.70 µs later at 25 MHz, inside the 2.13 µs of 256 words. Two whole transfers are
       at least 2.34 µs apart. A capture can meet only one later command, because two more need
       3.40 µs.
   * - core datapath reset against a resync jump
     - A frame that either cuts is sent with a zero payload from the first cut and its CRC
       complemented, unless its header is blank. The loads that the jump makes the frame builder
       ignore stay ignored, and the output read sides follow the jump alone, because the reset
       reaches neither the slot counter nor the word domains.
   * - spy capture start in the last word of a running capture
     - A start command that reaches a side in the word in which it stores word 255 of a capture,
       or in the word after, starts the next capture in that word after, 257 words after the
       start of the running one, exactly as a command that reaches it earlier. The running
       capture ends whole, and the side's bit of ``SPY_CONTROL`` stays 0 until the later capture
       has ended, because the end of the running capture carries the count of the earlier
       command. A command that reaches the side later starts its capture in the word it arrives.
   * - ``SPY_DATA`` read against a running capture
     - The read is answered ``8'h01`` and advances the pointer as at any other time, and it does
       not disturb the capture. The data is defined per side only while that side's bit of
       ``SPY_CONTROL`` reads 1. During a capture the bits of a side are those of the running
       capture where it has already stored the word, those of the earlier capture where it has
       not, and undefined where the two meet in the same word, because the buffer is read on the
       core clock and written on the word clock with no ordering between them.


Access during and after reset
=============================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - During the reset
     - After its release
   * - power-on
     - ``8'h00`` until the SPI slave and the bridge leave reset (16 reference cycles after
       configuration and the left PLL locked). Shell registers are then served, and partition
       registers answer ``8'h02`` until the core datapath is released.
     - Partition registers answer ``8'h02`` in the release cycle and are served from the next
       cycle. Counter reads return zero for the first 128 core cycles.
   * - core datapath
     - Partition registers answer ``8'h02``. Shell registers, including ``RESET``, are served. A
       partition access already issued when the reset asserts is answered ``8'h02``.
     - ``8'h02`` in the release cycle, served from the next cycle.
   * - word_left, word_right
     - Registers are served. The lanes of the domain read not locked, and every measure or resync
       waits 255 core cycles and reports them as not valid. The output lanes of the domain keep sending whole
       frames on the same grid (from the first release after power-on).
     - Served. A measure still waiting ends at the release, with the lanes of the domain not valid.
       The lanes lock again after a full SCAN.
   * - lane *L*
     - Registers are served. Lane *L* reads not locked and its cells are masked.
     - Served. The lane locks again after a full SCAN.
   * - SPI (CS_N high)
     - No transfer. A request already issued completes in the core.
     - A new transfer may start once CS_N has been high for 2 SCK periods.

A table write refused with ``8'h02`` leaves the table unchanged.

First access after a release
----------------------------

The release cycle of a reset is the first cycle of its clock in which the reset input is high, and
the logic behind it runs from the edge that ends that cycle. The bridge takes a partition request
at the edge that ends the cycle in which it sees the request toggle, and it raises ``reg_req`` in
the cycle after, so the partition sees a request one cycle after the bridge takes it. The bridge
refuses a request that it takes while ``rst_core_n`` is low, because that request would reach the
partition in the release cycle at the earliest. A request taken in the release cycle reaches the
partition in the first cycle after it. A receiver
samples ``rx_word`` at every edge of its word clock, at the partition boundary, so the word present
in its release cycle is the first one it takes.

The SPI slave and the bridge are released only at power-on. The SPI slave's header and request
registers leave reset when ``power_on_n`` rises on a reference edge, and its bit counter and shift
registers are cleared by CS_N alone. SCK is related to no clock, so SCK must be low while
``power_on_n`` rises, and the crossing list bounds the release path to half an SCK period. The
first SCK cycle after the release therefore begins with a rising edge 20 ns after that reference
edge at the earliest, with CS_N low from the release. The bridge is released by ``rst_shell_n``,
two core cycles after the left PLL locks with ``power_on_n`` high. A request reaches the bridge in
the cycle in which its toggle leaves the bridge's two-flop synchronizer. In reset the bridge
treats every toggle that it sees as answered with ``8'h00``, so a request that reaches it in the
last cycle of its reset is never taken. One that reaches it in the release cycle is taken at the
edge that ends that cycle.

============================ ================================================================== ==========================
Reset                        Earliest access through the ports                                  Top-level case
============================ ================================================================== ==========================
core datapath, power-on      a read that would reach the partition in the release cycle is      ``core_release_access``
                             refused with ``8'h02`` and raises no ``reg_req``; one that reaches
                             it in the first cycle after the release cycle is served
core datapath, ``RESET``     a read taken 42 core cycles after the release cycle (see below)    ``core_reset``
word_left, word_right        a frame whose first word is on ``rx_word`` in the first word cycle ``word_left_first_word``,
                             after the release cycle of the receivers                           ``word_right_first_word``
lane *L*                     the same, after the release cycle of receiver *L*                  ``lane_reset_first_word``
SPI (CS_N high)              a transfer whose first rising SCK edge comes half an SCK period    ``spi_first_edge``
                             after CS_N falls, CS_N having been high for 2 SCK periods
SPI slave, power-on          a transfer whose first rising SCK edge comes half an SCK period    ``power_on_port``
                             after ``power_on_n`` rises is taken from that edge, and its
                             request is answered as the bridge row states
bridge, power-on             a request that reaches the bridge in the last cycle of its reset   ``power_on_port``
                             is answered ``8'h00``; one that reaches it in the release cycle
                             or later is served, a partition request with ``8'h02`` and no
                             ``reg_req`` while the core datapath is in reset
============================ ================================================================== ==========================

A host reset of the core datapath ends with a write to ``RESET``, and the same port must carry the
access. The write is issued on the rising SCK edge of its cycle 39. Cut short there, with SCK at
25 MHz and every CS_N time at its minimum, the earliest read is issued 0.5 + 2 + 0.5 + 15 SCK
periods and the 20 ns CS_N hold after the write, which is 740 ns or 44.4 core cycles. The release
reaches the partition at the fourth core edge after the first core edge that follows the write
(two synchronizer flops, the bridge and the reset flop), and the bridge takes the read at the
third core edge after its issuing edge. A write issued less than 0.6 core periods after a core
edge therefore gives a read taken 42 core cycles after the release cycle of ``rst_core_n``, and a
later one gives 43. The release cycle itself and the cycle after it can be reached only at the
power-on release, where the port is free. A host release of a word domain or a lane puts no
such limit on the lanes, because a frame does not need the SPI port.

At power-on the SPI slave and the bridge are released far apart, and a host sees neither release.
In simulation the left PLL model locks 28 reference cycles after ``power_on_n`` rises, so the
bridge leaves reset 725 ns after the SPI slave. A read started in the first SCK cycle at 25 MHz is
issued 15.5 SCK periods (620 ns) after the release and reaches the bridge 5 core cycles before its
release cycle, so it is answered ``8'h00``, while a write from the same cycle is issued at cycle 39
and taken. On the device the lock time of the left PLL sets this gap. The SPI slave is static, so
SCK can be held low between two cycles of a transfer, which lets a request reach the bridge in any
core cycle around its release.

Each cycle in the table is asserted from the edges seen at the partition and was met on both
variants at commit 798da5f (``tb/top/run_top.py --selftest --variants a b --length ci``, the
command of ``make test-top``). The release latencies measured there are 4 core cycles from the
first core edge after a ``RESET`` write to the release of ``rst_core_n``, 10 word cycles to the
release of a word domain receiver, 12 word cycles from a ``LANE_RESET`` write to the release of
its receiver (each including the receiver's own reset flop) and 51 core cycles from the start of the divider phase check to the power-on release
of ``rst_core_n``.

The power-on rows of the SPI slave and the bridge were met on both variants at commit c25b637
(``tb/top/run_top.py --selftest --variants a b --length ci --jobs 2 --latency 1118``). There
``power_on_n`` rose at 387.5 ns, the first rising SCK edge came 20.0 ns later, and the bridge's
release cycle, the eighth cycle of ``clk_core``, began at 1112.5 ns.


Output frames
=============

Each output lane *j* sends one 384-bit frame per event: the 12-bit crossing number, the 4-bit
status, payload bits 352 *j* to 352 *j* + 351 of the event's container and the CRC-16. The frame,
status bits and CRC are defined in :doc:`specification`. The container holds one 20-bit cell word
for every kept rank of every bin and one 14-bit sum field for every bin, each at the offset that
the field table of the variant gives (the ``fields`` list of ``maps/variant_a.json`` or
``maps/variant_b.json``). Bits that no field covers are zero.

======= ====== ===================== =========== ==========================================================
Field   Bits   Count                 Used bits   Contents
======= ====== ===================== =========== ==========================================================
cell    20     260                   5,200       energy[6:0], global address[12:0], zero for energy zero
sum     14     24 (A), 28 (B)        336, 392    total energy of the bin's cells less that of its kept cells
======= ====== ===================== =========== ==========================================================

Every field is sent most significant bit first. A sum field always lies within one lane and never
in payload byte 0 of a lane. A blank frame carries zero in every field. A frame cut by a core
datapath reset carries its fields up to the cut, zeros after it and the complemented CRC (see
`Output lanes across a core datapath reset`_). A resync that moves slot zero moves the frame grid
of every output lane by the same number of words. The frame on the wire at the jump is sent to its
end on the old grid with frame bits 0 to 79 of the event, zeros up to bit 367 and the complemented
CRC (unless it is blank). Zeros follow up to the first whole frame of the new grid, so every frame
sent in a move is whole, marked or all zero. The rules are given in the Resync section of
:doc:`specification`.


Output lanes across a core datapath reset
=========================================

The output lanes keep sending one frame per event on the same frame grid and at the same latency
through a core datapath reset, in the output lane frame format of :doc:`specification`. The slots
below are those of the event whose frame is sent, and the rule is given in the Resets section of
:doc:`specification`.

============================================ ========= ========================= =================== ===============
Core datapath reset asserted                 ``blank`` Payload                   CRC field           CRC check
============================================ ========= ========================= =================== ===============
never in slots 0 to 135                      0         the event                 CRC                 passes
in any of slots 0 to 87                      1         zero                      CRC                 passes
first in slots 88 to 132 (cut frame)         0         the event up to the cut,  complement of the   fails
                                                       then zero                 CRC
only in slots 133 to 135                     0         the event                 CRC                 passes
============================================ ========= ========================= =================== ===============

The CRC is computed over frame bits 0 to 367 as sent. A cut frame fails the check on all 16 lanes of
its event, and the event after it is always blank. The downstream board discards a frame that fails
the check, as it does after a transmission error. It can tell a cut frame from a damaged one,
because only a cut frame carries exactly the complement of the computed CRC (a damaged frame does
so by chance once in 65,536 frames).
