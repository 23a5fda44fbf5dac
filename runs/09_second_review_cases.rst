Second review cases and the register crossing
=============================================

Six cases from a second review of the plan (design review, section "Second review") were turned into tests
and run on the design at RTL freeze. Five passed on the design as it stood. The sixth, resets of both
domains close together, failed in a new testbench of the register crossing, and the crossing was redone.

Top testbench runs
------------------

The five top-level tests share two simulations, because sign-off allows a bench at most twelve runs. Both
pass in the simulator and in Verilator (sign-off's bench check, 16 of 16 items).

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Result
   * - ``length_reuse``
     - DPB slot reused with every coded length changed, by ``cmd_newpic`` and by disable and enable
     - pass: every block fetched again with ``ARLEN`` + 1 equal to its new length, every map beat read again
   * - ``picture_edge``
     - 1920 x 1080, bottom edge of both planes
     - pass: no read outside the picture's blocks or map rows, samples exact
   * - ``read_errors``
     - error responses on map beats (zero, all-ones, random data) and on data beats
     - pass: map errors with zero or all-ones data gave 5-beat bursts (80 of 80 on stream 0), no illegal
       burst, no hang, ``FILL_ERR`` on exactly the streams with errors
   * - ``sizes``
     - 18 sizes from 4 x 4 to 64 x 64
     - pass: 1,024 luma and 512 chroma beats for 64 x 64, 4 and 2 for 4 x 4
   * - ``alignments``
     - hit latency at the 16 values of the window's column modulo 16
     - pass: 21 cycles at every alignment (``FIGURE hit_latency_alignment_max 21``)

Each new check was seen to fail on a planted fault in a copy of the bench (a flipped expected length, an
old length map left in memory, a 1072-row picture, a 4-beat burst limit, a withheld burst, a latency limit
of 20).

The existing ``reconfig`` run failed in the simulator, though not in Verilator: stream 0 was still draining
after 400 status polls. The two simulators order the bench's random draws differently, and the simulator's
draw gave a disable behind 62 length misses of 100 to 200 cycles each, which took about 10 us. The poll
limit of the bench was raised to 4,000, after which the run passes in both.

Register crossing
-----------------

``mc_handshake_tb`` runs 300 reset scenarios a seed with random clock ratios and phases. On the crossing
at RTL freeze, each reset alone passed (300 of 300 seeds each), but every seed with overlapping resets
failed. One trace (seed 250, ``clk`` 932 ps, ``hclk`` 2409 ps):

.. code-block:: text

    567.346 ns  write #14 starts, toggle 0 -> 1; executed at 570.776, answered OKAY at 576.982
    576.982 ns  rst_n asserted for 1.9 ns; the core follows the toggle and is released at 580.096
    578.515 ns  hresetn asserted for 4.8 ns
    581.800 ns  the bus side's synchronized core-up flag falls, 1.7 ns after the core is running again
    584.209 ns  bus reset and core down: the request toggle is cleared, 1 -> 0
    587.552 ns  access_valid: write #14 executed again, 10.6 ns after it was answered

The bus side cleared its toggle whenever its reset met a core that it saw as down, and it saw the core
down through a synchronizer, two or three ``hclk`` edges late. A clear that arrived after the core's
release looked like a new request, and the core executed the held word again.

The crossing now clears the toggle only while the core reports itself down, whatever the bus reset does.
The core follows the toggle without executing from its reset until the bus side has opened its clear,
closed it again, and kept it closed for 64 ``clk`` cycles.

The first version of the fix had no quiet time. It kept the core's down flag low through a reset that came
while the flag was falling, until the bus side had answered the fall, so that an old answer could not be
taken for a new one. It passed the crossing bench (1,500 seeds, and a planted fault without the hold
failed 16 of 400), but the four-state gate-level check of the synthesized top failed: the flag had to
survive its own reset, so no flop of the loop through the two synchronizers had an unconditional reset, and
after power-up ``cmd_ready`` and every AHB-Lite response stayed unknown. The quiet time replaces the hold.
A reset just after a release can still make the bus side close and open its clear once more, but that
answer arrives within four ``hclk`` and three ``clk`` cycles, inside the 64 cycles as long as ``hclk`` runs
at no less than a fifteenth of ``clk``, and every flag now resets.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Simulator seeds passing
     - Verilator seeds passing
   * - at RTL freeze
     - 0 of 500
     - 0 of 200
   * - with the hold on a falling flag
     - 1,500 of 1,500
     - 150 of 150
   * - with the quiet time (as built)
     - 2,000 of 2,000
     - 200 of 200
   * - quiet time of 1 cycle (planted fault)
     - 384 of 400 (16 replays caught)
     - not run
   * - quiet time of 8 cycles
     - 400 of 400
     - not run

The 8-cycle row shows that the bench does not reach the slow ``hclk`` that would need the full quiet time,
so the 64 cycles rest on the reasoning above. The exchange makes an access in the first eight ``hclk`` and
72 ``clk`` cycles after the core's release get ERROR (three ``hclk`` cycles before), and the specification,
interface and integration notes say so, with the new limit on the ``hclk`` frequency. ``hresetn`` no longer
reaches the crossing.

Not checked: synchronizers that resolve late, jitter, and the AHB-Lite slave itself in the crossing bench,
which models it.
