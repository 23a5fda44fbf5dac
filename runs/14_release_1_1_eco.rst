Release 1.1: the register port's ECO on the routed top
=====================================================

Release 1.1 changes the register port (specification, section Register access after a core reset). This
record gives the ECO's diagnosis, what it did to the routed top of release 1.0, and its figures before and
after. The layout is E1, built by ``make eco-layout`` from the top's final database after its hold ECO
(run T17's layout), and its sign-off runs were made in the working build, one at a time, with their own
output folders.

Diagnosis
---------

The patched RTL was synthesized with release 1.0's script, which keeps every register, so every register of
release 1.0 has the same name in both netlists. ``flow/bevel_mc_eco/cones.py`` simulates each register's next
state in both netlists on 16,384 biased random patterns and lists the registers whose next state differs,
and the cones that drive them in the patched netlist. A renamed or lost register stops it
(``make eco-cones-fault``).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why the next state changes
   * - ``u_ahb_slave.state[2:0]``, ``hreadyout_q``, ``hresp_q``
     - 5
     - the held state, the ERROR after 8 down samples, ``ID`` and unmapped addresses at once
   * - ``u_ahb_slave.hrdata_q[31:0]``
     - 32
     - ``ID`` is read whatever ``core_up`` is
   * - ``u_handshake.request_q[35:0]``, ``request_toggle``
     - 37
     - the request starts only with ``core_up`` high, so their enable changes
   * - ``u_ahb_slave.down_history[6:0]``, ``reset_seen``, ``hold_count[2:0]``
     - 11
     - new

The first patch let the issue state start a request with ``core_up`` low, as release 1.0 does. With it only
the 37 registers of the slave changed. ``make port-bench-eco`` then failed (doc/verification.rst, Register
port testbench), the patch took the fix, and the ECO was built again from the new netlist without a change to
its script. The figures below are those of the fixed patch.

What the ECO does
-----------------

``flow/bevel_mc_eco/eco.tcl`` runs as one session on the top's final database, because the router's
incremental global route takes only the edits made inside its own run:

1. Create the 11 new registers as ``SDFHx1_ASAP7_75t_L``, the scan flop of the ``hclk`` registers, under their
   synthesis names.
2. Build the 258 gates of the cones from the patched synthesis, with fresh nets, reading the Q pins of kept
   registers and the outputs of the input port buffers.
3. Drive the D pins of the 74 changed and 11 new registers from the new cones, and remove the 174 gates and
   repair buffers of release 1.0 that then drive nothing.
4. Append the new registers to chain 36 after its last flop, which grows from 90 to 101 flops and ends on
   ``u_ahb_slave.hold_count[1]``. Each new flop's clock is the ``hclk`` leaf net that clocks its nearest
   ``hclk`` register (``clknet_leaf_2_hclk`` or ``clknet_leaf_3_hclk``), and its scan enable that register's.
5. Place the new cells with every cell of release 1.0 locked, repair slew on the new nets only (one
   ``INVx1`` had landed 25 um from its load: 0.39 ns against the 0.32 ns limit at SS), route the 506 nets
   whose pins changed, fill, and write the database, DEF, netlist and parasitics.

The router ended with no violation. The rows around the register port are full, so new cells went up to
26.8 um from where the placer first put them. ``doc/images/bevel_mc_eco.png`` shows them: the register
port lies in the centre channel between the south row's middle partitions and in the spine above it.

Figures before and after
------------------------

Release 1.0's figures are those of run T17's sign-off; the ECO's are those of its sign-off runs with
``--only frozen,equiv,rtl,goals`` and ``--only slack,electrical,clocks,routing,placement,structure,crossings``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (T17)
     - Release 1.1 (E1)
   * - cells added / removed / resized / moved
     - -
     - 270 / 174 / 0 / 0
   * - nets rerouted (sign-off's count, neighbours the router moved included)
     - -
     - 710
   * - placed cells
     - 47,537
     - 47,633
   * - setup at SS, ``func`` / ``shift``
     - +36.6 / +631.8 ps
     - +36.6 / +387.0 ps
   * - setup at FF, ``func`` / ``shift``
     - +207.5 / +754.5 ps
     - +207.3 / +620.7 ps
   * - hold at SS, ``func`` and ``shift``
     - +18.7 ps
     - +24.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +10.1 ps
     - +10.1 ps
   * - clock skew and latency among the top's registers
     - 24.2 / 383.8 ps
     - 24.3 / 383.9 ps

Setup at SS and hold at FF of ``func`` are unchanged to the tenth of a picosecond, so their worst paths lie
outside the patched logic. The shift mode's setup falls because the path from ``response_error_q`` on ``clk`` to ``hrdata_q`` on ``hclk`` now goes
through new nets with 34 and 38 loads that synthesis left unbuffered. It is a crossing bounded by
``set_max_delay``, and it keeps 387 ps.

``frozen`` found no change to ports, pins, pin order, outline, clock tree or placement beyond the listed
cells: the 11 new registers (each a new sink of the ``hclk`` tree) and the 174 removed gates, listed by name
from the ECO's ``removed_cells.txt``. The new gates need no entry, because the placement check judges only
the cells of the start. ``equiv`` proved 7,960 of 7,960 registers of the ECO's netlist equal to the patched
synthesis, and ``rtl`` proved the netlist against the patched RTL.

A whole sign-off run of E1 (``-j 10``) passed every check that it finished, 27 of them up to ``mutants`` at
1,880 s, and then ended without a verdict while ``drc`` ran, when the machine ran out of memory. A scan shift
build of the own checks, started beside it in a folder that held an earlier build, had gone into nested makes
without end. The scan shift check now starts from an empty folder, the two releases' own checks run one after
the other, and nothing else runs beside the tops' sign-off. The release run (E2, ``runs/15_release_1_1.rst``)
is the ECO's first whole run, and its layout equals E1's byte for byte.

What is weak
------------

* The changed registers are found by random simulation, not by proof. ``equiv`` and ``rtl`` of the ECO's
  sign-off and ``make eco-equivalence-final`` back it up: a missed register would fail them.
* Each cone is copied whole, back to registers and ports, so decode logic that release 1.0 already has is
  built a second time.
* The removed cells are named one by one under ``except``, so a change of the patch needs the list written
  again from ``removed_cells.txt``.
* The goals on cells added and removed and on nets rerouted stand about 7% above this ECO's figures.
