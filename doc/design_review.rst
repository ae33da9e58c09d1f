===========================
Moira-SVE design review
===========================

1 Findings
==========

The plan of the block was reviewed before design work by working concrete
cases through it. Each finding in the following table gives the failing
case, its severity, the fix or the reason why none is needed, and the test
or run that covers it. Rows DR-1 to DR-10 come from the first review, and
rows R2-1 to R2-3 from a second review of the plan. Bench runs are named
as in the testbench, and a run marked as planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Frame rows that hold no frame were computed, written back and
       pooled. At FRAMES = 5 row 4 of the last group is frame 24 of a
       24-frame block, and at FRAMES = 4 an utterance of 50 frames pooled
       52 values per channel and divided by 50. The pooling totals were
       never cleared, so an utterance started from the sums of the one
       before.
     - serious
     - Each group carries its count of valid frame rows from the
       sequencer to the requantizer. Invalid rows are neither written back
       nor pooled, a group with no valid row is skipped, and each
       utterance starts from zero totals.
     - Runs 'short' (N = 1, 25, 51, 24, 3, 48, 2 and 23 back to back),
       'long' (16,383 frames), 'overlong' and 'workload', each checked
       bit-exact against the model.
   * - DR-2
     - The weight stream carried no tile identity. After a core reset in
       the middle of a tile, or one early ``wgt_tlast``, every later tile
       was shifted and nothing detected it.
     - serious
     - Every tile starts with a header beat giving its layer, tile index
       and tap count. The loader checks it against its schedule and the
       tap count against ``wgt_tlast``, drops a mismatching tile through
       ``wgt_tlast`` and sets a sticky error bit.
     - Run 'errors': a wrong tile index, a nonzero upper header word, a
       ``wgt_tlast`` one beat early and one two beats late, a
       ``wgt_tlast`` on a header and a wrong tap count, each followed by
       the correct tile. The end of each utterance in all runs.
   * - DR-3
     - A core reset alone broke the stream framing. The feature source
       resumed in the middle of a frame and its next beat was taken as a
       new utterance, and ``res_tvalid`` fell in the middle of a packet.
     - serious
     - ``rst_n`` is the ARESETn of all three streams, so the partners are
       reset with the core. The feature input discards beats until a start
       of utterance, and the weight loader expects L1 tile 0.
     - Runs 'core_reset' (four resets of 32 cycles in mid-traffic, with
       resumed streams and an access in the first cycle after),
       'cfg_reset' (a reset of 8 cycles started in each cycle of a write
       and of a read) and 'both_resets' (both together from random
       traffic).
   * - DR-4
     - The frame budget left out the work at the end of an utterance
       (statistics, P and scoring) and the padded last groups. At
       FRAMES = 4 a 48-frame utterance cost 19,934 cycles per frame, or
       564 calls.
     - serious
     - Throughput is measured between result packets of back-to-back
       48-frame utterances, and FRAMES = 5 (40 lanes) is chosen because
       FRAMES = 4 misses 570 calls on that measure.
     - Run 'workload', its cycles-per-frame figure and the live-calls
       goal.
   * - DR-5
     - With synchronous resets and clock gates, a gated valid bit saw no
       clock edge while its enable's source was in reset, so it kept a
       scan-shifted 1 or a power-up X after the reset.
     - serious
     - Each domain's synchronized reset is ORed into each clock gate
       enable in that domain. Synchronizers and port registers are on
       ungated clocks, and the minimum reset length counts the gate
       latch.
     - The four-state reset check in Icarus, and the gate-level runs of
       the sign-off from random and all-ones states. A reset after a scan
       shift (planned).
   * - DR-6
     - The clock insertion delay to the north-east sinks, about 390 um
       from the clock pins, came to about 390 ps with RVT cells and
       default clock wiring, over the 350 ps limit.
     - moderate
     - Clock buffers and gates are LVT, and a placed trunk of large
       buffers on M6 and M7 with a double-width rule feeds taps over the
       array. Each segment of the tree has an insertion budget.
     - The insertion and skew check after the clock tree and at
       sign-off, and the insertion delay at the farthest lane in the loop
       timing report (planned).
   * - DR-7
     - The stack of macros and the corner region along the south edge
       (240 to 250 um) did not fit a core about 249 um wide, so a smaller
       netlist left no legal macro placement.
     - moderate
     - The floorplan script checks the arrangement against the core
       whenever the outline is set and stops on a miss. The arrangement
       itself was replaced under R2-2, and its macro row is 173 um wide in
       a core of about 249 um.
     - The floorplan check in CI, and the outline set at RTL freeze.
   * - DR-8
     - On the rotated SRAMs the M4 supply stripes ran parallel to the M5
       straps, which reached them only by chance, so the four 8 mW macros
       were barely fed.
     - moderate
     - The SRAMs are no longer rotated (R2-2). Their M4 stripes run
       horizontally, and the vertical M5 straps of the macro grid cross
       them.
     - The sign-off's grid and IR-drop checks at SS.
   * - DR-9
     - ReLU was optional in the plan, against the required format, and the
       7-bit and 14-bit dividers of the statistics pass are wide enough
       only with ReLU on.
     - minor
     - ReLU is applied in all layers, P included.
     - Run 'short', with negative totals in each layer and in P.
   * - DR-10
     - An enrolled-vector word is 64 bits, the register port 32 bits, and
       the macro has no write mask, so the second half-write overwrote the
       first.
     - minor
     - A word is written only once both halves have arrived.
     - Run 'short', writing vectors in both half orders and a lone half
       that the next word replaces, and run 'registers', rewriting a
       vector while it is scored, both checked through the scoring
       results.
   * - R2-1
     - The weight store cannot know when the P tiles are due, because it
       does not see where an utterance ends.
     - serious
     - The tile order L1 to L5 and then P repeats for every block. After a
       block that does not end its utterance, the engine drops the P tiles
       without an error.
     - All bench runs with more than one block, among them 'workload',
       'short', 'long' and 'stalls'.
   * - R2-2
     - The plan rotated the SRAMs by 90 degrees, which a FinFET kit does
       not allow, because all transistor gates must run in one direction.
     - serious
     - Only R0, MY, MX and R180 are used, and the floorplan was
       rearranged for macros that stand 84 um tall.
     - The floorplan check in CI.
   * - R2-3
     - ``wgt_tready`` leaves the block after a clock insertion delay of up
       to 350 ps. Counted from the clock pin, that delay, the
       clock-to-output time and the output buffer would not fit the 373
       ps that the 489 ps budget and the 27 ps uncertainty leave of the
       period.
     - moderate
     - None needed. The budget counts from the mean clock arrival at the
       block's registers, so the insertion delay lies outside it. What
       remains is the port register's offset from the mean arrival, its
       clock-to-output time and the output buffer.
     - The sign-off's timing after the clock tree. Not built yet at this
       stage.

2 Review of ECO 1
=================

ECO 1 (specification, section 12) changes the function of the released
design, so its plan had the same review before it was built: concrete
cases were worked through the change and the released design. The
findings are listed in the following table. Release 1.3 takes the change
into its RTL and is laid out again from it (specification, section 12),
so the findings on the layout ECO alone no longer apply; R11's record
keeps the ECO's runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1-1
     - The plan put MIN_FRAMES on an existing clock gate or clock leaf,
       while each RW register of config_regs has a gate of its own.
       On the gate of FEAT_CHANNELS, a write of 16 to FEAT_CHANNELS would
       also load 16 into MIN_FRAMES, and on an ungated leaf MIN_FRAMES
       would take the data of every write. Either layout differs from the
       patched netlist, and equivalence fails.
     - serious
     - MIN_FRAMES has its own gate, ``u_min_frames_gate``, enabled by a
       write of index 0x005 or the reset, as the other registers do. The
       layout takes the gate and its flops as synthesis makes them
       (specification, section 12.1).
     - Run 'registers', which writes FEAT_CHANNELS and MIN_FRAMES in
       turn with read-backs of both, and the sign-off's equiv, rtl and
       clocks checks on release 1.3's layout, where the tree builds the
       new gate as it builds the others.
   * - E1-2
     - The plan had no timing step after the patch. Release 1.2 closes
       with 9.0 ps of setup and 5.2 ps of hold slack, and R08's ECO of 5
       buffers and 29 rerouted nets moved neighbouring paths by up to
       6 ps, so its final layout missed setup by 0.3 ps and hold by
       1.0 ps (specification, section 11.2). The new scan hops had no hold
       repair in shift mode.
     - serious
     - The ECO starts from release 1.2's final database. After the patch,
       the release's own ECO stage runs on the patched extraction at SS,
       TT and FF in both modes, with flavour swaps first and repair with
       new cells where a miss remains (R11's record).
     - No longer applies to release 1.3, whose layout is built and
       repaired by the flow. On ECO 1's layout (run R11x) the release's
       ECO stage put 9 hold buffers on the new scan hops (R11's record).
   * - E1-3
     - Copying the fan-in cone of the accept bit of the decision beat
       copies the whole 60-bit comparison of the decision, and copying
       the cone of the read data copies the whole register read mux.
       Goals for the cells added, moved and rerouted that rest on an
       estimate rather than a count then fail.
     - moderate
     - SHORT is registered in feature_ingest and clears the accept bit
       only at the result port register, and MIN_FRAMES is read through a
       select of its own, so the copied cones end at existing nets of the
       same function. The goals are set from a trial synthesis of the
       patched RTL and a count of the copied cones (specification,
       section 12.1, and R11's record).
     - No longer applies to release 1.3. On ECO 1's layout (run R11x)
       the frozen figures met the goals: 222 cells added, 189 of them by
       the patch, 94 removed, none moved (R11's record).
   * - E1-4
     - The released testbench probes index 0x005 as an unlisted address.
       It writes 0xFFFFFFFF there and expects to read 0. After the ECO the
       read returns 0x3FFF and MIN_FRAMES stays at 16,383, so every
       utterance of run 'registers' is short and rejected.
     - moderate
     - The probe moves to another index that is not listed. MIN_FRAMES
       joins the reset-value and unused-bit checks, and the cases write it
       before they program the network.
     - Runs 'registers' and 'short' of the testbench. The
       registers run probes index 0x006 and the free indices one bit away
       from 0x005, and checks MIN_FRAMES's reset value and unused bits;
       the short case writes MIN_FRAMES = 25 before the network. The
       release's RTL fails the registers run on the patched bench
       (MIN_FRAMES reads 0 after a write).
   * - E1-5
     - The review expected the lock check to fail for a configuration
       named moira_sve_eco1, since no locked limits file carries that
       name.
     - not a fault
     - None needed. The lock check accepts a configuration of another
       name that includes the locked limits file
       (``signoff/moira_sve.limits.toml``): ``signoff run
       signoff/moira_sve_eco1.toml --only lock`` passes 1 of 1 items in
       this project folder. The ECO's own goals stay in its configuration,
       which is not locked, and its sign-off results are kept under its
       own name (R11's record).
     - No longer applies to release 1.3, which has no ECO configuration
       in its build.

3 Review of the reset changes of release 1.3
============================================

Release 1.3 changes the register port and the result stream under reset
(specification, sections 7.3 and 12.2). The change had the same review
after its first RTL: concrete cases were worked through it with both
clocks at every phase, in about 7,000 scratch simulations of the RTL, and
its crossings were run through the sign-off's crossings check on a
placed database. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RS-1
     - The crossing entry named ``u_cfg_reset_sync.stable``, which
       matches no register, so the new crossing of the configuration
       reset into the core domain was unlisted, and an entry for
       ``rst_n`` into the gate of ``res_tvalid`` matched no crossing.
     - moderate
     - The entry names ``u_cfg_reset_sync.q``, and the entry for
       ``rst_n`` is removed: the gate reaches no register.
     - The sign-off's crossings check, 8 of 8 items on R12's placed
       database.
   * - RS-2
     - At power-up with clk started after the configuration reset had
       ended, the repeat flag and the held request keep their power-up
       values through the core reset, and a write that nobody requested
       (THRESHOLD[3] = 0xABCD in the case worked) is performed after it.
     - serious
     - The power-up order asks for clk to run with ``rst_n`` low while
       ``cfg_rst_n`` is low, and for both resets after scan shift
       (interface specification, section 8; integration notes,
       section 6).
     - The four-state check, which runs both clocks from power-up. No
       run starts clk late, since that breaks the stated order.
   * - RS-3
     - A core reset alone from a random start state can perform a write
       from the held request afterwards, so not every core register takes
       its reset value.
     - moderate
     - The repeat flag and the held request are the register port's
       handshake state, which the configuration reset defines, as it
       defines reg_port's (specification, section 7.3; interface
       specification, section 8.1).
     - Runs 'both_resets' with seeds 11 and 23, which start from a
       random state and apply both resets.
   * - RS-4
     - A repeat of the ENROLL half that completed a word left that half
       pending after the core reset, so a rewrite of the same word that
       began with its other half paired with the stale half (word 16
       written as 0x2222222233333333).
     - moderate
     - A write that completed an enrolled word is not repeated, since the
       word is in the memory, which the reset keeps (commit e353ff5).
     - A scratch sweep of 9 clock phases by 181 reset times, in which
       the rewrite gave 0x4444444433333333. The bench's ENROLL races
       (run 'core_reset') race first halves only.
   * - RS-5
     - The rule that no write is repeated when the resets overlap did not
       say by how much: with the pins low together for 6.5 ns the
       configuration reset reached the core domain only after the core
       reset had ended, and the write was repeated.
     - minor
     - The interface specification states 15 ns of overlap at the pins,
       and either outcome below it (specification, section 7.3).
     - Run 'both_resets' (34 offsets of ``cfg_rst_n`` against ``rst_n``
       in each seed).
   * - RS-6
     - With a window of 8 clk cycles and the crossing's wire bound of
       889 ps, a write acknowledged 5.6 ns before the core reset was
       repeated, more than the one cfg_clk cycle that the interface
       specification allowed.
     - minor
     - The window is 6 clk cycles, which still covers the requester's
       sampling edge by 2.1 ns and ends at most 4.8 ns after it
       (commit e353ff5).
     - Run 'core_reset' (a write and a read of THRESHOLD[0] with
       ``rst_n`` falling 0 to 39 clk cycles after ``reg_req``), and the
       scratch sweep (repeats of writes sampled up to 2.9 ns before the
       reset).
   * - RS-7
     - The bench had no case for any of the three changes: it checked
       ``res_tvalid`` only from the fifth clk edge of a reset, its
       requester lowered ``reg_req`` in every configuration reset, and
       its one write near a core reset was raised after the core entered
       it.
     - moderate
     - Monitors of ``res_tvalid`` from 1 ps after the fall of ``rst_n``
       and of stray acknowledges, and races of writes, reads and ENROLL
       halves against both resets, were added to the bench.
     - Runs 'core_reset', 'cfg_reset' and 'both_resets', each of which
       fails on the RTL before the change.
   * - RS-8
     - The specification, section 10.1, and the integration notes,
       section 5.2, said that every stream output is registered at the
       port, while ``res_tvalid`` now passes a gate after its register.
     - minor
     - Both sections name the gate.
     - None needed.

