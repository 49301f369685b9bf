=============
Design review
=============

Before design work, concrete cases were worked through the plan (rates, buffer depths, clock
crossings, resources and pins) and its budgets were recomputed. Every fault below was shown with a
failing case, and the plan was fixed before the RTL was written. Rows 1 to 9 were found in the
architecture, rows 10 to 13 in the revised plan, and row 14 and the later rows in the full-size
runs, the top-level scenarios, the proofs, the tests of the board test kit, planted faults and
their records. The
last column names the test or run that shows the fix, and says where none exists yet or where it has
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
     - Hold across the clock crossings was never checked, because nextpnr relates no two clocks of
       the design. The core to word captures (settings, handshake requests, phase probe) and the
       word to core captures have their hold edge at the launch edge. A routed path of 0.45 ns into
       the settings synchronizer of a side, with the word clock 0.25 ns behind the core clock and a
       hold time of 0.232 ns, can be taken one word early, and no check of the release flow looked
       at it.
     - major
     - The post-route hook traces the shortest routed path into every flop input that another
       clock reaches, at fast pip delays with the database clock-to-out and logic, and checks its
       slow-routing sum against nextpnr's. The crossing check adds the separation of launch and
       hold edges and the routed clock offset, subtracts the hold time and fails on a negative
       margin. Each hold edge is in :doc:`clock_reset_plan`, and the seed report gives the worst
       margin of each crossing.
     - ``tests/test_crossings.py`` in ``make test-shell``: a path 0.27 ns shorter and a word clock
       0.3 ns later each fail the check, and the hook on a small routed design gives nextpnr's
       minimum at every capture input. ``make pnr VARIANT=b`` at 159c12d: every margin is
       positive, +0.281 and +0.240 ns core to word_left and word_right, +4.502 and +4.450 ns for
       the slot-zero pulse, +0.655 and +0.704 ns word to core. The core to word margins are below
       the lag that the phase check accepts, so they rest on the routed clock offset. Variant A
       and the other seeds have not been run with the check.
   * - 16
     - A phase step of half a bit inside a frame (at frame bit 200, in cell 25) leaves that frame's
       marker good, so the lane stays LOCKED and its cells 0 to 46 are delivered before the CRC
       fails. The cells after the step are sampled in the eye closure and enter the sort with
       wrong energies, so the bins that they feed differ from the undisturbed event (on output
       lanes 5 and 6 for input lane 5 of variant A), and the event carries ``crc_error``.
     - minor
     - None in the design. A CRC failure is known only at the frame end, after the cells have
       entered the sort, so the rule of :doc:`specification` stands: the event carries
       ``crc_error``, the lane is masked from the next event until it has sent ``GOOD_FRAMES``
       good frames, and the downstream board must treat an event with ``crc_error`` as suspect.
     - Top-level scenario ``lane_phase_jump_mid_frame`` (steps of 0.5 and 0.6 bit at frame bit 200
       on lane 5 and on lane 23 of A or 21 of B) passes on both variants at commit ee4f133, with
       the bins fed by the lane's cells from the step on left free in that event and every other
       bin exact. Compared in full, the event fails in the status and in the payload of output
       lanes 5 and 6 only. Relock times beside the bound in ``runs/lost_lanes.md``.
   * - 17
     - Three ``SPY_CONTROL`` start writes, each cut short after its issuing edge and issued 1.70 µs
       after the one before at 25 MHz, so the second and third reach each side during a capture.
       A ``SPY_CONTROL`` read at the earliest time after the third returns 0003 while the second
       capture is still stored and a third waits, and a host that then reads the buffer can get
       words of two captures. The flag compares the parity of the synchronized done toggle with
       the start toggle, and every second command brings the start toggle back to the value of
       the last finished capture. The flag reads finished from each re-arming command to the end
       of the running capture. After a single re-arm that is about 0.5 µs, which ends before the
       earliest read can sample it.
     - minor
     - The spy buffer keeps the flag in a core flop that is cleared in the cycle in which the start
       toggle changes and set only when the synchronized done toggle changes to the value of the
       start toggle (``rtl/shell/spy_buffer.sv``, d62250b). The shell was placed again for the
       later change (row 23), so the fix went in with it.
     - Top-level scenario ``spy_rearm`` (one and two re-arming writes) failed on both variants at
       commit ee4f133: the bridge saw the flag set 2 and 3 times instead of once, and the port
       read after the third write returned 0003. With the fix, ``spy_rearm_once``,
       ``spy_rearm_twice`` and the three ``spy_capture`` runs pass on both variants in the CI run
       at 1fb6258. The deferred capture itself is as :doc:`interface` states, 257 words after the
       one before, read back and placed in the serial stream. ``runs/spy_rearm.md``.
   * - 18
     - The cells of a lane carry the marker pattern one word further on in every frame. Without a
       frame phase the receiver takes the pattern as a candidate, finds its CRC bad a frame later
       and then finds the same pattern in the next word, up to 83 frames in a row. HUNT gave up
       after 8 frames and an acquisition tap after 4, so every attempt that started ahead of the
       pattern timed out, and nothing bounded how many did. The pattern in every cell byte costs
       up to 42 frames per search the same way. The relock bound of 6,170 words held only for
       cells without the pattern.
     - major
     - After a failed candidate the search resumes in the next word and moves through the frame in
       one direction. The time-out ends an attempt only after the search has covered all 96 word
       positions and the first one again, so a good tap always finds the true marker, and an
       attempt with at most 2 false candidates (6 in HUNT) ends at its time-out. The bound for
       any cell data is 32,582 words after a loss of lock and 23,255 after a lane reset. Cells
       that carry a whole false frame in every event have no bound, as the specification states.
       The receiver grows by 33 LUT4s and 8 flip-flops and meets 184 to 198 MHz out of context
       (``runs/link_rx_ooc.md``).
     - ``tb_link_rx`` in ``make test-rx`` at 72d576d: the pattern in every cell byte and drifting
       a word per frame, after a lane reset with the closure at tap 0 and after a loss of lock at
       a good tap and into the closure, longest 8,751 words. With the word skip removed the
       fixed-pattern cases after a loss of lock never relock and the bench fails. The receiver of
       10f0f4c also relocked in these cases, because some of its attempts started behind the
       pattern, so no case here shows the old failure itself. Top-level scenario
       ``lane_marker_relock`` (pattern in every byte and drifting, step of half a bit into the
       closure and of 0.6 bit) passes on both variants in ``make test-top`` at 72d576d, longest
       relock 8,462 words against 32,582, every other lane exact and the latency at 1,118 bit
       times. The receiver of 10f0f4c also passed it on variant A (5,102 to 5,582 words).
   * - 19
     - The DELAYF model delayed each edge with an intra-assignment delay. Verilator suspends that
       process for the delay and drops every edge that arrives meanwhile, so from tap 84 (more
       than one bit) a pulse train lost edges and those taps were judged bad. No lane's best run
       reached the top of the sweep, and the eye-scan paths above one bit of delay (a best run
       ending at tap 120, the lower edge refined alone, a chosen tap above 83) never ran. The pass
       over the halfway taps needs a sweep from tap 0 to tap 120 in one run, which a sweep of
       3,000 ps against a 2,083 ps bit cannot give, so it can never run either.
     - major
     - The model queues every edge with its due time and releases the edges in order, so any
       number up to 8 can be in flight at any tap. The halfway pass needs taps shorter than
       17.4 ps (arithmetic in the eye centering section of :doc:`specification`), and the input
       lane budget already needs at least 24.7 ps a tap, so the pass is removed (a6831d6). Out of
       context the receiver went from 765 to 630 LUT4 positions (``runs/link_rx_ooc.md``).
       ``tb_link_rx_settle`` now moves its data by a bit above its closure, as a delay line
       longer than a bit does, locks at tap 94 after 48 frames and still fails with ``+fault``.
     - ``tb/unit/shell/tb_delayf.sv`` (``make test-delayf``, part of ``make test-shell``) steps
       the tap from 0 to 127 and back with single-bit pulses at 480 Mb/s and checks the level and
       delay of every edge to 0.5 ps in Icarus and Verilator. The old model failed it in Verilator
       on taps 84 to 127 (88 of 257 settings) and passed it in Icarus. Top-level scenario
       ``eye_high`` checks the eye scan of left lane 3 and right lane 16 (best runs from taps 48,
       62 and 54 to tap 120, taps 84, 91 and 87), every frame exact against the model at 1,118
       bit times on both variants at commit 7b50a7c (the relock run of :doc:`specification`).
       With the old model the lanes of variant A chose taps 20 to 27 and the scenario failed. The
       new model moves the reference lane's sampling in ``word_boundary`` (row 12) by a bit
       between input shifts of 2,090 and 2,060 ps, so that scenario now shifts the inputs 2,090
       and 2,020 ps. The halfway pass runs only in the unit tests ``tb_link_rx_settle`` and
       ``tb_rx_chain``, whose lane models do not move the sampling across a closure.
   * - 20
     - A best run that reaches tap 120 keeps tap 120 as its upper edge, because the sweep stops
       there and only the lower edge of such a run is refined. Of two runs of equal length the
       upper one is taken. In the model, the eye of ``eye_high_high_centre`` spans taps 47 to 125
       and the lanes sample at tap 84, 2.3 taps (58 ps) below its middle. An eye that ends at
       tap 127 is sampled up to 3.5 taps (88 ps) low, against the centering error of 1.5 taps
       (38 ps) in the input lane budget of :doc:`timing_budgets`.
     - minor
     - The upper edge of such a run is refined at tap 124 and then 122 or 126, as for any other
       run, by dropping the top-of-range test of the sweep's last step in ``link_rx`` (a6831d6).
       Each edge is then known to 2 taps, and the centering error of 1.5 taps holds for every run.
     - ``eye_high`` checks the chosen tap against the middle of the lane model's eye within
       1.5 taps: runs ``high_centre``, ``top`` and ``ends``, the last with left lanes 3, 4 and 5
       and right lanes 16, 17 and 18 whose eyes end at taps 121, 124 and 127. All pass on both
       variants at 236d640, every frame exact at 1,118 bit times (tap 88 for an eye of taps 50 to
       127). The receiver of cd06d69 fails it on both variants (tap 85). ``tb_link_rx`` checks the
       same three eye ends, and the receiver of cd06d69 fails it at 127.
   * - 21
     - Later change. With each sum placed right after its bin's cells, the sum of B's bin 8 sits at
       container bits 1,752 to 1,765 and crosses into lane 5, whose byte 0 the packer reads in slot
       89 (``SORT_DONE`` + 3), a slot before the sum is valid. Lane 5 sends six bits of the previous
       event's sum beside eight bits of the current one under a good CRC. B's bins 15 and 17 cross
       the same way, and A's bin 18 and B's bins 22 and 25 start in byte 1, read in slot 90. A
       check on the cycle of a field's first bit passes this layout.
     - major
     - The rule is per bit. The earliest payload byte that carries any bit of a sum field is read
       no earlier than ``SORT_DONE`` + ``SUM_LATENCY`` (4), and no sum field crosses a lane
       boundary. Both constants are in ``tpg_timing_pkg``. The generator places each sum at the
       first field boundary after its bin's cells that meets both rules, so B's sums of bins 8, 15
       and 17 move past one cell field and no padding is needed, and it refuses any layout that
       breaks a rule. The generator report gives the tightest sum (0 slots, A bin 18 and B bins 8,
       15, 17, 22 and 25).
     - ``tests/test_mapgen.py``: ``test_sum_in_byte_zero_is_refused``,
       ``test_sum_crossing_a_lane_is_refused``, ``test_naive_sums_layout_is_refused`` (B's bin 8 at
       bits 1,752 to 1,765) and ``test_committed_maps_meet_the_rules``. ``tb_bin_sum`` in ``make
       test-sum`` checks the sum over its whole window and fails with the window one cycle early
       or late. Top-level scenario ``sums_energies``, whose sums change in every bin from event to
       event, exact on both variants (576 frames each) at c331f39, and every other scenario with
       the sums layout in the top-level run.
   * - 22
     - Later change. Seed 4 of variant A at release 1.0 missed ``clk_word_left`` by 0.180 ns on the
       slot-zero pulse, captured near the center and routed 3.85 ns to the left word counter and
       read position beside the output buffers. The sums add about 2,600 LUT4 positions to A, so
       the margin would not come back by itself.
     - major
     - The captured pulse passes one more word flop, meant to sit beside the counter, and
       the reload comes a word later and loads 1, so the count and every output word stay as they
       were. After a word domain reset the output resumes one word later in its frame (frame bit
       60, 56 with ``half``) than before (56, 52), as :doc:`specification` states. Since row 33 this
       holds after power-on only, because a later word domain reset leaves the output running.
     - Top-level scenarios ``word_left_reset``, ``word_right_reset``, ``word_left_first_word``,
       ``word_right_first_word``, ``side_phase`` and ``powerup_edge`` pass on both variants at
       1,118 bit times with the sums RTL (run at ebef5bc). ``make release`` at bbd8a96:
       clk_word_left met on all four seeds of A (123.84 to 133.28 MHz), but on seed 1 the placer
       left the flop 44 columns from the counter, and the pulse is the worst path of that clock
       (+0.257 ns, ``runs/release_bbd8a96.md``). Nothing keeps the flop beside the counter; row 28
       registers the reload.
   * - 23
     - Found in the first place-and-route of the later change. The shell was synthesized in one
       yosys process with the partition and kept as one module. With the shell sources unchanged,
       the sums and the receiver change renamed and remapped 906 of its 2,192 cells (1,079 LUT4s
       against 1,068 in B), because yosys orders cells by a hash state that the partition's
       names change. The locked placement then refused every run. Release 1.0 had the same
       netlist in both variants only because its two partitions left that state alike.
     - major
     - The shell is synthesized in a yosys process of its own (``flow/synth_shell.tcl``) and read
       back as a netlist while the partition is synthesized around it as a box. The netlist of the
       shell is then the same for every partition, and the placement of release 1.0, which
       belonged to its old netlist, was written again from a run of A.
     - The shell netlists of A and B at d62250b are byte-identical, and both differ from the
       netlist of release 1.0 (the shell sources changed only in the spy buffer, row 17). The
       shell check compares every routed run with ``flow/shell_placement.json`` (release record).
   * - 24
     - Found in the same runs. nextpnr's legaliser allows the cell count squared over 8 attempts
       per cell, computed in a 32-bit integer. Above 46,341 cells the product wraps, and when it
       wraps negative nextpnr falls back to 10,000 attempts. Release 1.0 (about 118,000 cells in A)
       wrapped to a positive limit of about 64 million. With the sums both variants wrap negative,
       and every run of A and B failed to legalise an expansion flip-flop after 10,001 attempts,
       B at 77% fill.
     - major
     - ``flow/nextpnr.sh`` switches the limit off (``--placer-heap-cell-placement-timeout 0``). A run
       that cannot legalise then ends at the run time-out of ``make pnr-seeds`` (4 hours) and is
       reported as failed.
     - The run of A that placed the shell and every run of ``make pnr-seeds`` at a4af977 got past
       legalisation; B's seeds 1, 2 and 3 routed and met the sign-off
       (``runs/release_checks_e7796db.md``). Release 1.0's netlist of B on the same tools gave
       145,993,616 attempts per cell, and B at d62250b gave 10,000.
   * - 25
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
   * - 26
     - Found in the release runs of the later change. The run that placed the shell had put the
       constant driver ``$PACKER_VCC`` in the slice of the right gearing reset synchronizer's first
       flip-flop, which took its constant 1 on DI from that driver. The shell lock restores every
       flip-flop's data input of the placed run, but keeps the constant drivers out of the shell
       areas, so that DI could be reached from no LUT, and every run of B failed routing on that
       arc (``Failed to find a route for arc 55 of net $PACKER_VCC_NET``).
     - major
     - The shell lock leaves a flip-flop whose data net is a constant on the input that the packer
       gave it, and restores DI or M only for the other flip-flops. The packer ties the constant
       driver to one flip-flop fed on DI and the placer moves that flip-flop with it, which took the
       same synchronizer flip-flop off its site in seed 3 of A at a4af977. The lock now puts the
       driver on the LUT beside such a shell flip-flop's committed site (``doc/floorplan.rst``).
     - ``make pnr-seeds`` at a4af977: all four seeds of B routed with the shell locked and met
       every clock, the crossing check and the shell check; seed 3 of A failed the shell check on
       that flip-flop (``runs/release_checks_e7796db.md``). With the driver locked, the hook puts
       ``$PACKER_VCC`` at X123/Y7/SLICEA.K0 on the netlist of A and stops on a copy of the file
       that gives that LUT to a shell carry cell. ``make release`` at bbd8a96: all eight runs
       routed, met every clock and passed the shell check (``runs/release_bbd8a96.md``). On a
       trial netlist of A with a changed word timing the packer tied the driver to
       ``shell.power_on_n``, whose LUT holds another shell cell, and the hook stopped every run of
       A. Row 27 removes the cause.
   * - 27
     - Found in the trial of a registered reload (row 22). nextpnr's packer ties its constant driver
       to a flip-flop that takes the constant on DI, and the placer moves that flip-flop with the
       driver. Which flip-flop is picked depends on the whole netlist: in A at bbd8a96 a gearing
       reset synchronizer, whose LUT was free, and on the trial netlist ``shell.power_on_n``, whose
       LUT held a shell cell, so the shell lock stopped every run of A. Any partition change could
       break the locked shell.
     - major
     - No shell flip-flop takes a constant. The first flip-flop of each reset synchronizer takes
       its one from a kept LUT4 of its own (``tie_high``), which the packer pairs with it and which
       is placed with the shell, and ``power_on_n`` is loaded from its count. The hook loses its
       constant-driver cases and stops on a shell flip-flop that takes a packer constant.
       ``scripts/check_shell_constants.py`` checks every synthesized netlist in ``make pack``. The
       shell was placed again with its pins, I/O cells, clock sites and reference route kept.
     - ``tests/test_shell_constants.py``: a shell with its own constant passes, a planted constant
       and a constant through a shell port fail. ``make pack`` on both netlists of fa83f80: none of the 763 shell flip-flops takes a constant. With the shell placed again (``runs/shell_placement_0553d48.md``), the one committed placement locked the shell of both variants on all four seeds in ``make release`` at 0553d48 and of the cells-only layout of A and B at ddb195d, every shell cell on its committed site and every clock met (``runs/release_0553d48.md``), and again on all four seeds of both variants at 0575d7c (``runs/release_0575d7c.md``).
   * - 28
     - The slot-zero pulse register of row 22 still fed the reload and read position logic, so
       clk_word_left of A on the committed seed of release 2.0 passed by +0.257 ns only because of
       where the placer put that register (3.58 ns of routing ahead of the logic).
     - major
     - ``word_timing`` registers the rising edge of the captured pulse into ``reload``, so the long
       route ends in a flop and the count and read position logic start from a local register.
       The outputs are unchanged on every cycle after reset.
     - ``make prove-word-timing``: the module equals the released one by k-induction in yosys (the
       shared falling-edge capture made a rising-edge flop in both copies), and a planted copy
       whose reload is not held in reset fails. ``make release`` at 0553d48: the slot-zero pulse is in no worst word path. The aim of +0.5 ns on every word clock is missed on seeds 1 and 3 of A (clk_word_left +0.126 and +0.420 ns), then limited by the read side's grid-move detection of row 34, which row 36 took out.
   * - 29
     - The divider phase check releases a side while its word clock lags ``clk_core`` by less than
       the core-to-word probe arrival plus the probe flop's setup time, or leads it by less than the
       word-to-core probe arrival plus setup. The partition's core-to-word captures
       (``settings_sync``, the arrival snapshot request) and word-to-core launches (receiver lock
       levels and event toggles, status reset, snapshot acknowledge and data) crossed on coincident
       rising edges with no hold separation. In A, seed 1 of ``make release`` at bbd8a96, the
       shortest word-to-core path of 0.637 ns has a hold margin of -1.203 ns at the accepted lead
       of 1.608 ns (probe arrival 1.008 ns and 0.3 ns assumed on each global tree), and the margin
       is already negative at a lead of 0.41 ns. The crossing check used only the routed offset.
     - major
     - The partition crosses only on the word edges between two core edges. Each side samples a
       core toggle on the falling word edge and derives ``cross_enable``. The first flops of
       ``settings_sync`` and of the snapshot request take data only on enabled edges, and the
       acknowledge, the snapshot data and gated copies of the status reset and of every receiver
       lock level and event toggle change only on them. The hold separation becomes 8.333 ns both
       ways, the setup window stays one word, and no output bit moves in the planned phase. The
       crossing list declares each gated register set, and the check credits 8.333 ns only to
       those cells (a gated launch only when every launching flop in the input's cone is gated)
       and only while the testbench block ``crossing_watch`` exists. The check also takes every
       non-probe hold margin between ``clk_core`` and a word clock at the far end of the accepted
       window (probe arrival at slow routing, setup and tree spread) and fails on a negative one.
       The spy buffers cross on the falling word edge in both directions.
     - ``tests/test_crossings.py``: an ungated lock-level launch (alone, and beside a shorter gated
       one) fails at the accepted lead, a missing ``crossing_watch`` block fails, and a database
       with a DCCA figure and clock delays without setup times stop the check. Top-level run at
       67e9cb6 (``run_top.py --selftest --variants a b --length ci --latency 1118``): every run of
       both variants passed, ``crossing_watch`` checked every word edge of both sides after
       release, ``side_phase`` releases a right word clock 521 ps behind with every frame exact
       and refuses one 781 ps behind with ``PHASE_STATUS`` = 0x18A1, and a planted enable forced
       high fails on the assertion. ``make release`` at 0553d48 with the crossing list of 5f7c395, all four seeds of both variants: every hold margin at the far end of the accepted window positive, gated crossings +7.21 ns or more, falling-edge crossings +2.86 ns or more, and the same in ``make release`` at 0575d7c (+7.212 and +2.868 ns). The ungated partition of fb2cf52 fails the same check in the shell-placing runs (-1.11 to -1.17 ns, ``runs/shell_placement_0553d48.md``).
   * - 30
     - Found in the per-unit accounting of the sort networks. The group sort takes its group from
       a window of P cycles that slides by one cycle, so the compare-exchanges that order a cycle's
       own keys ran again in each of the P windows on the same keys, 41 compare-exchanges in A at
       cd06d69, and one more in each group sort of width 3 or 4 never changed a kept output. The
       sort units of A took 36,573 LUT4 positions out of context, against 21,600 in the customer's
       estimate and 32,160 in the generator's model, which matches the networks to the LUT and
       leaves out the sum logic (4,376).
     - minor
     - A block sort orders each cycle's keys once ahead of the delay chain, the group sort starts
       at the Batcher round that merges blocks, and the delay chain is shortened by the block
       sort's stages, so the sort latency is unchanged. The generator leaves out a group-sort
       compare-exchange that changes no kept output on any 0/1 input with sorted blocks. Every
       output bit is unchanged, and nothing was cut to meet the estimate, which the sort units
       still exceed (34,721 in A).
     - ``make equiv-sort``: the unit proven equal in yosys to that of cd06d69 for the
       configurations (variant, W, K, P) a 2,6,2, a 1,12,3, b 2,21,3 and a 4,21,3 on 14-bit keys,
       and a 3,20,3, a 3,21,3 and a 4,21,3 on 0/1 keys (the 14-bit proof of width 3 did not end
       in 19 minutes); packages with a compare-exchange left out of every group sort fail it.
       ``make test-sort``, ``make test-sum``, ``make ooc-sort`` (seeds 1 and 2), ``make sort-cost``
       and ``make synth-partition`` in ``runs/sort_network_cost.md``.
   * - 31
     - After a loss of lock the old tap passes only some frames, for example one frame in three
       with GOOD_FRAMES = 3 (lane 5 after a 0.6-bit step, old tap 42). HUNT finds a good frame,
       probation fails before three good frames in a row, and the failed frame neither ends
       probation nor counts toward a rescan, so the lane stays in probation for good and is never
       delivered again.
     - major
     - The second failed frame in probation since the lane left SCAN or LOCKED sends it to the scan
       from tap 0, as the HUNT time-out does (236d640, one flip-flop and about 19 LUT4s). The relock
       bound with a marginal old tap is 7,130 words (GOOD_FRAMES = 2, 288 more for each further
       good frame), 42,090 for any cell data.
     - ``lane_marginal_tap`` (testbench ``marginal`` action: a cell bit of every third frame
       flipped while the delay line is at taps 34 to 48): at 236d640 the lane relocks in 5,582
       (A) and 4,814 (B) words against 7,418, every other lane exact, 1,118 bit times. The
       receiver of cd06d69 fails it on both variants.
   * - 32
     - The relock bound counts two frames for a judged tap reached by a move of up to 39 taps and
       three up to 87 taps. No scenario moved the delay line by 39 taps, or by the longest move of
       the scan, to a judged tap.
     - minor
     - None needed in the RTL. The scan moves at most 82 taps to a judged tap and 41 to the
       chosen tap, so no judged tap takes four frames (:doc:`specification`).
     - ``lane_reset_brackets`` at 236d640: ``bracket_39`` (39-tap move to tap 89) and
       ``bracket_87`` (82-tap move from tap 86 to tap 4) relock in 4,415 and 4,607 words (A and B)
       and 4,415 and 4,415 words against 5,391. With a bound of 4,414 words ``bracket_39`` of A
       fails. With the IDDRX2F window of row 41 the two moves are 33 and 66 taps (row 42).
   * - 33
     - A host reset of word_left or word_right while a frame is on the wire. The domain's output
       lanes sent zeros from the reset and resumed at frame bit 60 (56 with ``half``) of a frame
       after the first slot-zero pulse. The resumed frame keeps its CRC, so it passes the
       downstream check whenever its zeroed head is a multiple of the CRC polynomial, and the frame
       cut at the assertion passes whenever the CRC register is zero at the cut.
     - major
     - The word counter and output read side of a domain take the domain reset only up to its
       first release after a core power-on reset (``output_started``). A host reset of a domain
       resets its receivers and arrival snapshot only, and the output lanes keep sending whole
       frames on the same grid and latency.
     - ``word_reset_partial`` (left and right): the scenario makes the resumed frame of an output
       lane a multiple of the polynomial, and the testbench counts frames that differ from the
       expected frame and pass the CRC. The old RTL fails it on A (``PARTIAL 1``, lanes 2 and 8,
       event 185; B not run on the old RTL). The fixed RTL passes on both variants (5ddc32f, and
       the CI set of the top level at ed2cdcc). In ``make test`` on a clean clone of fa83f80 both runs pass on both variants.
   * - 34
     - A resync jump that moves slot zero restarts the core's frame sequence at the new load slot,
       before the word counter reloads when the new slot is 1 to 39, so the frame on the wire mixes
       bytes of two frames and then jumps. Nothing marked it.
     - major
     - At a jump the frame in progress runs to its end with a zero payload from byte 10 and its
       CRC complemented, header loads are ignored until it ends, and ``regrid`` is set. Each output
       read side takes ``regrid``, a reload that moves its read position or a change of ``half``
       as a grid move, sends the frame on the wire to its end on its own count, then zeros up to
       the first frame start of the new grid. Only blank frames are left unsent.
     - ``grid_move`` (load slot 10, output 20 words earlier, and load slot 46, 4 words later): the
       frame cut by the jump must be whole or carry its complemented CRC, and every frame of
       either grid that passes the CRC during the move must be blank. The old RTL fails it on A
       (event 176 neither whole nor marked on all 16 lanes), and the fixed RTL passes on both
       variants (5ddc32f). ``tb_frame_equivalence`` checks the frame builder's rules from each jump
       to the next load it takes. A move of ``half`` alone is in row 37.
   * - 35
     - What a ``SPY_DATA`` read during a capture returns and what a start command in the last word
       of a capture does were not specified, and no capture ran while delay lines moved.
     - minor
     - Specified from the RTL in :doc:`interface` (concurrent requests). The RTL is unchanged.
     - ``spy_during`` (a word already stored reads as the running capture's, one not yet stored as
       the earlier capture's), ``spy_rearm_last_word`` (a start reaching each side in the word that
       stores word 255 is held, and the next capture starts 257 words after the first),
       ``spy_rearm_after_end`` (one core cycle later: not held, 258 words) and
       ``spy_capture_moving_taps`` (the left delay lines walk from tap 30 to 3 during a capture),
       passing on A at 4c9e93a, ``spy_capture`` on B. In ``make test`` on a clean clone of fa83f80 they pass on both variants.
   * - 36
     - The grid-move detection of row 34 took the next word count (increment, reload multiplexer
       and a modulo subtraction) ahead of its compare with the continued read position, so it
       became the worst path of a word clock in each of the eight runs at 0553d48 (8.21 ns, +0.126 ns on
       clk_word_left of A seed 1) and missed the aim of +0.5 ns on every word clock.
     - major
     - ``read_pointer`` keeps the counting targets of both halves in registers loaded from the
       count, and tells a grid move from the reload, the count and ``half`` of this word and the
       last. The position and holding outputs are unchanged on every cycle after reset.
     - ``make prove-read-pointer`` at 0575d7c: equal to the released read side by k-induction in
       yosys, both driven by one ``word_timing``, with ``half`` and ``regrid`` free on every word; a
       planted copy that ignores a change of ``half`` gives a counterexample. Since row 37 the
       comparison with the released read side is ``make prove-read-side-released``. ``make
       release`` at 0575d7c: every word clock of the eight runs +0.653 ns or more, the read side in
       no worst path of A (runs/release_0575d7c.md).
   * - 37
     - A resync that changes ``half`` alone had never been simulated. From ``half`` 0 to 1 each
       output lane finished the frame on the wire whole but started again one frame after the next
       frame start of the new position (388 zero bits instead of 4), so one more blank frame was
       left unsent than the specification states. The hold that ``read_pointer`` set in the last
       word of the old frame was released only when the read target next reached 0, which it
       already was in that word. A single zero word also needed the output buffers to blank one
       word without dropping the read of the next, which their registered read-valid flag did not
       allow. The released read side and the proof reference of row 36 had the same hold.
     - minor
     - ``read_pointer`` holds the output buffers up to and including the first word at position 0
       seen with ``regrid`` low and no further move, so the hold ends on the position register
       instead of the next target (71e5b27, completed by row 38). ``out_buffer`` takes the hold as
       a separate ``blank`` input that zeros the word but keeps its read, and its read-valid flag
       follows ``count_valid`` alone. A move from 0 to 1 then sends 4 zero bits and resumes with
       the blank frame of the next event on the new grid. Every other move sends what it sent
       before, because the position 0 word that the old read-valid flag blanked is now blanked by
       the hold.
     - ``half_move`` (both directions, by ``REF_LANE`` and by ``XING_TRIM`` with ``SLOT_OFFSET``),
       with a testbench assertion on the slot counter's load and ``half``: all four runs pass on
       both variants in the CI and long forms at 51d8c0a (event 178 whole on the old grid, 4 zero
       bits, 179 and 180 whole on the new grid, on all 16 lanes), and the whole CI set of the top
       level passes with 1,118 bit times on all 130 latency runs (runs/half_move.md).
       ``half_move_word_reset`` (either word domain held in reset across the move),
       ``half_move_side_phase`` (right word clock 521 ps behind) and ``half_move_regrid`` (slot
       zero and ``half`` moved at once, loads of slot 47 and 1) pass on both variants with the
       four ``half_move`` runs in the CI form at 8e805c9 (``run_top.py --tests half_move
       half_move_regrid half_move_word_reset half_move_side_phase``, 30 runs, no listed miss,
       1,118 bit times on all 30 latency runs), every move from 0 to 1 with 4 zero bits
       (runs/half_move_cases.md). ``make prove-read-pointer`` proves ``read_pointer`` and one
       ``out_buffer`` equal to a reference read side with the new hold and blank rule, and the old
       hold rule and a blank that drops the next read each give a counterexample. ``make
       prove-read-side-released`` proves the pair equal to the read side of release 2.1 outside
       the two changed cases (a hold beginning where the target is position 0, ``regrid``
       changing at a held position 0). A ``read_pointer`` copy that ignores the half change failed
       all four ``half_move`` runs at a76b3dd and gives a counterexample to both proofs.
   * - 38
     - Found by ``make prove-read-side-released``. The hold of row 37 as first written (71e5b27)
       ended at the first position 0 seen with ``regrid`` low. A reload that moves the count or a
       change of ``half`` landing in that last held word would have resumed the output at the new
       target in mid-frame, without a mark, where the released read side held again. No scenario
       makes this case, and the top-level runs passed with it.
     - major
     - The hold also stays on when a move is seen in the word at position 0 that would end it
       (51d8c0a), so the output waits for the next frame start of the new position.
     - ``make prove-read-pointer``: the copy of 71e5b27 gives a counterexample at length 7.
       ``make prove-read-side-released`` proves the fixed pair at induction length 3 (95385ef) and
       leaves the copy of 71e5b27 undecided at length 12 (runs/half_move.md). Both proofs pass at
       8e805c9. The case itself is not simulated.
   * - 39
     - A resync issued while the host holds a word domain in reset landed five events early when
       the request level of the arrival handshake was odd at the reset (one more measure or resync
       since power-on than the start-up's one of each). ``sync_snapshot`` cleared its acknowledge
       in the domain reset, so the next request toggled back to the cleared level and the core
       read the domain as answered at once, with every lane invalid. A second measure in one reset
       read as answered at either level, because the core toggled its request back after the
       time-out. ``half_move_word_reset_right_fall_after_measure`` loaded slot 47 of event 174
       instead of 179 on both variants.
     - minor
     - The snapshot's handshake is cleared only by its domain's copy of the core power-on reset,
       and the domain's status reset only holds it, with no answer and its level kept. The core
       toggles a side's request only when that side has answered the last one, so a request left
       pending by the time-out is waited on again (c4ed01c). Every measure and resync during a
       word domain reset ends at the 255-cycle time-out, and a command still waiting at the
       release ends with the domain's answer, as the Measure section of :doc:`specification`
       states.
     - ``half_move_word_reset_right_fall_after_measure`` passes on both variants at c4ed01c (load
       4.2 words from its nominal slot 47 of event 179), and the files from before the fix fail it
       again. ``tb_event_timing`` in ``make test-rx`` (measures in a right reset at both request
       levels, two in one reset, a reset one word after the command) fails with either old half.
       ``make prove-snapshot`` proves the handshake by k-induction against a model of the core as
       requester, and a snapshot that clears its acknowledge in reset and a requester that toggles
       on every command each give a stale answer. Either half alone makes the top-level run pass,
       so only the unit bench and the proof tell them apart (runs/half_move_cases.md).
   * - 40
     - The Resync section of :doc:`specification` says that after a load before ``READ_START``
       the first event of the new grid is sent with its data. After a load of slot 1 to 8 the read
       side resumes at the first slot 0 of the new grid, and the frame sent there is that of the
       stretched last event of the old grid. That event read the next reference frame and seeded
       the crossing number, but it was in the pipeline at the jump, so its frame is blank. The
       ``earlier`` runs of ``half_move_regrid``, first written from the sentence, expected that
       frame with data and failed on both variants (first wrong bit 12, the status nibble, on all
       16 lanes).
     - minor
     - None in the RTL, which follows the rule that the events in the pipeline at the jump are
       sent ``blank``. The scenario expects the blank frame, and the Resync section names the first
       frame sent after a load of slot 1 to 8 (blank) and the first with data (the event after it).
     - ``half_move_regrid_rise_earlier`` and ``half_move_regrid_fall_earlier`` pass on both
       variants in the CI and long forms at 674a22a (runs/half_move_cases.md).
   * - 41
     - The input lane budget assumed a 200 ps sampling window for the IDDRX2F, and its model used
       60 ps of setup and 60 ps of hold. The speed 8 Trellis database gives DI a setup of 284 ps
       and a hold of 98 ps against the rising ECLK edge (``IOLOGIC:MODE=IDDRX2F``), 382 ps in all,
       so the margin on each side of the sampling point is 207 ps, not 298 ps.
     - major
     - The budget takes both figures from the database and derives the margin again, with the
       sampling edge 93 ps after the middle of the data eye (10ce276). The model uses the same
       figures on both ECLK edges (cdaa60f), which makes an eye 68 taps. The gearing testbench
       takes its eye of 68.1 taps from the model's parameters, ``eye_high`` places its lanes by
       closure and derives each expected tap from the model (5ea5927), and ``word_boundary``
       shifts its inputs 2,160 and 2,240 ps, either side of the step between 2,190 and 2,210 ps.
     - :doc:`timing_budgets`. ``tb_gearing`` in ``make test-shell`` passes at ae78fd2, and a
       model copy whose hold check used the setup time fails it. With the old expectations
       ``eye_high`` failed on both variants (tap 83 chosen, 85 to 87 expected). Every eye,
       centering, lost-lane, ``word_boundary``, window edge and drift run passes on both variants
       in the CI and long forms at dd615e6, with 1,118 bit times on every latency run
       (runs/iddr_window.md). The database has no figure for the falling ECLK edge, which is taken
       equal to the rising one.
   * - 42
     - With the window of row 41 the closure is 15.3 taps wide. It covers both acquisition taps 0
       and 8 for a closure between taps 4.1 and 11.4 (1.7 and 13.8 with 60 ps of jitter), so
       acquisition fails twice, where the derivation of the relock bounds allows one failure (a
       closure under 8 taps). Lane resets with such closures relock in 5,183 to 5,375 words
       against 5,391 with the committed model, and in up to 5,567 words with the model's earlier
       draw inside the window (95d396f). With a 68-tap eye ``lane_reset_brackets`` no longer
       reaches the 39-tap and 82-tap moves of row 32 (33 and 66 taps).
     - major
     - None yet. The lane reset, loss-of-lock and marginal-tap bounds must be derived again for a
       closure wider than 8 taps (up to three failed acquisitions with 60 ps of jitter), or the
       acquisition taps must be spaced beyond the closure, which changes ``link_rx``. Listed in
       the known issues of the README.
     - ``lane_reset_relock``, ``lane_reset_relock_right`` and ``lane_reset_brackets_bracket_87``
       pass on both variants in the CI and long forms at dd615e6, at least 16 words inside the
       bound. With the draw of 95d396f four of these runs were over it by up to 176 words
       (runs/iddr_window.md).
   * - 43
     - The IDDRX2F model drew ``$random`` for a data edge inside its setup or hold window, which
       Icarus and Verilator draw differently, so a run that hits the window could differ between
       the simulators. A hash of a count of ECLK events (cdaa60f) still differed in 56 of 152
       drawn bits, because Icarus sees the initial value of ECLK as an event.
     - minor
     - The drawn bit is a hash of the time of its sampling edge (dd615e6), the same in both
       simulators whichever process runs first.
     - ``make test-iddr-window`` in ``make test-shell`` sweeps data edges from 400 ps before to
       200 ps after the sampling edge in both simulators: all 152 drawn bits are equal (again at
       8e805c9), the ``$random`` model differs in 78 and the count model in 56. ``make
       sim-compare`` passed on both variants at dd615e6 and caught the planted early vco
       (runs/iddr_window.md).
   * - 44
     - With the window of row 41 the 0.6-bit steps of ``lane_phase_jump``, its right and
       mid-frame forms, ``lane_marker_relock`` and ``lane_marginal_tap`` left the old tap less
       than a tap from the new closure's window, inside the lane's 60 ps of jitter. Every run meant
       to relock in HUNT at the old tap scanned again (4,622 to 5,102 words), so that path went
       untested.
     - minor
     - Steps of 0.7 bit, which leave the old tap about 9 taps from the window (c9ecbd5).
     - The same scenarios relock in HUNT at the old tap again (302 to 494 words) on both variants
       in the CI and long forms at dd615e6, and ``lane_marginal_tap`` leaves tap 39 from
       probation for tap 72 (runs/iddr_window.md).
   * - 45
     - nextpnr gives the I/O buffer cell no delay, so the LVCMOS33 buffers of the SPI pins were in
       no budget figure. With the database's 0.970 ns from pad to PADDI and 2.193 ns from PADDO to
       pad, the MOSI and CS_N setup margin is 5.5 ns (6.5 ns before) and the MISO margin at the
       host 4.5 ns (7.7 ns before).
     - minor
     - Buffer rows in the SPI budget of :doc:`timing_budgets` (10ce276). The insertion delay of
       SCK beyond its input buffer is still in no figure, because the database has no global
       clock network.
     - None. The budget is arithmetic on the database and on routed figures of
       ``runs/pnr_a_seed1.md``, and no check reads it.
   * - 46
     - The crossing list named synthesized cells. Synthesis named the second power-on flop of each
       side after the LUT it feeds (``output_started_LUT4_*_Z_TRELLIS_FF_Q``) and the gated event
       toggles after the ``sync_toggle`` input they drive, so a partition change that moved such a
       name failed only the routed crossing check, after place and route (release candidate at
       0553d48).
     - major
     - Every synchronizer stage and every gated or held launch carries ``crossing = "capture"`` or
       ``"launch"`` on its ``always_ff`` block, which synthesis copies onto each of its
       flip-flops (e552146). ``flow/crossings.yaml`` names registers by their RTL nets, and
       ``scripts/crossing_netlist.py`` checks every register that a register of another clock
       reaches on the synthesized netlist of each variant in ``make pack`` (432c442). The routed
       check accepts a capture cell only where the netlist check does.
     - ``tests/test_crossing_netlist.py`` in ``make test-shell``: an unmarked crossing, a
       ``sync_bit`` copy without its mark, a netlist with its launch marks deleted, a pair moved
       to the other edge and a missing, cut or untraceable netlist each fail, and the routed check
       of the same small design stops on relabelled marks and on a routed flip-flop missing from
       the netlist. ``make pack`` passes on both variants at e552146 (7.8 s for A), and the
       netlist of release 2.1, which has no marks, fails with 527 problems. The marked netlists
       equal those of release 2.1 apart from source locations and marks, and the eight routed runs
       of release 2.1 give the same verdict, capture cells and gated inputs with the new check
       (runs/crossing_listing.md). No place and route of the marked netlists has run.
   * - 47
     - The model restarted the good-frame count on a failed frame in probation and went to HUNT on
       a lost marker, while the receiver scans again from tap 0 on the second failed frame in
       probation (row 31). When a CRC error ends the lock of lane 5 at event 180 and two more
       frames fail in probation (by CRC at events 182 and 184, or by lost markers at 181 and 183),
       the model delivered the lane from the third frame after the second failure. Every frame of
       events 187 to 205 (186 to 204) and the ``MASKED_EVENTS`` read during the scan differed from
       the receiver.
     - major
     - The model counts the failed frames in probation since the last scan or lock as ``link_rx``
       does, and the second one sends the lane to SCAN for 19 frames, the fewest in which the scan
       judges its 19 taps, and then to HUNT (ecc6d61). A lock, or 8 frames of HUNT without a good
       frame, clears the count. The scan after a reset or a HUNT time-out stays folded into HUNT,
       and the testbench compares such a relock in a relock window.
     - ``probation_rescan`` (``crc`` and ``marker``) passes on both variants in the CI and long
       forms at f3b6319 with no event differing, relocking in 4,142 to 4,526 words against 7,130,
       and the old model fails all four CI runs. ``tests/test_model_rescan.py`` (11 tests, 9 of
       which fail on the old model). The scenario files of every other run are unchanged
       (runs/probation_rescan.md).
   * - 48
     - The power-on releases of the SPI slave (``power_on_n``, asynchronous to SCK) and of the
       bridge (``rst_shell_n``) had never been exercised at their first cycle, so the bridge's
       answers to a request in its last reset cycle (8'h00) and in its release cycle (served) were
       not shown.
     - minor
     - None in the RTL. :doc:`interface` gives the first cycles after both releases, the first
       rising SCK edge 20 ns after ``power_on_n`` (the bound of the release path) and the
       bridge's rule.
     - ``power_on_port`` (seven runs a variant, two of them planted runs that must fail) passes on
       both variants at c25b637, with a transfer from the SPI slave's first SCK cycle and
       requests in the bridge's last reset cycle, its release cycle and the cycle after, each
       asserted at the design. A ``spi_slave`` copy that loses the first two SCK edges and a
       ``reg_bridge`` copy one cycle late inside fail it (runs/spi_first_cycle.md).
   * - 49
     - A read in progress when ``power_on_n`` rises, with its cycle 15 before the release and its
       cycle 39 after it, is issued as a write of its data field to address 0x0000, because
       ``power_on_n`` resets the SPI slave's header registers while only CS_N clears its bit
       counter. With the bridge out of reset it is answered 8'h02 with zero data, which
       :doc:`interface` does not allow for a shell register.
     - minor
     - None, because a fix changes the shell, whose placement is locked (clearing the bit counter
       on ``power_on_n`` too, or refusing a transfer whose CS_N fell before the release). With the
       reference running from configuration no transfer can reach the case, since cycle 15 comes
       at least 600 ns after configuration and the release at 400 ns. It needs a reference that
       starts more than about 200 ns after configuration and a left PLL locked by cycle 39. The
       write lands on the read-only ``ID`` while the core datapath is in reset.
     - Traced once on variant A with the reference started 30 periods late (``+ref_delay=30``) in
       a testbench copy that is not committed (runs/spi_first_cycle.md). No committed run makes
       the case.
   * - 50
     - With ``slot_offset`` other than 0 the board test kit's vector writer accepted lane start
       offsets near the edges of its range (-16 - 8 ``SLOT_OFFSET`` to 84 - 8 ``SLOT_OFFSET``
       bits) but expected the lane masked in every event, because the model was given each lane's
       arrival without the reference lane's place in the window (2 ``SLOT_OFFSET`` words). With
       ``slot_offset: 3`` a lane at -40 bits was expected with ``lane_masked`` in every event.
     - major
     - The model is given the arrival 1 + 2 ``SLOT_OFFSET`` + floor(offset / 4) words after slot
       zero (ccc7ee6), so the accepted offsets fall in words -3 to 22 of the -4 to 24 window at
       every ``SLOT_OFFSET``.
     - ``test_accepted_offsets_are_not_masked`` and ``test_offset_range_follows_slot_offset`` in
       ``make test-kit``, for ``SLOT_OFFSET`` -2, 0, 3 and 9 (both ends unmasked, 1 and 4 bits
       outside refused). The old arrival fails 5 of the 6.
   * - 51
     - A refused event description exited with status 2 but with a message that named neither the
       file nor the line, a YAML syntax error named a line of ``<unicode string>``, and a key given
       twice was accepted with its last value. Two refusals of the comparer named only lanes, and
       the spy decoder left an output folder behind for a refused word file.
     - minor
     - Every refusal of the vector writer reads ``vectors: error: FILE:LINE: ...`` from the YAML
       node marks, and a repeated key is refused (2815b91). The comparer names the file in both
       refusals, and the spy decoder creates its output only after the word file is read
       (f54cfee).
     - ``test_vectors_refusal_names_file`` (five cases with their lines) and
       ``test_vectors_refuses_description`` (ten cases, ``repeated_key`` accepted before the fix)
       in ``make test-kit``. The test of refused spy files fails 4 of 4 without the change.
   * - 52
     - After a lost alignment the vector writer sends 14 settle frames (90 after 7 or more absent
       frames) whatever ``GOOD_FRAMES`` is. The model relocks on the first settle frame and then
       needs ``GOOD_FRAMES`` frames of probation, so with ``good_frames: 15`` and lane 5 absent in
       event 2, event 17 is expected with ``lane_masked`` under a full care mask. The receiver
       relocks later than the model, so with ``GOOD_FRAMES`` near 12 or more the first events after
       the settle frames can differ from a board in ``lane_masked`` and in the lane's cells.
     - minor
     - The default settle is 12 + ``GOOD_FRAMES`` frames (88 + ``GOOD_FRAMES`` after 7 or more
       absent frames in a row). HUNT at the old tap delivers the lane from the loss event + 7 +
       ``GOOD_FRAMES`` at the latest, so 6 frames are to spare, and the scan after a long outage
       relocks within 6,170 words at ``GOOD_FRAMES`` 2 plus one event per further good frame
       (69c9886). Vectors at ``GOOD_FRAMES`` 2 are unchanged. A shorter ``settle`` given in a
       description is still taken as given.
     - ``test_settle_follows_good_frames`` (``GOOD_FRAMES`` 1, 2, 5 and 15 with absent, no_marker and
       slip frames) and ``test_settle_at_good_frames_15``, where the former 14 frames give event 17
       masked under a full care mask. On the RTL only at ``GOOD_FRAMES`` 2.
   * - 53
     - An output lane that sends no frame for one frame period (line at 0) is reported by the
       kit's comparer as one different frame, because its missing class covers only events that
       the capture does not hold. A frame deleted from a capture gives 8 different frames and a
       skew of 384 bit times. Both fail, but the reason can mislead at bring-up.
     - minor
     - A frame period in which the line stays at one level, with neither a good nor a complemented
       CRC, is a missing frame, and the event count follows the crossing numbers, so the events
       of deleted frames are missing and later frames keep their time (2f9b3c6, 2b4d7b2, 976aa8e).
       The reason names the events and the report lists them in ``missing_events``. A loss of more
       than 8 frames in one place is not followed.
     - ``planted-missing_frame`` and ``planted-deleted_frame`` in ``make test-kit-top`` give
       ``1 missing frames (event 8)`` on both variants at 976aa8e; seven comparer tests of
       ``make test-kit`` fail on the former comparer (runs/test_kit.md).
   * - 54
     - The Fixed latency section stated 1,118 bit times with the reference lane's first bit 1.5 bit
       times after a reference rising edge, and the kit chapter took that phase for
       ``latency_bits``. Every top-level run puts that bit 7.25 bit times after a rising edge (1.25
       after a falling edge). With the behavioural models the latency counted from that bit is
       1,125 - *t* bit times above the receiver's sampling step at *t* = 6.2 bit times and 12 less
       below it, so at 1.5 bit times a board runs about 1,111.5 bit times, not 1,118.
     - minor
     - The Fixed latency section states the phase of the testbench, and a new section, Latency
       against input phase, gives the latency against the phase with a table of runs; the kit
       chapter says where ``latency_bits`` holds. The RTL is unchanged.
     - ``latency_phase`` (8 runs a variant, input moved by -7 to +4 bit times, one with the other
       PLL lock parity): 1,106 bit times from the unmoved first bit below the step and 1,118 above
       it on both variants at b5a7561, arrival and ``XING_TRIM`` as tabulated.
   * - 55
     - After a counter clear a lane that reports in every event lost one report after the clear
       in most trials (6 counted of 7 window errors on six lanes in ``counter_clear``). The pending
       increment of each counter saturated at 3, and after a clear a counter is drained up to
       128 + 95 core cycles after the command, in which a lane that reports once an event reports
       4 or 5 times.
     - major
     - The pending increment of each counter saturates at 7 (``control_regs.sv``); a counter holds
       at most 5 reports after a clear. The interface states when a held report is added.
     - ``counter_clear`` (six lanes 26 to 31 words late, window errors and masked events read
       exactly after each clear) passes on both variants; with the former ``control_regs.sv`` all
       12 reads are one short on A (runs/counter_clear.md).
   * - 56
     - The crossing list bounded the ``ref_toggle`` path (falling reference edge to the first
       ``ref_sync`` flop) at 15 ns, while its budget allows 1.667 ns (4.167 ns to the nearest core
       edge less 2.0 ns of core clock insertion and 0.5 ns of jitter). A routed 5 ns path passed
       and can move the crossing phase from 2 to 0, and with it slot zero and every output lane by
       one word, so the latency could differ between variants, seeds or power-ups. No release
       record reported the path.
     - major
     - The bound is 1.667 ns, the floorplan binds the first ``ref_sync`` flop to X60/Y11, under
       the toggle flop at X60/Y9, and the seed report gives the routed path of every run.
     - ``make pnr-seeds`` at 719cb4a: 0.927 ns on all eight runs, in the new column of the seed report
       (runs/release_719cb4a.md); ``test_reported_crossing_without_figure_fails`` in ``make test``.
   * - 57
     - The crossing list bounded the falling SCK edge to ``spi_miso`` at 10 ns, but the budget's
       own terms (SCK board delay and input buffer, MISO buffer and board delay, host setup)
       leave 9.837 ns of the 20 ns half period before the SCK insertion delay, so a routed 9.9 ns
       passed and left the host -0.063 ns at 25 MHz.
     - minor
     - The bound is 7.837 ns, the 9.837 ns less 2.0 ns of SCK insertion delay (assumed, as for
       the core clock), and the seed report gives the routed path of every run.
     - ``make pnr-seeds`` at 719cb4a: 1.512 to 1.777 ns on the eight runs, in the seed report
       (runs/release_719cb4a.md).
   * - 58
     - The shell's lint waiver switched ``SYNCASYNCNET`` off for every file and signal, with a
       reason that names only ``spi_cs_n``. It also hid ``tpg_shell.word_release``, which clk_core
       samples into ``word_left_run`` and ``word_right_run`` and which is the asynchronous reset
       of the word-clock synchronizers of the shell.
     - minor
     - One waiver for ``spi_cs_n`` and one for ``word_release``, each with its reason:
       ``word_release`` is a clk_core flop output with no logic after it. The shell RTL is
       unchanged, so the locked placement stands.
     - ``make lint-shell`` without the waivers warns on exactly these two nets and passes with
       them.
   * - 59
     - With the reference stopped after power-on (``clk_core`` and the word clocks stopped, the
       PLL lock output high) a host polling at 25 MHz sees ``8'h00`` and ``8'h01`` in turn: a
       request that nothing answers leaves the request and answer toggles unequal and the next
       request makes them equal. An ``8'h01`` read carries stale data and an ``8'h01`` write is
       not performed. The interface and the kit's symptom table said ``8'h01`` means done.
     - minor
     - The requirements set no behaviour for a stopped reference; the interface and the kit's
       symptom table state that the answers are defined only while the reference runs, and how
       the output comes back. The RTL is unchanged.
     - None: a documented limit. No scenario stops the reference.
   * - 60
     - A shift register that CS_N does not clear passed every test. The SPI tests compared only the
       read data and the response of full transfers, and in those the last falling edges shift the
       register empty. After a read cut short in its read data or response the next transfer shifts
       out the stale bits in cycles 0 to 15, and MISO can stay high between transfers.
     - minor
     - ``tb_host_port`` compares MISO with zero outside the read data and the response of every
       full transfer and while CS_N is high (1 ns after it rises and before it falls), and cuts
       reads short after 30 and 52 SCK cycles. The interface states that MISO is low while CS_N is
       high. The RTL is unchanged.
     - ``make test-host-port`` (in ``make test-shell``) passes; with the clear of ``shift_out``
       dropped from ``spi_slave.sv`` it fails three checks, where the former testbench passed.
       The dropped clear is row 5 of the planted-fault table, in ``make faults``
       (runs/spi_shift_clear.md).
