Design review
=============

The implementation plan was reviewed before design work began, against the requirements alone, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault that could be shown with a
failing case is listed below with the change made to the plan and the test or run that covers it. Test names
are the testbench runs (``+test=NAME``) of the top bench ``bevel_mc_tb`` unless another bench is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Half-line fill writes. The macros have no write mask and the two halves of a bank share their write
       enable, so writing samples 0 to 7 of a line into A also wrote whatever stood on B's data pins, and
       the next cycle's write of B overwrote A.
     - high
     - A fill writes a whole 128-bit line to A and B in one cycle, after both halves are decoded.
     - ``misses``: every filled line is read back through predictions that touch all 16 sample positions.
   * - 2
     - Registered ready at the partition boundary and the top slices. The sender acts on the previous
       cycle's ready, so a beat is lost when ready falls and repeated when it rises. A lost miss leaves its
       block locked and deadlocks the pipe.
     - high
     - Every such link covers its whole ready loop with entries: an item moves on every cycle with valid
       set, and the receiver lowers ready while fewer than four entries are free.
     - ``backpressure``: random ``pred_ready``, an AXI model that stalls AR and R, and a scoreboard that
       fails on a lost or repeated beat or miss. Receiver FIFOs carry overflow assertions.
   * - 3
     - Core reset alone in mid-traffic. Beats of bursts issued before ``rst_n`` arrived after it and were
       routed to a new miss. At assertion, a synchronous reset left ``cmd_ready`` and ``axi_arvalid`` live
       for two or three edges.
     - high
     - Handshake outputs are gated by the asynchronously asserted synchronizer output. The integration notes
       require the fabric port to be reset with ``rst_n``, and the testbench's memory model resets with it.
     - ``core_reset``: ``rst_n`` asserted with bursts outstanding and commands queued, assertions that no
       port offers or accepts a transfer during reset, and a command accepted in the first cycle after reset
       checked against the model.
   * - 4
     - Fabric reset, reconfiguration and DPB slot reuse. ``hresetn`` alone cleared the stream enables, a
       re-enable took a new configuration mid-picture, and tags stayed valid across a new DPB base and a slot
       rewritten with a new picture.
     - high
     - Enables and configuration live in the ``clk`` domain behind a handshake and are written only while a
       stream is disabled and idle. Disable drains and invalidates. ``cmd_newpic`` invalidates every tag
       once outstanding fills have landed.
     - ``fabric_reset`` (AHB-Lite access in the first cycle after ``hresetn``) and ``reconfig`` (new
       configuration, and a slot rewritten with a new picture and read with ``cmd_newpic``, also with
       fills in flight); ``newpic`` and ``disable`` of the partition bench.
   * - 5
     - Cb-only chroma rows. A strip of eight Cb outputs needs 11 Cb samples, which span up to three lines of
       an interleaved bank, and at 2 of 8 offsets a 16 x 16 command needed 71 reads for 64 bank cycles.
     - high
     - Chroma is filtered and sent as interleaved Cb/Cr pairs, so a strip row spans at most two lines.
     - ``workload``: the throughput run includes every chroma offset (0 to 7 pairs within a line).
   * - 6
     - Sub-block order against plane order. Sub-blocks held luma and chroma together while the output is all
       luma and then chroma, so a 64 x 64 command needed 30 Kbit of chroma storage.
     - medium
     - Commands are read plane by plane in sub-blocks of 16 x 16 luma or 8 x 8 pairs, at most 8 cache
       blocks each and at most 16 of 32 locked.
     - ``large``: 64 x 64 and 32 x 32 commands with misses and an AXI latency of 120 to 200 cycles, so
       that locked blocks fill the cache.
   * - 7
     - Clamped rows at picture edges. At picture row 0, window rows -3 to 4 clamp to rows 0, 0, 0, 0, 1, 2,
       3, 4, so bank 0 took 12 reads and bank 1 four, and the first samples came at edge 25.
     - medium
     - Rows that clamp to the same picture row are read once and repeated from the read register.
     - ``workload``: the latency figure's run includes windows at every picture edge, every corner and
       wholly outside; ``edges`` covers pictures as narrow as 16 samples and vectors at both extremes.
   * - 8
     - Fixed five-beat bursts. 80 bytes per 64 samples cost more than raw data, and eight bi-predicted 4Kp60
       streams needed about 85% of the read channel before any over-fetch.
     - medium
     - A length map gives each block's coded length, and a miss bursts exactly that. Credits and fill
       buffers are sized for a 200-cycle round trip.
     - ``misses``: ARLEN is checked against each block's coded length, and beats per block are reported.
   * - 9
     - Lane counts other than four. With strips of 2 x ``LANES``, 16 x 16 commands keep only 80% of the
       lanes busy at 3 or 5 lanes.
     - high
     - Keep 4 if its cell count is within 15% of 26,000 a pipe; otherwise pack beats across rows and
       strips. The three counts are recorded.
     - First synthesis at 3, 4 and 5 lanes (run records), and the throughput figure at the chosen value.
   * - 10
     - Skew and insertion kept nothing for on-chip variation: 440 ps of unshared clock path with 5%
       derates add about 44 ps to a nominal 65 ps pair, and the insertion after the late derate left 22 ps.
     - medium
     - Skew split 30, 20 and 20 ps, keeping 30 ps for variation. Top registers clock from the H-tree level
       of the partition pins. Insertion budget 550 ps nominal at SS.
     - ``make flat-timing``: both levels timed flat with each copy's parasitics, with insertion and spread
       to every flop and macro clock pin at every corner, with and without derates. On the signed top the
       insertion is at most 459 ps, and the spread 62.0 ps at SS without derates but 102.6 ps with them,
       2.6 ps over the budget (listed as open).
   * - 11
     - Output port budgets against insertion. Counted from an ideal edge at the clock port, the AXI outputs
       had 434 ps for a register clocked at 485 ps or later.
     - medium
     - Budgets count from the mean clock arrival at the block's registers, the balanced-root assumption
       stated in the integration notes.
     - The sign-off ``sdc`` and ``slack`` checks on the top's port budgets in the functional mode.
   * - 12
     - Macro power counted twice: 3.5 mW is added to about 3.1 mW of Liberty power.
     - medium
     - None. The addition never counts less than the specified load; the pessimism is recorded with the IR
       figures.
     - IR run at both levels: 0.19% in the partition and 1.04% at the top (sign-off runs P3 and T2); the
       power of each macro instance is in the power check's instance table.

Later changes
-------------

The first synthesis changed the plan, and the change was worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Cell count against the lane rule. The pipe synthesized to 53,609 cells at 4 lanes, 47,879 at 3 and
       58,487 at 5, so no lane count lies within 15% of the 26,000-cell estimate, and the plan's fallback
       (the count nearest the estimate, 3 lanes) would need beats packed across rows and strips while
       still missing the estimate by 44%. The partition outline of 116 x 92 um cannot hold the cells at
       53%.
     - medium
     - ``LANES`` stays at 4. Synthesis infers clock gates on register enables (about 12,000 cells
       fewer), and the partition and die outlines are derived from the synthesized area. The locked size
       bounds hold.
     - First synthesis record in ``runs/``; the throughput figure of ``workload``; the partition
       outline in the floorplan check.

The review also worked through the following and found that they close: the lock bound, the burst inside its
slot, the SRAM read path (about 550 ps to spare), the die outline ratio of 2.06, and the hit latency of 21 or
22 edges. The partition area at 53% and the routing at the west end of the spine are tight but were not shown
to fail, and the first placement measures both.

Second review
-------------

A second reading of the plan against the requirements gave six more cases. Each was turned into a test of the
design as built, and the table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Stale coded lengths after a DPB slot is reused. The plan invalidates tags on ``cmd_newpic`` but says
       nothing of the length cache, which lives in the fill unit, so a block of the new picture would be
       fetched with the old picture's length. A disable, a new length-map base and an enable do the same.
     - high
     - Already in the design: a new picture and a disable invalidate the length cache with the tags, and
       length beats requested before the invalidation are dropped on arrival.
     - ``length_reuse``: slot reuse by ``cmd_newpic`` and by disable and enable, with every block's length
       changed, and ``ARLEN`` checked against the new length.
   * - 15
     - Compressed blocks below the picture. At 1920 x 1080 the last chroma cache block covers rows 536 to 543,
       so two of its four 16 x 4 blocks lie outside the 540-row plane, and their lengths would be read past
       the end of the length map.
     - high
     - Already in the design: 16 x 4 blocks wholly outside the picture are not fetched, and clamped
       coordinates never read them.
     - ``picture_edge``: 1920 x 1080 at the bottom edge of both planes, with the memory model failing any read
       outside the picture's blocks and length-map rows.
   * - 16
     - A reset of one domain replaying a register write. With a toggle handshake, a reset that clears the
       request toggle while the acknowledge is 1 looks like a new request to the core. In the design, either
       reset alone was safe, but ``rst_n`` and ``hresetn`` asserted within a few nanoseconds of each other
       let the bus side clear its toggle after the core had left reset, and the core executed the last write
       again, or executed a request after it had been answered.
     - high
     - The core follows the request toggle without executing while it is down, and the bus side clears the
       toggle only while the core reports itself down. The core leaves that state by a four-phase exchange
       with the bus side, and ``hresetn`` no longer touches the crossing.
     - ``handshake-bench``: the crossing alone, over 200 seeds of random clock ratios and phases and resets
       of either domain in every overlap, with a scoreboard of every execution and answer; a planted fault
       must fail it.
   * - 17
     - An AXI error on a length read. A map beat returned with an error and zero data gives lengths of 0, so
       a burst of ``ARLEN`` 255 could overflow the fill buffer, and random data could ask for 15 beats across
       a 4 KB boundary. Error data in a block could leave the decompressor waiting for bits.
     - high
     - Already in the design: a length nibble outside 1 to 5 is read as 5 beats, which always lies inside the
       block's 128-byte slot, and the decompressor starts only on a whole burst and takes a fixed eight cycles.
       The specification now states what error data gives.
     - ``read_errors``: errors on map beats with zero, all-ones and random data and on data beats, with every
       burst's legality, the beat count of every command, ``FILL_ERR`` and later recovery checked.
   * - 18
     - A 64-sample block in a 4-bit size field. 64 / 4 needs five bits, so parser and pipe could read the
       field differently.
     - medium
     - Already in the interface: ``cmd_w`` and ``cmd_h`` hold the size / 4 - 1.
     - ``sizes``: 18 sizes from 4 x 4 to 64 x 64, beats counted and compared with the model.
   * - 19
     - Hit latency when every window row spans two lines of one bank. At 14 of 16 horizontal alignments an
       8-sample strip needs two reads a row, which the plan's latency budget left out.
     - medium
     - None needed. The measured hit latency is 21 cycles at every alignment, against the limit of 23, so
       two cycles remain.
     - ``alignments``: hit latency at all 16 values of the window's column modulo 16, with fractional
       vectors.

Review of the signed-off design
-------------------------------

A reading of the first signed-off layouts (runs P4 and T6) against the specification gave five more
cases, each taken to its cause.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The top's sign-off configuration listed five whole units under ``[[retimed]]``, none of them retimed,
       which took them out of the rtl check's proof. The check had reported 4,484 registers behind the
       partitions as different.
     - high
     - The cause was in synthesis, not in the partitions: the top's options still joined registers that
       are equal from reset (a result slice's ``out_valid_q`` and its queue's ``filled[0]``, the arbiter's
       ``pending`` bits) and dropped 41 constant bits, which the check cannot follow. The top is now
       synthesized from a script that keeps every register, and the entry is gone.
     - sign-off's ``rtl`` check on the top, 7,949 of 7,949 registers.
   * - 21
     - Flat clock spread at SS with derates of 102.6 ps against 100 ps. The top's register leaves were aimed
       at the partitions' latest flop, so the top's later registers fell outside every partition flop.
     - medium
     - The leaves are aimed at the middle of the partitions' flop arrivals, where their budgets count from.
     - ``make flat-timing``; ``make top-clock-arrivals`` at each stage.
   * - 22
     - Global-route overflow on 344 edges at the west band's south corner, and detailed routing started on
       it. The nets through those edges were the slices' own logic, repair and hold buffers, not the
       streams' long wires.
     - medium
     - The band is 27 um wide, paid for by the north and south margins inside the outline goal, and the
       partitions' command and result pins keep 10 um from the band corner.
     - the top's global route, recorded in the run table.
   * - 23
     - The crossing's quiet time of 64 cycles rested on reasoning, since the testbench also passed with 8.
     - medium
     - The specification derives the minimum, 32 ``clk`` cycles at ``hclk`` = ``clk``/15, and the testbench
       now reaches the hazard at that ratio.
     - ``handshake-bench-short``: a quiet time of 30 cycles must fail some seed.
   * - 24
     - ``make signoff`` had never run in one go from a clean checkout.
     - medium
     - It was run from a fresh clone at the release commit.
     - the release run, recorded in the run records.
   * - 25
     - The register port of release 1.0 can start a request with ``core_up`` low. An access taken after
       ``hresetn`` abandoned a request waits in the issue state for that request's acknowledge. When two core
       resets come close together, the acknowledge can arrive only after the bus side has closed its clear
       between its two answers, and the slave then starts into that window. The quiet time keeps the core
       from executing it, and the access gets ERROR (seed 62 of ``make port-bench``).
     - medium
     - Release 1.0's RTL is locked, so the miss stays listed for it. Release 1.1's slave answers ERROR in the
       issue state while ``core_up`` is low.
     - ``make port-bench`` (fails on release 1.0, 36 of 200 seeds) and ``make port-bench-eco`` (passes).

Release 1.1 review
------------------

The plan of release 1.1, which makes the register port serve an access right after a core reset as an ECO on
the signed-off top, was reviewed in the same way, against the requirements, the plan and the released RTL and
documents of the register port and its crossing. Four faults were shown, numbered as in that review. The
top-bench runs named below are those of the release 1.1 configuration (``designs/bevel_mc_eco.json``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A short ``rst_n`` pulse (low for 0 to 2.9 ns with ``hclk`` at 400 MHz). ``core_up`` has not fallen by the
       first ``hclk`` edge after the release, so an access taken there starts into a core that still follows
       the request toggle and gets ERROR, although release 1.1 promises to serve it. A second reset during a
       held access that is shorter than the decision wait lets the access run with OKAY.
     - high
     - ``rst_n`` must stay low for at least nine ``hclk`` periods (L\ :sub:`min` = 9 T\ :sub:`hclk` -
       T\ :sub:`clk`, derived in the specification). The slave counts a core reset only when it has seen the
       down flag for 8 samples in a row and refuses a held access after a reset that it did not count, so an
       access right after a pulse shorter than 6 T\ :sub:`hclk` - 4 T\ :sub:`clk` gets ERROR. The integration
       notes state both.
     - ``reset_access`` (first ``hclk`` cycle after a pulse of nine ``hclk`` periods at eight phases, OKAY and the
       right data; a second such pulse during a held write, ERROR and the write dropped) and ``short_reset``
       (pulses below 6 T\ :sub:`hclk` - 4 T\ :sub:`clk`, ERROR, no replay), at ``hclk`` 2.5 ns and 13.635 ns;
       ``make port-bench-eco`` over 200 seeds of clock ratios.
   * - 15
     - Wait bound at the wrong ratio. In ``hclk`` cycles the window is about 13 at a fifteenth of ``clk`` but
       about 34 at 400 MHz, and the held access still has its own crossing after ``core_up`` (about 6
       ``hclk`` and 5 ``clk`` cycles), so about 42 wait states at the nominal clocks. A bound derived at the
       slowest ``hclk`` fails the bench at the nominal clocks.
     - medium
     - The specification gives each bound as a formula that includes the access's own crossing: at most
       13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`) wait states, 40 at the nominal clocks and 18 (245 ns) at
       the slowest ``hclk``, and 8 wait states before ERROR while ``rst_n`` stays low. The integration notes
       state that the held wait exceeds the usual 16 wait states and why that is accepted.
     - the bench's assertion of the largest held wait on every access, in the runs at ``hclk`` 2.5 ns and
       13.635 ns (largest seen 34 and 14 wait states); ``make port-bench-eco``, whose bound follows each seed's
       clocks.
   * - 16
     - The ECO's ``[frozen]`` check as first planned. Synthesizing the changed registers' cones again removes
       cells of release 1.0, and registers taken from the new synthesis would replace the ``hclk`` chain's scan
       flops and clock sinks, so the placement and clock-tree checks fail, while leaving the old cells in place
       leaves dead logic.
     - medium
     - Every register of release 1.0 keeps its instance, scan flop and chain position. The ECO builds the
       changed registers' cones again and drives their D pins from them, removes the gates of release 1.0 that
       then drive nothing and lists them under ``except`` with a reason, and appends the new registers as scan
       flops to the ``hclk`` chain. The ECO's configuration has goals on the cells added and removed and the nets
       rerouted.
     - the ECO's sign-off run (``frozen``, ``equiv``, ``rtl``, ``goals``); ``make scan-shift-top`` on the ECO's
       netlist through chain 36 with its new length.
   * - 17
     - An ``ID`` read in the first ``hclk`` cycle after ``rst_n`` rises, as the bring-up sequence of the
       integration notes does, still gets ERROR, because the slave tests ``core_up`` before it decodes the
       address.
     - medium
     - ``ID`` and unmapped addresses are answered at once with OKAY whatever the state of the core, and the
       bring-up sequence reads ``ID`` at any time.
     - ``reset_access`` (``ID`` during a long core reset and in the first cycle after its release, no wait
       state), ``core_reset`` and ``registers``; the bench's response check on every ``ID`` and unmapped access;
       ``make port-bench-eco``.

Release 1.2 review
------------------

The plan of release 1.2, the 1200 MHz speed grade, was reviewed in the same way, against the requirements, the
plan of the grade and the released documents, constraints, scripts and run records. The cases were worked
through the budgets, limits and mode changes at 833 ps. Four faults were shown, numbered as in that review.
The tests below ran on the grade's development build (run record The 1200 MHz grade), and each of them ran
again with the same result in the release run of release 1.2, one ``make signoff`` from a clean checkout of
commit 0bd8f54 (run record Release run of release 1.2 from a clean checkout), except the port bench's bad
input, which ran once in that run's clone after the call.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A partition sized again from its synthesized area. Release 1.0's floorplan script keeps the width at
       139.536 um only for an area between -0.21% and +0.18% of release 1.0's. An area 0.56% larger gives a
       partition 140.400 um wide and a die of 623.808 x 312.120 um (194,703 um2, over the outline goal of
       194,300 um2), and the centre line, ``clk`` and every partition pin shift by up to 1.73 um, so the
       grade no longer fits where release 1.1 stands.
     - high
     - The outlines of the grade are fixed at 139.536 x 127.440 um and 620.352 x 312.120 um, the pins are
       placed from release 1.0's pin placement, and the partition's utilization must lie within 53% +- 3%.
     - ``make check-floorplan-1200``, which compares the outlines, pin positions and pin orders with release
       1.0's and checks the utilization: passed on both levels of the development build (51.5%), and failed
       on its four bad inputs (a pin one track over, two pins swapped, a wider outline, a utilization over
       the band).
   * - 19
     - Both raw resets bounded by one core period, as the plan first said. ``hresetn`` reaches
       ``ahb_hreadyout``, whose output budget is 1,250 ps, so its path would have 833 - 25 - 1,250 = -442 ps
       in ``func`` before any cell.
     - medium
     - Each raw reset is bounded by one period of its own clock in each mode (``rst_n`` 833 ps, ``hresetn``
       2,500 ps, both 10 ns in ``shift``), and only the bound between the clocks follows ``clk``. The path
       from ``rst_n`` to the handshake outputs of the west edge, about 600 um long with 448 ps, is read at
       the first placement.
     - The sign-off ``slack`` and ``sdc`` checks on ``bevel_mc_1200`` in both modes: passed in run TG2
       (``hresetn`` to the AHB-Lite outputs with more than 1 ns to spare, ``rst_n`` to ``pred_last[4]``
       +83.3 ps). The ``rst_n`` paths were read at each placement (the run record): -58.8 ps and -105.1 ps
       on placement estimates, +7.1 ps at TG1's global route.
   * - 20
     - The grade's sign-off beside release 1.0's. A third top sign-off run of about 20 GB, or a second flat
       timing run of about 15 GB, does not fit in the machine's 47 GB. A whole sign-off run of release
       1.1's ECO (E1) already ran out of memory with only a scan shift build beside it.
     - medium
     - The grade is built and signed off after release 1.1 within the same call, which then takes about
       4.7 hours plus the grade's repair, so the release run is started on an otherwise idle machine.
     - The release run of release 1.2 (run record Release run of release 1.2 from a clean checkout): one
       ``make signoff`` from a clean checkout of commit 0bd8f54 ran the three sign-off runs of releases 1.0
       and 1.1 (two tops side by side), then the grade's runs, the grade top's alone, and every own check, and
       exited 0 after 16,198 s; all five runs ended in SIGNOFF PASS. Its first call, at commit 3f5b4a6, had
       failed before the grade's layouts on a race over the content stamps between the two makes that run
       side by side, which ``make check-stamp-race`` now covers (run record First release run of release
       1.2).
   * - 21
     - The slowest ``hclk`` given as a fifteenth of ``clk``. At 1.2 GHz that is 80 MHz instead of 73.3 MHz,
       so a SoC that runs release 1.1 at 75 MHz would have to change its fabric clock. The crossing does not
       need it, because at 13.635 ns against 833 ps (16.4 periods) the quiet time needs 35 of its 64 cycles,
       the minimum ``rst_n`` low time is 121.9 ns and the held wait 17 wait states.
     - medium
     - The grade's slowest ``hclk`` stays 13.635 ns, and its bounds are derived for up to 16.4 core periods
       in the specification, section 1200 MHz speed grade.
     - ``make handshake-bench-1200`` and ``make port-bench-1200``, the crossing and register port
       testbenches on the grade's sources at 833 ps with ``hclk`` at 2.5 ns and 13.635 ns: both passed 200
       seeds (held wait at most 32 of 38 and 14 of 17, ERROR wait 8), and their bad inputs failed. What
       they cannot show at these clocks is listed in ``tb/pending``.

The review also found that the following hold at 833 ps: the boundary split (258 ps in the partition against
input paths of about 180 ps and output paths of about 144 ps), the SRAM read path, insertion and spread
(which do not depend on the period), the partition's ``rst_n`` budget, the hit latency in cycles, scan shift
at 10 ns, and the crossing with ``hclk`` at 400 MHz (held wait 38, ERROR after 8). The drop was estimated
within its shares at both levels, and the grade's sign-off runs measure it. The layout showed the reset's split not to hold on
the top's side: at the first global route the top's reset tree to the outer columns missed its 300 ps by up
to 25 ps, so the grade gives the top 350 ps and the partition, whose own reset paths kept 92 ps, the rest
(run record The 1200 MHz grade).

Release 1.3 review
------------------

Release 1.3 mends three defects of the top's RTL that releases 1.0, 1.1 and 1.2 share, each reported with its
rule, input and cause. Each mend changes what the ports show in its case, so each has a test that fails on
release 1.1's sources and passes on release 1.3's (``make tests-1-3``). Two findings came from running the
released crossing and port benches on the first form of the mends.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding
     - Severity
     - Resolution
     - Test
   * - 22
     - ``CTRL.ENABLE`` cleared while the top's command slice holds commands. The pipe's queue lowers its ready
       as soon as its copy of the enable falls, so the slice keeps up to two accepted commands, and the pipe
       reports idle without them. ``STATUS.IDLE`` reads 1 and the configuration lock opens before they are
       served.
     - high
     - Each pipe's enable is held high while its command slice holds a command or can still take one, so the
       slice drains into the pipe before the pipe can report idle.
     - ``disable_drain`` in the top testbench (line ``+test=reconfig,disable_drain``): 4 x 4 commands, whole
       64 x 64 commands with ``pred_ready`` low and larger commands, every beat checked, ``IDLE`` and
       ``CFG_ERR`` polled during the drain. On release 1.1's sources it ends in BENCH FAIL with ``IDLE`` read
       1 while beats are still to come.
   * - 23
     - The crossing's error flag changes at a core reset without an acknowledge, while the bus side loads 37
       flops from it on the edge that sees the acknowledge.
     - high
     - The core sets the flag in reset only on an edge that changes the acknowledge. With that alone the
       released crossing bench failed 151 of 200 seeds: a start that the bus side's clear swallows gets no
       acknowledge, and its answer read the flag of the access before. The bus side now reads every answer as
       an error while ``core_up`` is low. The register port already leaves its wait state when ``core_up``
       falls, so the port's answers do not change.
     - An assertion in the crossing and port benches that the flag changes only on a ``clk`` edge that
       changes the acknowledge, with core resets two to three ``hclk`` periods after an acknowledge. It fails
       every seed on release 1.1's sources (seed 1 in ``make tests-1-3``).
   * - 24
     - The slave holds off its synchronized reset for one edge after an access taken in the reset's last
       cycles, which covers only a synchronizer that releases on its second edge.
     - high
     - The hold-off lasts two edges, while ``hresetn`` itself stays high. A hold-off of two edges alone failed
       2 of 200 seeds of the released port bench: after a second short ``hresetn`` pulse it kept
       ``ahb_hreadyout`` low for a cycle after the master had dropped its transfer.
     - ``fabric_release`` in the top testbench (line ``+test=fabric_reset,fabric_release``): a read and a
       held write in the first cycle after ``hresetn``, with the device's ``hresetn`` pin rising 10 ps after
       that edge as a late first stage sees it. On release 1.1's sources the read ends OKAY with 0x00000000
       and the held write is lost.
