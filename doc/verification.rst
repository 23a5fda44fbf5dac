Verification
============

The design is verified against the specification by two self-checking testbenches, one for the top and
one for the partition, and against a Python reference model that was written before the RTL. The
testbenches were written from the specification and the port lists, not from the RTL.

Reference model
---------------

``model/bevel`` gives the expected beats of any command, written once plainly from the equations of ITU-T
H.265, section 8.5.3.3.3, and once in the hardware's form, and the two are compared over random commands,
all 64 fraction pairs and every picture edge. It also holds the compressed format (encoder, decoder, coded
length and length map), the memory image of a DPB at the register map's addresses, and the register
behaviour. ``make model-test`` runs its tests, and ``model/gen_cases.py`` writes the vector files in
``tests/cases`` that the top testbench's ``vectors`` run compares its own SystemVerilog reference with.

Protocol models
---------------

Two Murphi models check, at the smallest size at which requests collide, the miss, length-miss and fill
protocol between two pipes and the shared read master, and the cache's lookup pipeline with its tag, lock
and fill-state tables. They check ownership, data, order and freedom from deadlock. ``make model`` runs
them (about one minute each) and ``make model-counterexamples`` weakens each design choice in turn and
requires its counterexample. They are not run in CI. Their findings are part of the specification:

* the arbiter queue's ready is computed after the cycle's push and pop, and is 1 while three entries are
  free;
* fill-buffer space is reserved at miss issue, and a length-map beat needs none;
* a new picture and a disable invalidate the length cache with the tags, because a DPB slot with a new
  picture also has a new length map;
* a miss found in the second lookup stage cancels the first stage's result, which is looked up again;
* a victim must be unlocked and not being filled, and the cache needs at least twice the blocks of a
  sub-block;
* the memory fabric's port must be reset with ``rst_n``.

The models are scaled down (four tags, one lookup a cycle, one pipe fully modelled and one as a traffic
source), and leave data values and addresses to the Python model.

Testbenches
-----------

Both testbenches compare every prediction beat, including ``pred_plane`` and ``pred_last``, with their
reference, and fail on a lost, repeated or unexpected beat. The AXI4 memory model checks every read
(its ID, size, burst type, alignment, that it reads a coded block or a map beat, that ``ARLEN`` matches
the coded length, and that no burst crosses 4 KB), stalls the address and data channels, interleaves IDs
and returns data up to 200 cycles late. It resets with ``rst_n``.

.. list-table:: Top testbench (``bevel_mc_tb``), all eight streams
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - Latency probes on idle pipes with windows at every edge, corner and outside the picture, then 24
       back-to-back 16 x 16 hits a stream covering chroma offsets 0 to 7. Prints ``FIGURE hit_lane_pct``
       and ``FIGURE hit_latency_cycles``, and gives the activity for power.
   * - ``misses``
     - Thrashing cache, every sample of filled lines read back, ``ARLEN`` against coded lengths of 1 to 5,
       and half the blocks coded with long unary sections (groups of 28 or more ones).
   * - ``backpressure``
     - Random ``pred_ready``, address and data stalls, interleaved IDs.
   * - ``core_reset``
     - ``rst_n`` alone with bursts outstanding; no handshake moves during reset; ERROR on AHB-Lite; a
       command in the first cycle after reset.
   * - ``fabric_reset``
     - ``hresetn`` alone during a wait-stated access and over a single ``hclk`` edge; streams keep running;
       an access in the first cycle after the reset; no access is replayed into the core. This run has
       ``clk`` at 1.5 ns, because only then is an interrupted read still being acknowledged when the next
       access is taken.
   * - ``reconfig``
     - Disable with work in flight, refused configuration write, idle, new layout and pictures in the same
       slots, ``cmd_newpic`` with fills in flight.
   * - ``large``
     - 64 x 64 and 32 x 32 commands with long read latency, so locked blocks fill the cache.
   * - ``edges``
     - Pictures from 16 samples to 4096 wide or tall, extreme vectors, windows wholly outside.
   * - ``registers``
     - Every register, unmapped offsets, wrong sizes, W1C bits, error beats and ``FILL_ERR``; every field
       written, held while the others are written, and then written with its complement; accesses swept
       across a core reset.
   * - ``vectors``
     - The SystemVerilog reference against the Python model's vector files, then the model's commands.
   * - ``length_reuse``
     - DPB slot 2 of pictures eight rows tall, whose three map beats all fit in the length cache, takes a
       picture in which every block has another coded length three times: announced by ``cmd_newpic``,
       after a disable with the length map moved up one page, and after a disable with the map in place.
       The last two enable again without ``cmd_newpic``. Every block is fetched again with ``ARLEN`` + 1
       equal to its new length, and every map beat is read again. Runs in one simulation with
       ``picture_edge`` and ``read_errors``, each after a core reset.
   * - ``picture_edge``
     - 1920 x 1080 pictures, whose last chroma cache block reaches two block rows below the picture, with
       commands at the bottom edge in three column bands whose windows reach past the edge or lie wholly
       below it. The memory model fails any read of a block or map beat outside the picture.
   * - ``read_errors``
     - SLVERR and DECERR on length map beats that carry zeros, ones or random data, and on block beats that
       carry random data. Every burst has 1 to 5 beats inside its block's slot, every command ends with its
       exact beat count before a time-out, ``FILL_ERR`` is set on exactly the streams that took errors, and
       after a new picture or a disable the samples are exact again. Samples decoded from error data are
       not compared, because the specification leaves them open.
   * - ``sizes``
     - 64 x 64, 4 x 4 and 16 other sizes from 4 to 64 samples a side, with misses, each command's beats
       counted against *W* x *H* / 4 luma and *W* x *H* / 8 chroma. Runs in one simulation with
       ``alignments``, after a core reset.
   * - ``alignments``
     - Hit latency of idle pipes with every block cached, at each of the 16 values of xInt mod 16, with
       fractional vectors in both directions. Prints the range at each alignment and
       ``FIGURE hit_latency_alignment_max``, and fails above 23 cycles.

Release 1.1 tests its top with the same testbench after the patch ``eco/tb.patch``, which ``make eco-sources``
applies to a copy in ``build/bevel_mc_eco/src``. The bench's bus master then checks every response against the
register port of release 1.1: another size gets ERROR at once, ``ID`` and unmapped addresses OKAY at once in
every state of the core, a stream-register access taken at least 4 T\ :sub:`hclk` + T\ :sub:`clk` into a core
reset gets exactly 8 wait states and ERROR, and an assertion holds every access taken with ``rst_n`` high to
13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`) wait states. The memory model also checks ``ARCACHE`` (0011) and
``ARPROT`` (000) on every read. The patch adds two tests and changes the expectations of ``core_reset`` and
``registers`` where release 1.1 answers otherwise. ``designs/bevel_mc_eco.json`` keeps twelve runs by running
``edges`` and ``vectors`` in one simulation.

.. list-table:: Tests added for release 1.1
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``reset_access``
     - An access in the first ``hclk`` cycle after a pulse of nine ``hclk`` periods, at eight release phases,
       reads and writes alternating: OKAY, a read returns the reset value and a write reads back. Two more
       accesses later in the window. A long core reset: a write gets exactly 8 wait states and ERROR, ``ID``,
       unmapped and byte accesses are answered at once, ``ID`` in the first cycle after the release, and the
       dropped write reads back as not done. A second pulse of nine ``hclk`` periods while a write is held
       gives ERROR and drops the write. ``hresetn`` during a held write abandons it. Prints
       ``FIGURE held_wait_max_nominal`` or ``held_wait_max_slowest``.
   * - ``short_reset``
     - Eight pulses shorter than L\ :sub:`err` and two between L\ :sub:`err` and L\ :sub:`min`, each followed
       by a write in the first ``hclk`` cycle, after an odd or even number of requests. The write takes effect
       exactly when it got OKAY, every write below L\ :sub:`err` gets ERROR, and the register written before the
       pulse reads 0, so no request is replayed.

``core_reset``, ``reset_access`` and ``short_reset`` run in one simulation at ``hclk`` 2.5 ns, and
``reset_access`` and ``short_reset`` again at the slowest ``hclk`` (13.635 ns, ``+hclk_period_ns``). On the
RTL of release 1.0 ``reset_access`` fails at both ratios (80 and 73 errors), and so do ``core_reset`` (11) and
``registers`` (5), because release 1.0 answers ERROR there. ``short_reset`` passes on release 1.0, which
refuses those accesses too, and fails on a copy of the patched slave that ignores whether the reset was counted.
A copy that counts 4 down samples fails ``reset_access``, and one with a quiet time of 96 cycles fails the
held-wait assertion at 2.5 ns. The held waits seen are 34 wait states at 2.5 ns (bound 40) and 14 at the
slowest ``hclk`` (bound 18).

The partition testbench (``mc_pipe_tb``) acts as the top. It sends commands and receives predictions and
misses by the link rule of the interface document, and has the runs ``workload``, ``misses``,
``backpressure``, ``reset``, ``newpic``, ``disable``, ``large``, ``edges`` and ``fill_err``. Its ``newpic``
run also reads exactly 32 blocks after a reset and then reads them all again with no miss allowed, and hits
six locked blocks while missing two, so the victim search passes locked tags. Its ``misses`` run has a
phase with no read latency, so a length beat lands in the cycle of the next length miss.

Each unit also has a testbench of its own in ``tb/unit``. Those are the RTL's own tests, and no sign-off
figure rests on them.

The register crossing has a testbench of its own, ``mc_handshake_tb``, because its faults need clock ratios,
phases and reset overlaps that the top testbench does not reach. Each seed draws the two clock periods and
phases (``clk`` faster, slower or about equal to ``hclk``, or ``hclk`` at exactly a fifteenth of ``clk``)
and runs 300 reset scenarios: either reset alone from under one clock period to 40, both overlapping in every
order of assertion and release, a short core reset inside a fabric reset, and both at once, each after an
odd or even number of requests or with one in flight. A further scenario pulses ``rst_n`` a second time,
with or without a fabric reset alongside the first pulse, so that the core leaves reset just as the bus side
closes its clear after the first release. Writes are then issued back to back, past the ``core_up`` gate, so
that one can start while the clear is closed. In half of the slowest-ratio seeds every ``hclk`` edge falls
on a ``clk`` edge, and each synchronizer then takes a change one edge late, as a first stage that resolves
late would. Its scoreboard fails a request executed twice, an execution with a word that no request carried,
an OKAY without an execution, a response that is not the core's, an ERROR with no core reset within eight
``hclk`` and 72 ``clk`` cycles, and a ``busy`` that does not clear. The testbench also reports the longest
closed clear that the core counted before the bus side opened the clear again.

``make handshake-bench`` runs 200 seeds. In that run 42 seeds were at the slowest ratio, 26 of them with
coincident edges, and each of the 42 reported a closed clear of 30 ``clk`` cycles and none a longer one. That
is the two ``hclk`` periods of the quiet time's derivation in the Bevel-MC specification, section Clocks and
resets. ``make handshake-bench-short`` runs the same seeds on a copy of the crossing with a quiet time of 30
cycles and passes only when some seed fails. 37 seeds failed, all at the slowest ratio, each on a write that
the core executed twice. ``make handshake-bench-fault`` plants a fault (no quiet time after the bus side
closes its clear) that some seed must catch, and 118 seeds did. Both expected failures must end in the
testbench's own verdict, so a seed that does not compile or run does not count as a catch. All three run in
CI. On the crossing before its fix, every seed failed.

Release 1.1 adds the output ``core_down`` to the crossing and changes nothing else in it.
``make handshake-bench-eco``, ``make handshake-bench-short-eco`` and ``make handshake-bench-fault-eco`` run the
same 200 seeds on the patched copy in ``build/bevel_mc_eco/src``, where the testbench leaves the new output
unconnected. Every seed printed the same summary as on release 1.0, the short copy failed the same 37 seeds
and the planted fault the same 118. The three runs took 19, 17 and 15 s with two seeds at a time. The first two
run in CI.

Register port testbench
~~~~~~~~~~~~~~~~~~~~~~~

``mc_register_port_tb`` drives AHB-Lite transfers through the real port, ``mc_ahb_slave`` and
``mc_handshake`` with both reset synchronizers, the glue of the top that shows ready and OKAY while
``hresetn`` is low, and a stand-in for the register file. It draws the clocks as the crossing testbench does.
The master issues transfers back to back or after idle cycles and holds each through its wait states. It
resets with ``hresetn`` at once, which abandons the transfer in its data phase, and sometimes presents a
transfer as ``hresetn`` rises. One transfer in five goes to ``ID``, to an unmapped address or has another
size. A read of the stand-in returns the register's word under a count of the accesses since the core reset,
so two reads of one register differ. Each seed runs 120 scenarios in mid-traffic:

* A second ``rst_n`` pulse as the bus side closes its clear after the first release, placed as in the
  crossing testbench, with and without a fabric reset around the first pulse.
* A fabric reset that abandons an access just started. The next access is presented as ``hresetn`` rises, a
  short ``rst_n`` pulse starts between four ``hclk`` periods before that rise and four after it, and the
  second pulse follows as above.
* Either reset alone.

The same file runs on both releases. ``make port-bench`` takes ``rtl/``, and ``make port-bench-eco`` takes the
patched copy and defines ``RELEASE_1_1``, which adds the cases of the next table and the answers of release 1.1.

.. list-table:: Checks of the port testbench
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - executed twice
     - the core executes a request a second time
   * - execution not started by the bus
     - the core executes a word that the last start did not carry, a start that the clear overrode, or a
       request whose transfer has been answered
   * - OKAY without an execution
     - a 32-bit access to a stream register ends in OKAY and its request was not executed
   * - data not from the core
     - a read returns other data than the stand-in gave when it executed, or other than ``ID`` and unmapped
       addresses must return
   * - ERROR after an execution, ERROR without a core reset
     - an executed access gets ERROR with no core reset after its execution, or a stream register access gets
       ERROR with ``rst_n`` high from 10 ``hclk`` and 80 ``clk`` cycles before it was taken
   * - start between the two answers
     - the slave starts a request while ``clear_open`` is low between two rises and the core followed the
       request toggle throughout, read from the crossing's own signals
   * - taken with core_up low (release 1.0)
     - release 1.0 does other than answer ERROR at once to a stream register access taken with ``core_up`` low
   * - ID or unmapped, wrong size, protocol, hang
     - those accesses get other answers than the interface document gives, ERROR lasts other than two cycles,
       ``hready`` is low with no transfer, or a transfer or the core's release is not over in 4,000 ``hclk``
       cycles

A seed whose clocks lie inside 2 T\ :sub:`clk` < T\ :sub:`hclk` <= 15 T\ :sub:`clk` then runs six rounds of
the cases of release 1.1, each from a quiet bus with the core up. The bounds are those of the specification,
section Register access after a core reset.

.. list-table:: Cases of release 1.1
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Expected
   * - access in the first ``hclk`` cycle after a pulse of L\ :sub:`min` to L\ :sub:`min` + T\ :sub:`clk`,
       a third of the pulses starting up to 80 ``clk`` cycles after an earlier release
     - OKAY, a read returns the reset value, a write reads back, at most
       13 + floor(76 T\ :sub:`clk` / T\ :sub:`hclk`) wait states
   * - the same access taken 1 to 30 ``hclk`` cycles later
     - the same
   * - access in the first ``hclk`` cycle after a pulse shorter than L\ :sub:`err`
     - ERROR (a quarter of the pulses lie between L\ :sub:`err` and L\ :sub:`min` and are not asserted)
   * - held access, and ``rst_n`` falls again for L\ :sub:`min` at a random point of the hold
     - ERROR, asserted where the request had not started when ``rst_n`` fell
   * - access taken at least 4 T\ :sub:`hclk` + T\ :sub:`clk` after ``rst_n`` falls, while it stays low
     - ERROR after exactly 8 wait states (a quarter are taken earlier and may have at most 8)

.. list-table:: Runs of 200 seeds, two at a time
   :header-rows: 1
   :widths: 30 50 20

   * - Target
     - Result
     - Time
   * - ``port-bench``
     - fails, 36 seeds (listed miss of release 1.0)
     - 15 s
   * - ``port-bench-eco``, before the fix below
     - fails, 42 seeds, all with clocks that release 1.1 does not allow
     - 16 s
   * - ``port-bench-eco``
     - passes, 200 seeds
     - 18 s
   * - ``port-bench-faults``
     - every bad input fails its checks
     - 9 s

Every seed of both runs reached the window between the two answers with an access pending. In release 1.0
that was mostly an access taken there or refused with ERROR (9,136 of 16,739 windows), since the slave refuses
what it takes with ``core_up`` low. In release 1.1 the access was mostly held (10,774 of 17,217 windows), and
a held access never started in a window. The slave was waiting to issue as ``core_up`` fell in 122 seeds of
release 1.0 and 125 of release 1.1.

Release 1.0 fails the check of the window in 36 seeds, all with T\ :sub:`hclk` between 0.57 and 1.45
T\ :sub:`clk`, which release 1.0 allows. None of the 35 seeds at the nominal ratio or the 53 at the slowest
``hclk`` failed. The slave waits in its issue state only for ``busy``, not for ``core_up``. An access that it
takes with ``core_up`` still high, while an abandoned request is still in flight, waits there across the core
reset. When the acknowledge of the abandoned request arrives on the edge on which the clear forces the toggle
to 0, ``busy`` stays high until the acknowledge has followed the cleared toggle. That takes as long as the
clear's own round trip, so ``busy`` falls only after the clear has closed, and the slave starts into the
window. Seed 62 (``clk`` 932 ps, ``hclk`` 625 ps) shows it in
its first scenario:

.. list-table:: Seed 62 of ``make port-bench``
   :header-rows: 1
   :widths: 15 85

   * - Time (ps)
     - Event
   * - 87,691
     - the slave starts the request of a read, and the request toggle rises
   * - 88,107
     - ``hresetn`` falls and abandons the read, and ``rst_n`` is low for 191 ps
   * - 88,941
     - after ``hresetn`` rises, the slave takes a write to 0x184 with ``core_up`` still high and waits to issue
   * - 89,566
     - ``core_up`` falls
   * - 90,816
     - the clear forces the toggle to 0 on the edge on which the read's acknowledge arrives
   * - 92,840
     - ``rst_n`` is low again for 808 ps
   * - 93,941
     - the clear closes after the first release
   * - 94,566
     - the acknowledge follows the cleared toggle and ``busy`` falls
   * - 95,191
     - the slave starts the write (``hclk`` cycle 153), and on the same edge the clear opens again for the
       second reset

The core followed the toggle throughout, the clear cleared it again, and the write ended in ERROR after 11
wait states without being executed. No seed executed a request twice or unstarted, because the quiet time
covers such a start, as the crossing testbench's writes past the ``core_up`` gate show. What fails is the
port's own rule that it starts requests only with ``core_up`` high.

The first patch of release 1.1 kept the same issue state, so ``port-bench-eco`` failed in the same way in 42
seeds, all with T\ :sub:`hclk` at most 1.43 T\ :sub:`clk`. Release 1.1 requires more than two ``clk`` periods
to an ``hclk`` period, and all 97 seeds inside that range passed. Further runs of 1,000 seeds on each release with only the
scenario of the abandoned access (``+kinds=30 +cases=0``) and the ratio fixed (``+ratio=N``) gave the
following.

.. list-table:: Runs of 1,000 seeds with the abandoned access only
   :header-rows: 1
   :widths: 25 25 50

   * - Clocks
     - Failing seeds, 1.0 and 1.1
     - Slave waiting to issue as ``core_up`` fell
   * - nominal
     - 0 and 0
     - 4,469 times in 911 seeds, and 4,463 in 914
   * - slowest ``hclk``
     - 0 and 0
     - never, because the acknowledge returns before the next access is taken
   * - random
     - 406 and 413, all with T\ :sub:`hclk` between 0.51 and 1.48 T\ :sub:`clk`
     - 45,832 times in 894 seeds, and 45,397 in 893

A copy of the release 1.1 slave whose issue state answers ERROR while ``core_up`` is low passed all 200 seeds
of ``port-bench-eco`` and the 1,000 random-ratio seeds. That change joined the ECO's patch, and
``port-bench-eco`` then passed all 200 seeds at every ratio. It runs in CI and in ``make signoff``. ``make port-bench`` stays as it is and fails on
release 1.0, a miss listed in ``tb/pending``.

.. list-table:: Waits of release 1.1 in ``make port-bench-eco`` with the fixed patch
   :header-rows: 1
   :widths: 28 12 24 12 24

   * - Clocks
     - Seeds
     - Largest held wait
     - Bound
     - ERROR wait
   * - nominal
     - 35
     - 36
     - 42
     - 8
   * - slowest ``hclk``, 27 seeds with coincident edges
     - 53
     - 14
     - 18
     - 8
   * - random, inside the range
     - 9
     - 34
     - 39
     - 8

The bound is that of the seed with the largest wait, since each seed draws its own periods. The largest held
wait came from an access in the first ``hclk`` cycle after the release at every ratio. In the run before the fix,
of the 210 rounds at the nominal ratio and the 318 at the slowest, the short pulse was asserted in 154 and 248,
and the second reset in 164 and 177; the ERROR wait was 8 in all 169, 229 and 40 asserted cases.

``make port-bench-faults`` runs each bad input below until a seed fails with the message of its checks, and
every seed that ran must end in the testbench's verdict. Each failed with seed 1, 2 or 6.

.. list-table:: Bad inputs of the port testbench
   :header-rows: 1
   :widths: 50 50

   * - Copy
     - Check
   * - 1.1 slave leaves the held state when ``core_down`` falls
     - start between the two answers
   * - 1.1 crossing with a quiet time of 1 cycle
     - execution not started by the bus
   * - 1.1 crossing executes while it follows
     - executed twice
   * - 1.1 slave answers OKAY to the crossing's error
     - OKAY without an execution
   * - 1.1 slave answers ERROR to every executed request
     - ERROR after an execution, ERROR without a core reset
   * - 1.1 crossing takes the response a cycle early
     - data not from the core
   * - 1.1 slave refuses what it would hold
     - no OKAY after a minimum pulse
   * - 1.1 slave without its test of the counted reset
     - no ERROR after a short pulse
   * - 1.1 slave counting 4 down samples
     - no ERROR after a short pulse, ERROR wait not 8
   * - 1.1 slave without its hold time-out
     - no ERROR after a second reset
   * - 1.1 crossing with a quiet time of 100 cycles
     - held wait over the bound
   * - 1.1 slave that drops the write bit
     - write lost after a minimum pulse
   * - 1.1 slave refusing ``ID`` with ``core_up`` low
     - ID or unmapped
   * - 1.1 slave taking every size but bytes
     - wrong size
   * - 1.1 slave with a one-cycle ERROR
     - protocol
   * - 1.1 crossing that never acknowledges once up
     - hang
   * - 1.0 slave taking stream registers with ``core_up`` low
     - taken with core_up low

Benches of the 1200 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the locked crossing and port testbenches of release 1.1 at its own clocks. Its slowest ``hclk``
stays 13.635 ns, which is 16.4 periods of the 833 ps ``clk``, while both testbenches draw their clocks from
release 1.1's ranges with the slowest ``hclk`` at exactly 15 ``clk`` periods. The four targets below therefore
run copies in ``build/checks`` that ``sed`` makes from the patched sources, and each copy changes the clock
selection and keeps every check. Every seed takes ``clk`` at the period of ``constraints/clock_1200.sdc`` and ``hclk`` at 2.5 ns or
13.635 ns with even odds, and a target fails unless both periods ran. The port testbench runs its cases of
release 1.1 only for T\ :sub:`hclk` <= 15 T\ :sub:`clk`, so its copy also raises that limit to 13.635 ns, the
slowest ``hclk`` that the grade allows (Bevel-MC specification, section Register crossing at 1.2 GHz). Without
it, every seed at 13.635 ns would skip those cases and their checks. The bounds keep the testbench's formulas,
which give the grade's bounds at 833 ps. A copy is refused unless each ``sed`` expression changed exactly one
line, and ``port-bench-1200`` fails when a seed skipped the cases of release 1.1.

.. list-table:: Targets of the grade, 200 seeds, four at a time
   :header-rows: 1
   :widths: 26 34 30 10

   * - Target
     - Copy
     - Result
     - Time
   * - ``handshake-bench-1200``
     - crossing testbench
     - passes, 103 seeds at 2.5 ns and 97 at 13.635 ns
     - 53 s
   * - ``handshake-bench-short-1200``
     - the same on a crossing with a quiet time of 33 cycles
     - fails 82 seeds, all at 13.635 ns, as it must
     - 55 s
   * - ``port-bench-1200``
     - port testbench
     - passes, 93 seeds at 2.5 ns and 107 at 13.635 ns
     - 31 s
   * - ``port-bench-fault-1200``
     - port testbench on a crossing that executes while it follows, with ``+ratio=0`` and ``+ratio=4``
     - fails seed 1 at each ``hclk`` on executed twice, as it must
     - 4 s

The longest closed clear was 7 ``clk`` cycles at 2.5 ns and 33 at 13.635 ns, which is
ceil(2 T\ :sub:`hclk` / T\ :sub:`clk`). The short copy's 33 cycles lie two under the grade's smallest safe quiet
time of 35.

.. list-table:: Waits of the grade in ``make port-bench-1200``
   :header-rows: 1
   :widths: 34 10 16 14 10 16

   * - ``hclk``
     - Seeds
     - Rounds of each case
     - Largest held wait
     - Bound
     - ERROR wait
   * - 2.5 ns
     - 93
     - 558
     - 32
     - 38
     - 8
   * - 13.635 ns, 46 seeds with the first edges together
     - 107
     - 642
     - 14
     - 17
     - 8

The largest held wait came from an access in the first ``hclk`` cycle after the release at both periods. At
13.635 ns the short pulse was asserted in 474 rounds, the second reset in 348 and the ERROR wait in 471. The
bad inputs of ``port-bench-faults`` were also applied to the port copy and run on seeds 1 to 200 outside make.
Before the copy raised the limit of the cases, eight of them passed every seed at 13.635 ns, and six of those
now fail there.

.. list-table:: Bad inputs of ``port-bench-faults`` on the grade's port copy
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - 2.5 ns, 93 seeds
     - 13.635 ns, 107 seeds
   * - 1.1 crossing with a quiet time of 1 cycle
     - none fail
     - none fail
   * - 1.1 crossing with a quiet time of 100 cycles
     - all fail on held wait over the bound
     - none fail, largest held wait 16
   * - 1.1 slave leaves the held state when ``core_down`` falls
     - all fail, only on no OKAY after a minimum pulse
     - the same
   * - 1.1 slave without its test of the counted reset
     - 91 fail
     - 105 fail
   * - the other twelve
     - all fail
     - all fail

CI runs ``handshake-bench-1200`` and ``port-bench-1200`` after the grade's design checks, and the grade's own
checks in ``signoff-grade-checks`` run those two and ``handshake-bench-short-1200``. You run
``port-bench-fault-1200`` by hand. These weaknesses remain, and each is listed in ``tb/pending``:

* At 13.635 ns the seeds with coincident phases put only the first ``hclk`` edge and every 833rd after it on a
  ``clk`` edge, so the late resolution of a synchronizer is not simulated there. A crossing with a quiet time
  of 34 cycles, one under the smallest safe 35, passes all 200 seeds of the crossing copy.
* The held wait keeps 3 wait states of margin at 13.635 ns. A quiet time of 100 cycles passes there, and one of
  128 cycles, the longest that the crossing's counter holds, reached the bound of 17 in seeds 1 to 100 without
  passing it. The check of the held wait is seen to fail only at 2.5 ns.
* A quiet time of 1 cycle fails no seed at the grade's clocks. Release 1.1's ranges catch it only at about
  equal clocks, which the grade does not allow.
* No bad input fails the check start between the two answers, as in release 1.1.

Flat timing
-----------

Each level is signed off on its own. The top's sign-off reads the partition as a timing view, so it sees neither
the paths inside a pipe nor the clock arrival at the pipe's flops and macros. ``make flat-timing`` times both levels
together in OpenSTA (``sta``), with one session for each sign-off corner (SS, TT, FF). The three sessions run side by
side with one thread each.

Each session reads the ASAP7 LVT and SLVT Liberty of its corner (``pipe_libs`` in ``mk/mc_pipe.mk``) and
``fakeram_256x64.lib``. It then reads the final netlists that sign-off writes for both levels and links the top with
the partition's netlist, so no timing view is involved. The top's parasitics come from ``CORNER.spef`` and each copy's
from the partition's ``CORNER.spef``, read with ``read_spef -path u_pipeN``. The inputs are set by
``FLAT_TOP_NETLIST``, ``FLAT_TOP_PARASITICS``, ``FLAT_PIPE_NETLIST`` and ``FLAT_PIPE_PARASITICS``, which default to
``build/signoff/LEVEL/``.

The constraints are ``flow/flat/func.sdc``. It sets the same clocks, port budgets, derates and exceptions as the top's
functional SDC, with one change. The top's sign-off counts port budgets from the mean clock arrival at the top's own
registers. In a flat design the partitions' registers would shift that mean, so the flat SDC chooses its reference
register among the top's registers alone. At every corner this is the same register that sign-off picks. The 10% derate on the
typical-only macro is added, as sign-off applies it. Each session first times with the derates and then again
without them. Clock uncertainty (25 ps setup, 8 ps hold) applies in both runs.

Paths are grouped by where they start and end: inside one partition copy, inside the top, or across the boundary.
The clock figures are the arrival of the rising edge at every flop and macro clock pin, counted from the ``clk`` or
``hclk`` port. The port's outside driver (``BUFx4``) is included, as in sign-off. The spread is the latest late
arrival less the earliest early arrival. The insertion limit (600 ps) and the skew limit (100 ps) are those of the
Bevel-MC specification, section Clock tree budget. They apply to ``clk``. ``hclk`` is reported without a limit.

The run fails when a limit is missed, a slack is negative, a file is missing, the link leaves a cell unresolved, a
driver with loads has no parasitics, an instance count differs from 8 copies of 4 macros, a flop goes unclocked,
or a report section is missing or cannot be parsed. Each corner's report is ``build/flat/CORNER/report.txt``.
The table of all corners is ``build/flat/summary.txt``. ``make flat-timing-fault`` runs five bad inputs, and each
one must fail with its own message.

The 1200 MHz grade's flat timing runs the same sessions on the grade's sign-off runs with
``flow/flat/func_1200.sdc``, which takes the period from ``constraints/clock_1200.sdc`` and then reads
``flow/flat/func.sdc``. Its results are in ``build/flat_1200``. ``make signoff-grade-checks`` runs it with the
grade's floorplan check, SLVT shares, scan shift, four-state and benches.

Floorplan check of the 1200 MHz grade
-------------------------------------

``make check-floorplan-1200`` runs the floorplan check of release 1.0 on the grade's placed layouts, with the
grade's stage scripts and limits, and adds what the grade must keep. Each level's die, every signal pin's layer,
shape and place, and the places and orientations of the macros or partitions must equal those of release 1.0's
placed DEF, each pin order must equal the committed one in ``doc/pin_order``, and the partition's standard cells
must fill 53% +- 3% of its core less the macros. Four bad inputs, made by ``sed`` from the grade's partition DEF
(``tests/cases/pin_moved_one_track``, ``swapped_pins``, ``wider_outline`` and ``utilization_over_band``), must
each fail it with their own message. Release 1.0's pin orders and DEFs are read, not rebuilt, so a missing one
fails the check. Only signal pins are compared; supply pins and bump sites rest on the equal die and on the
grid scripts, which the grade does not change.

Content stamps under makes side by side
---------------------------------------

Every stage depends on content stamps of its inputs, and ``make signoff`` runs several makes at once that
check the same stamps. ``make check-stamp-race`` (``tests/stamps/stamp_race.sh``, a CI step) runs 20 rounds
of 12 makes side by side on the stamps of the RTL files with the project's stamp rule and a stamp folder of
its own, half of the rounds without stamps, and fails when a make fails, a stamp does not hold its file's
checksum or a temporary file is left. Its bad input is the rule that the first release run of release 1.2
failed on (``tests/cases/stamp_rule_shared_temp.mk``, one temporary file a stamp for all makes), which fails
220 of the 240 makes. It checks the rule alone, not a whole ``make signoff``.

What is not checked
-------------------

* A full fill buffer: the runs reach at most 23 of its 24 beats.
* The lock bits of tag entries other than the six that the lock test fills first.
* Mutants that survive the sign-off draw at the top: one proved equivalent (a constant bit of a filter's
  adder tree), two equivalent by argument (the new-picture wait on pending blocks, the first-row flag of
  the alignment unit), and two that no top-level input was found to reach (the second length miss of a
  request landing with the first map beat, and a write enable of the fill buffer held on).

* The values of ``ARCACHE`` and ``ARPROT``, which the interface document gives (0011 and 000) and the
  testbench does not compare, and ``scan_out`` at the RTL level.
* The samples of blocks decoded from beats returned with an error, which the specification leaves
  undefined.
* In the crossing testbench, synchronizers are ideal flops, and a late resolution appears only as the one-edge
  delay of coincident edges. The core's synchronizer then takes the close and the reopen of the clear with the
  same delay, so the one ``clk`` cycle that the derivation adds for a late resolution is never simulated. A
  copy of the crossing with a quiet time of 31 cycles passed seeds 1 to 1,000, and one with 32 cycles passed
  seeds 1 to 1,200, so the testbench cannot tell them apart. The bus side is a model of the AHB-Lite slave
  rather than the slave itself, and clocks have no jitter.
* The back-to-back writes of the crossing testbench's second-reset scenario pass the ``core_up`` gate, which
  the register port would not. The port testbench checks the port itself, and release 1.0 fails it (section
  Register port testbench).
* In the port testbench synchronizers are ideal flops as well, so the largest held waits stay 4 or 5 under
  the bound at every ratio, and a slave that held an access up to 4 cycles too long would pass. Pulses between
  L\ :sub:`err` and L\ :sub:`min` are not asserted, as the specification leaves them open, and a second reset
  that comes after the held request has started is not asserted either. The master never cancels a transfer
  after the first ERROR cycle, and ``hresetn`` never falls on an ``hclk`` edge. The stand-in keeps every bit
  of a written word, so the register file's fields are not checked here.
* The round-robin order of the miss arbiter, which the ports do not show; the top's unit testbench checks
  it.
* An AHB-Lite write to ``STATUS`` in the same cycle as an error beat.
* An access within two ``hclk`` cycles of ``rst_n`` asserting: the bus side sees the core reset only
  through its synchronizer, so such an access can still complete with OKAY.
