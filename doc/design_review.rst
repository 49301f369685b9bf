=============
Design review
=============

Before design work, concrete cases were worked through the plan (rates, buffer depths, clock
crossings, resources and pins) and its budgets were recomputed. Every fault below was shown with a
failing case, and the plan was fixed before the RTL was written. Rows 1 to 9 were found in the
architecture, rows 10 to 13 in the revised plan, row 14 in the first full-size runs and row 15
in a comparison of the two simulators. The last
column names the test or run that shows the fix, and says where none exists yet or where it has
not run on the design. "The top-level run" is every scenario of ``tests/cases/top`` on both
variants at commit 2ddf73d (``make test-top``, ``tb/top/run_top.py --latency 1118``), in which
every run passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Resync anchored the slot to the earliest locked lane. A lane still centering its eye locks
       5 cycles late, becomes the anchor, and every output moves 5 cycles. The truly early lane then
       falls outside the window and stays masked. A lane one whole event late passed the window.
     - critical
     - The slot phase comes from host registers (``REF_LANE``, ``SLOT_OFFSET``) and needs only the
       reference lane locked. Measure reports every arrival. The window is guarded on both sides
       (2 early, 12 late) and each lane's crossing number is checked against the slot's.
     - Top-level scenarios ``resync_subsets`` (three resyncs with different lanes locked, one latency)
       and ``window_edges`` (words 92 and 24 delivered, 91 and 25 masked, a lane one event and
       3 core cycles late masked). Both pass on both variants in the top-level run, every run
       at 1,118 bit times.
   * - 2
     - Event timing reached the word domains by one power-on strobe. A resync that moves the slot
       leaves the output buffers read at the old word and frames mix two events. A reset of
       word_right alone restarts its counter up to 95 words from word_left, and a core reset alone
       shifts the slot.
     - critical
     - A free-running slot counter, cleared only at power-on, sends a slot-zero pulse every event,
       which each word domain samples on its falling edge, half a word after launch. Each domain reloads from it after its own reset, with its lanes
       masked until then. Dividers are synchronized at power-on only. Arrivals are timestamped in
       the word domain, and events disturbed by a resync go out ``blank``.
     - Top-level scenarios ``core_reset``, ``word_left_reset`` and ``word_right_reset`` (each reset
       alone in traffic, latency and lane-skew checks on, a register read through the SPI port at
       the earliest time after the release), ``word_left_first_word``, ``word_right_first_word``
       and ``lane_reset_first_word`` (a frame whose first word is sampled in the first word cycle
       after the receivers leave reset) and the resyncs of ``resync_subsets`` pass on both variants in the
       top-level run, every run at 1,118 bit times with 0 ps lane skew. Unit tests
       ``tb_rx_chain`` and ``tb_event_timing`` in ``make test-rx``.
   * - 3
     - CS_N high reset the whole SPI slave. A write whose CS_N rises 20 ns after the last SCK edge
       loses its held address and data before the core samples them, or the returning toggle is
       taken as a second request that writes zero to address 0.
     - critical
     - CS_N clears only the bit counter and the shift register. The toggle, the held address and
       data and the bridge core-side flops are on the shell power-on reset, and the core side loads
       its last-seen toggle on reset. Accesses during a core reset and in its release cycle get the
       error response.
     - ``tb/unit/shell/tb_host_port.sv`` in ``make test-shell`` (CS_N raised 20 ns after the last edge
       and high for two SCK periods, aborted transfers, core and word resets, an access in the
       release cycle of the core reset). Top-level scenarios ``core_reset``, ``spi_first_edge``
       (transfers at the CS_N minimums) and ``core_release_access`` (a read that would reach the
       partition in the release cycle is refused, one that reaches it in the first cycle after is
       served, each cycle asserted) pass on both variants in the top-level run.
   * - 4
     - A two-event elastic buffer kept an older frame's cells. A lane that stops after cell 10
       leaves cells 11 to 47 of the previous event, and the fixed-time read sorts them as current,
       displacing a neighbour lane's cell from a shared bin every event until the error count
       trips.
     - major
     - Every entry carries an event tag and the unpacker masks a cell whose tag is not the slot's.
       A missing marker masks the frame at once. A CRC or sequence error masks the lane from the
       next event until ``GOOD_FRAMES`` good frames.
     - Top-level scenario ``lane_stop`` (a lane that stops in mid-frame, frames truncated inside a
       cell and inside the CRC field, the other lanes' bins exact against the model) passes on
       both variants in the top-level run. Unit test ``tb_rx_chain`` and model test
       ``test_truncated_frame_then_silence``. Top-level scenarios ``lane_phase_jump`` and
       ``lane_reset_relock`` (a phase step of half a bit and a lane reset in traffic, the lane
       masked until it delivers again within the relock time of :doc:`specification`, every other
       lane exact, the latency unchanged) pass on both variants at commit 7baa39d.
   * - 5
     - Settings changed at "the event boundary", which is a different slot in every stage. A bank
       swap at slot 0 expands the first 6 cells of every lane with the old table and the rest with
       the new. A mask change at slot 0 masks only cells 28 to 47 of an event.
     - major
     - Each stage applies a change at its own boundary, the slot-zero pulse delayed by its depth.
       A swap is accepted only when none is pending, a write in the swap cycle goes to the new
       inactive bank, and the event count of the swap is reported.
     - Top-level scenario ``mask_swap`` (mask changes and bank swaps in traffic, every event against
       the model with one mask and one table) passes on both variants in the top-level run.
       Unit test ``tb_backend`` in ``make test-backend``.
   * - 6
     - One PLL cannot clock both sides of the die. Left edge clocks come only from the left-corner
       PLLs, the bank 6 and 7 clock pins or the fabric, and the right side likewise, so banks 2 and
       3 had no 240 MHz source.
     - critical
     - Two PLLs. The right PLL takes the reference over the primary clock network, and its static
       phase is set from the routed delay so that both word clocks coincide. word_right to core is
       a crossing between two PLLs with its own bound.
     - First full place-and-route of both variants on seed 1 (``runs/pnr_a_seed1.md``,
       ``runs/pnr_b_seed1.md``): both PLLs and both edge clocks placed on the chosen pins,
       every inter-clock path within its bound, the right word clock 0.195 ns (A) and 0.342 ns
       (B) off its target with the 5-step trim. Top-level scenario ``side_phase`` in the top-
       level run: 260 ps of lane skew with the right side 260 ps behind and 521 ps with it
       521 ps ahead, both variants, latency unchanged; 1.823 ns behind and 1.042 ns ahead are
       refused at power-on as specified. The lane skew was 0 ps on every in-phase run. Before
       the word domains sampled the slot-zero pulse on the falling edge (0a3d76f) the 260 ps
       run measured 8,073 ps, because the right domain took the pulse a word early.
   * - 7
     - The sort networks exceed the estimate. A 120-cell bin with a budget of 30 needs about 96
       full and 9 single-output compare-exchanges (about 4,300 LUT4s), and the sort stage of
       variant A about 33,000 LUT4s against 21,600. The device total is then about 60,000 LUT4s.
     - major
     - The generator reports compare-exchange and LUT4 counts per bin and picks the cheapest group
       size and loop depth that meets 60 MHz. The partition region is sized for about 60,000
       LUT4s. The largest sort unit is timed out of context before the shell placement is frozen.
     - Generator report (``doc/generator_report.rst``, 33,822 LUT4s estimated for the sort stage of
       A). Out-of-context runs of the two largest sort units of A (``runs/sort_ooc.md``, ``make
       ooc-sort``) met 60 MHz on four seeds each, 128.7 to 138.9 MHz routed. The first full
       place-and-route on seed 1 fits (67,304 of 83,640 logic cells in A, 56,457 in B) but does
       not meet 60 MHz (core clock 52.4 and 54.4 MHz). With the final RTL the committed flow
       (``make release`` at f059461, ``runs/release_f059461.md``) met 60 MHz on all four seeds of
       both variants (clk_core 78.66 to 79.81 MHz, A at 72,575 logic cells) and every clock on the
       committed seed and at least one other of each variant.
   * - 8
     - The later change does not fit 20-bit slots. 260 cells leave 432 bits, and 24 or 28 sums as
       20-bit words need 480 or 560. The dropped cells, whose energy the sums need, are never
       computed by the truncating merge.
     - major
     - The container is a generated field table (offset, width, source) from which the packer and
       the model are built. Each sum is the bin total less the kept total.
     - Model tests with the 14-bit sum layout (``test_sum_fields_hold_discarded_energy``,
       ``test_sums_layout_fields``). ``tb_backend`` in ``make test-backend`` sends the sum
       layout of both variants through the packer and the frame CRC. The sum accumulators of
       the sort units are not built yet, and the closure of the later change has not run.
   * - 9
     - No CI step read the constraints. A planted fault that swaps two LVDS pins, changes an I/O
       standard or halves a clock frequency passes CI.
     - major
     - CI checks the constraint files and the pin, bank and clock tables of the documents
       against the pin plan and the package database, and one planted fault is in the
       constraints.
     - ``scripts/check_constraints.py`` in ``make test-shell``, with ten bad constraint cases in
       ``tests/cases/constraints`` that it must reject. Row 1 of the planted-fault table
       (``tests/faults/table.csv``) swaps the site of ``rx_p[22]`` in ``constraints/tpg.lpf``,
       and ``scripts/faults.py run --only 1`` reports it caught at commit 955ce81. Since commit
       e41bb3c the check also reads the clock table of :doc:`specification`, and since commit
       35ecfed the bank and port tables of :doc:`pin_plan` (pin, pair, bank, VCCIO, standard
       and termination). Seven bad table copies (a wrong pin, a wrong standard, a wrong port
       VCCIO, a wrong bank VCCIO, a missing termination, a halved clock and a missing table) must
       fail in ``tests/test_constraints.py``.
   * - 10
     - The 60 MHz core can lock in either of two phases to the crossings, because three core cycles
       span two crossings. The slot counter moves in whole core cycles, so on one power-up slot zero
       lands one word earlier than on another and the latency changes by one word.
     - critical
     - Resync puts slot zero on the even word at or below the computed word and sets ``half`` when
       it moved. With ``half`` set both word domains read the output one word later, so the output
       keeps its phase to the crossing grid. The crossing phase *p* and ``half`` are reported.
     - Top-level scenario ``powerup_edge`` (reference started one period later, so the PLL locks on
       the other edge parity) passes on both variants in the top-level run at 1,118 bit times,
       the same as ``basic``, with ``half`` = 1 against 0. Unit test ``tb_event_timing`` in
       ``make test-rx``.
   * - 11
     - The power-on divider restart can bring a word clock up one edge cycle (half a word) off the
       core. Nothing detected it, so the slot-zero capture, the buffer crossings and the latency
       would run with a half-word error.
     - critical
     - A phase check after the divider synchronization sends a core toggle through two word flops
       and back. The round trip is 2 core cycles in the planned phase and 1 when off. A side
       passes after 4 rounds of 2. A failing side is slipped by one edge cycle with ``ALIGNWD``
       and checked again, up to 8 tries, with the result in ``PHASE_STATUS``, because a repeated
       restart lands on the same edge every time. A side that never passes keeps the design in
       reset.
     - ``tb/unit/shell/tb_power_on.sv`` in ``make test-shell``: an off-phase divider on each side
       is slipped into the planned phase, both sides off on every restart are released after one
       slip, a divider whose slip has no effect keeps the design in reset, a right word clock
       521 ps behind or ahead is released and one 781 ps behind or ahead is refused. In the
       top-level run the check releases the right word clock 260 ps behind and 521 ps ahead and
       refuses it 1.823 ns behind and 1.042 ns ahead, with ``CLOCK_STATUS`` and ``PHASE_STATUS``
       checked exactly. That ``ALIGNWD`` slips once per rising edge is taken from the model, not
       from the device.
   * - 12
     - A reference lane arriving close to a word boundary is measured one word apart on two runs.
       When that also crosses a core-cycle boundary, slot zero and every output move by a core
       cycle between runs.
     - critical
     - The measured arrival is rounded down to the crossing grid after a host trim
       (``XING_TRIM``). The host sets the trim so that the arrival sits one word inside its
       crossing, and jitter of one word either way gives the same slot zero.
     - Unit test ``tb_event_timing`` in ``make test-rx`` (arrivals on both sides of a word boundary
       give one output position, and a crossing boundary stops moving the output once the trim
       moves the rounding point). Top-level scenario ``word_boundary`` moves every input lane
       1,620 ps and 1,550 ps earlier than in ``basic``, and the reference lane is measured at
       arrival 56 and 57 (its receiver moves the sampling by one bit between 1,590 and 1,580 ps).
       With ``XING_TRIM`` held at 0, the value of the rule for arrival 57 and crossing phase 2,
       both runs round to word 56 and send the output at the same time as ``basic``, 1,118 bit
       times from the unmoved first input bit, in both variants at commit 7ef314c (``run_top.py
       --tests word_boundary``, CI and long forms). A trim taken again from each run's own
       arrival is 2 for arrival 56 and sends that run's output one crossing earlier (1,106 bit
       times), so the trim is set once and kept.
   * - 13
     - The crossing-number check and the buffer tags needed the event number in the word domains,
       which never receive it.
     - major
     - Each entry is tagged with the crossing number received in its own frame. The unpacker
       compares the tag with the slot crossing number in the core. The slot crossing number is
       seeded from the reference lane's cell-0 tag after a resync.
     - Top-level scenarios ``window_edges`` (a lane one event and 3 core cycles late masked by its
       crossing number) and ``lane_stop`` pass on both variants in the top-level run. Unit
       tests ``tb_rx_chain`` and ``tb_event_timing`` in ``make test-rx``.
   * - 14
     - A core datapath reset that reaches the partition in slot 104 of an event, after the header
       left with ``blank`` = 0, zeroes payload bytes 15 to 43 of that frame on all 16 lanes. The
       frame went out with a CRC computed over the zeroed bits, so the downstream check passed and
       the board took a corrupted event as good.
     - major
     - A frame whose header left with ``blank`` = 0 and whose payload a core reset then zeroed
       (reset asserted in any of its slots 88 to 132) is sent with the complement of the CRC over
       bits 0 to 367 as sent, so every check fails on it. A reset only in slots 133 to 135 leaves
       the frame whole, and a blank frame is never marked. The rule is in the Resets section of
       :doc:`specification`, and the downstream view in :doc:`interface`.
     - Model tests in ``tests/test_model_core_reset.py`` (every slot edge, a release in mid-frame,
       and an unmarked or late cut refused). ``tb_frame_equivalence`` in ``make test-backend``
       complements the CRC of the frozen previous frame builder wherever a frame is cut (138 cut
       frames in A and 136 in B, some cut from the header cycle and some released before the CRC)
       and fails when it expects no marking. Top-level scenario ``core_reset`` at commit 546e54c
       (``tb/top/run_top.py --variants a b --length ci --latency 1118``), exact against the model
       on both variants at 1,118 bit times: event 8 cut from frame bit 136 and event 37 from bit
       16 on all 16 lanes with the CRC complemented, and event 22 with the reset from slot 133
       sent whole with a good CRC. With the complement removed from ``tx_frame`` the scenario
       failed on the two cut events, and with the zeroing following the reset into the CRC bytes
       it failed on event 22.
   * - 15
     - On the same ``basic`` stimulus Icarus measured the reference lane at arrival 58 with
       ``half`` 1 and Verilator at arrival 57 with ``half`` 0 (variant A). The PLL model set its
       vco start flag with a blocking assignment on the reference edge on which its vco process
       reads the flag. Icarus ran the assignment first and started the vco on that edge, Verilator
       ran the vco process first and started it one reference edge later. The core clock then met
       the reference edges of the other parity, which moved the crossing phase, the arrival and
       ``half``, and the four-state run checked another clock phase than every Verilator run.
     - major
     - The start flag and the measured reference period are assigned nonblocking in
       ``sim/ecp5/EHXPLLL.v``, so both simulators start the vco on the reference edge after edge
       ``LOCK_CYCLES + ALIGN_EDGE``, where Verilator started it before. No RTL changed. Traces of
       both simulators then give the same clock edges, resets and receiver states to the
       femtosecond over the first 11.7 µs, and the Verilator trace is unchanged.
     - ``make sim-compare`` in ``make release`` runs ``basic`` and both runs of ``word_boundary``
       to the end of start-up in Verilator and Icarus on both variants, and fails on any
       difference in arrival or ``half``. It also builds Verilator with the vco started one
       reference edge early and fails unless ``basic`` then differs. That build gives arrival 58,
       ``half`` 1 and STATUS 01b0 on variant A, the Icarus figures from before the fix. At commit
       e798f5f Icarus gives arrival 57 and ``half`` 0 on ``basic`` in both variants (``make
       fourstate-a``, ``-b``) and on ``word_boundary`` after, as Verilator does. ``word_boundary``
       before still differs (Icarus 57, Verilator 56, ``half`` 0 in both), and every Icarus run of
       variant A reports its lanes locked one status poll later. Both point at the DELAYF model,
       whose delayed assignment takes the input at the end of the delay in Verilator and at its
       start in Icarus, so the two disagree above one bit of delay (taps 84 to 127), which the
       lane scans visit. The check fails on that run and stays in as a listed miss. ``make
       sim-compare`` was not run end to end (variant B ``word_boundary`` and the check's own
       Icarus run of ``basic`` A, which reached its time-out of one hour, are missing).
