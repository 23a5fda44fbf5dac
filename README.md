# Bevel-MC

Bevel-MC is the motion-compensation engine of an eight-stream 4Kp60 HEVC decoder. Eight identical
prediction pipes (`mc_pipe`, one per stream) each take prediction-unit commands, find the reference
window in a two-dimensional reference cache of four 256x64 SRAM macros, fetch and decompress missing
blocks, and run the HEVC 8-tap luma and 4-tap chroma interpolation filters at four samples a cycle. The
top level (`bevel_mc`) holds the stream register slices, the AXI4 read master shared by the pipes and the
AHB-Lite register port. The design targets ASAP7 at 1.1 GHz. The pipe is hardened once as a partition and
placed eight times. Release 1.2 adds a 1200 MHz grade of both levels (`mc_pipe_1200`, `bevel_mc_1200`),
pin-compatible with release 1.1. Release 1.3 mends three defects of the top's RTL on both current tops, as ECOs
on their routed layouts (`bevel_mc_1_3` at 1.1 GHz, `bevel_mc_1200_1_3` in the grade).

![Routed top level: eight partitions in two rows, the west band of stream slices and the spine](doc/images/bevel_mc.png)

The picture is drawn from the routed top's DEF of the release run by `flow/bevel_mc/image.py` (cells and
partitions, no wires) and scaled down; `doc/images/mc_pipe.png` shows the routed partition, drawn by
`flow/mc_pipe/image.py`.

## Targets and results

The columns of releases 1.0 and 1.1 come from one call of `make signoff` from a fresh clone at commit
58e4386 with an empty `build/` (`runs/15_release_1_1.rst`), which built release 1.0 and its ECO, release 1.1: the partition's
whole sign-off run P7, release 1.0's top run T18, release 1.1's top run E2, the flat timing runs on their
netlists and parasitics, and the project's own checks. Release 1.0's layouts of that run equal those of the
release run at f01aaf3 (P5, T12) and of the run at 8668e93 (P6, T17) byte for byte. Paths through the SRAM
macros and power figures rest on the macro's typical-only model and are estimates. The two columns of the 1200 MHz grade
come from release 1.2's release run, one call of `make signoff` from a fresh clone at commit 0bd8f54 with an
empty `build/` (`runs/18_release_1_2.rst`): the grade partition's run PG5, the grade top's run TG5, flat
timing on their netlists and parasitics and the grade's own checks. The same call signed off releases 1.0 and
1.1 again (P9, T20, E4) with every figure equal to the columns' runs P7, T18 and E2. The two columns of release 1.3 come from
release 1.3's release run, one call of `make signoff` from a fresh clone at commit 9900061 with an empty
`build/` (`runs/22_release_1_3.rst`): the runs S5 (`bevel_mc_1_3`) and SG3 (`bevel_mc_1200_1_3`), flat timing
on their netlists and parasitics and release 1.3's own checks. The same call signed off releases 1.0, 1.1 and
1.2 again (P12, T22, E7, PG8, TG7) with every figure equal to the columns' runs, and S5's and SG3's figures
equal those of S3 and SG2 (`runs/20_release_1_3_signoff.rst`).

| Target | Limit | Partition `mc_pipe` (P7) | Top `bevel_mc`, release 1.0 (T18) | Top, release 1.1 (E2) | Partition `mc_pipe_1200`, 1200 MHz grade (PG5) | Top `bevel_mc_1200`, 1200 MHz grade (TG5) | Top, release 1.3 (S5) | Grade top, release 1.3 (SG3) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock at SS with OCV, setup | 909 ps (833 ps for the grade), slack >= 0 | +36.0 ps | +36.6 ps; flat +36.6 ps (top), +38.6 ps (partitions), +136.1 ps (across) | +36.6 ps; flat +36.6 / +38.6 / +136.1 ps | +13.3 ps at 833 ps | +17.5 ps at 833 ps; flat +17.5 ps (top), +28.0 ps (partitions), +62.4 ps (across) | +36.6 ps; flat +36.6 / +38.6 / +136.0 ps | +17.0 ps at 833 ps; flat +17.0 ps (top), +28.0 ps (partitions), +62.0 ps (across) | sign-off; flat timing |
| Hold at FF | slack >= 0 | +4.8 ps | +10.1 ps; flat +10.1 / +4.8 / +30.6 ps | +10.1 ps; flat +10.1 / +4.8 / +30.4 ps | +6.6 ps | +10.1 ps; flat +10.1 / +6.6 / +26.4 ps | +9.1 ps; flat +9.1 / +4.8 / +30.6 ps | +8.9 ps; flat +8.9 / +6.6 / +26.3 ps | sign-off; flat timing |
| Hit latency | at most 23 cycles | 19 at the partition port | 21, and 21 at each of the 16 alignments | 21, and 21 at each alignment |  | 21, and 21 at each alignment | 21, and 21 at each alignment | 21, and 21 at each alignment | `workload`, `alignments` runs |
| Samples per lane and cycle on hits | at least 100% | 100% | 100% | 100% |  | 100% | 100% | 100% | `workload` run |
| Clock insertion, port to every flop and macro | at most 600 ps | 185 ps mean inside the partition | flat at SS: 343 to 441 ps with derates, 361 to 420 ps without | flat at SS: 343.5 to 441.5 ps with derates, 361.5 to 420.5 ps without | 188 ps mean inside the partition | flat at SS: 349 to 443 ps with derates, 367 to 422 ps without | flat at SS: 344.0 to 442.1 ps with derates, 362.1 to 421.0 ps without | flat at SS: 349.9 to 444.1 ps with derates, 368.3 to 423.0 ps without | sign-off; flat timing |
| Clock skew | at most 100 ps | 14.3 ps | flat spread at SS 98.0 ps with derates (58.9 without), 78.0 and 72.0 ps at TT and FF; 24.2 ps among the top's own registers | flat spread at SS 98.0 ps with derates (58.9 without), 78.1 and 72.0 ps at TT and FF; 24.3 ps among the top's own registers | 16.5 ps | flat spread at SS 94.0 ps with derates (54.6 without), 75.7 and 69.7 ps at TT and FF | flat spread at SS 98.1 ps with derates (59.0 without), 78.1 and 72.0 ps at TT and FF; 24.3 ps among the top's own registers | flat spread at SS 94.2 ps with derates (54.7 without), 75.8 and 69.9 ps at TT and FF; 28.4 ps among the top's own registers | sign-off; flat timing |
| SLVT share | at most 35% | 9.3% | 29.1% of the top's own cells, 11.6% of the whole design | 29.1% of the top's own cells, 11.6% of the whole design | 14.9% | 28.7% of the top's own cells, 16.6% of the whole design | 29.22% of the top's own cells, 11.62% of the whole design | 28.59% of the top's own cells, 16.55% of the whole design | own check |
| Partition utilization | 53% | 51.5% of the core less macros (placed) | | | 51.5% (53% +- 3%) |  |  |  | own check |
| Channels between partitions | at most 10 um | | 9.94 um | 9.94 um |  | 9.94 um | 9.94 um | 9.94 um | own check |
| Outline | goals 17,800 um2 (partition), 194,300 um2 (top), about 2:1 | 139.5 x 127.4 um, 17,782 um2 | 620.4 x 312.1 um, 193,624 um2, 1.99:1 | the same, held by `frozen` | release 1.0's, 139.5 x 127.4 um | release 1.0's, 620.4 x 312.1 um; pins and pin orders equal | release 1.1's, held by `frozen` | the grade's, held by `frozen` | sign-off `goals`, `frozen` |
| Static IR drop | 1.0% (partition), 2.0% (top) | 0.19% (1.3 mV) | 0.89% (6.2 mV) | 0.89% (6.2 mV) | 0.25% (1.7 mV) | 1.01% (7.1 mV) | 0.89% (6.2 mV) | 1.01% (7.1 mV) | sign-off |
| Routing layers | M1 to M6 (partition), M7 (top) | M2 to M6 | M2 to M7 | M2 to M7 | M2 to M6 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off |
| Cells | 52,000 (partition), 24,000 (top), synthesis at most 1.5 times | 40,009 synthesized, 45,717 placed | 30,757 synthesized, 47,537 placed | 31,114 synthesized, 47,633 placed | 39,770 synthesized, 45,265 placed | 31,327 synthesized, 49,227 placed | 30,982 synthesized, 47,939 placed | 31,096 synthesized, 49,510 placed | sign-off |
| ECO size | goals of release 1.1 | | | 270 cells added (at most 290), 174 removed (at most 185), 710 nets rerouted (at most 760) |  |  | 540 cells added (at most 580), 234 removed (at most 250), 1,246 nets rerouted (at most 1,335) | 473 cells added (at most 505), 190 removed (at most 205), 1,376 nets rerouted (at most 1,475) | sign-off `frozen`, `goals` |
| Register port: held wait, ERROR wait | at most 13 + floor(76 T<sub>clk</sub>/T<sub>hclk</sub>): 40 and 18 wait states at `hclk` 2.5 and 13.635 ns; ERROR after 8 | | | largest seen 34 and 14; ERROR after 8 in every asserted case |  | at 833 ps: bounds 38 and 17 wait states at `hclk` 2.5 and 13.635 ns; largest seen 32 and 14; ERROR after 8 | bounds 40 and 18 wait states at `hclk` 2.5 and 13.635 ns; largest seen 36 (bound 41 at its seed's clocks) and 14 (bound 18); ERROR after 8 | at 833 ps: bounds 38 and 17; largest seen 32 and 14; ERROR after 8 | `reset_access` runs, `port-bench-eco` |
| Power, workload run (estimate) | | 44.0 mW, of it 26.5 mW the macros | 374.4 mW, of it 351.9 mW the macros | 374.4 mW, of it 351.9 mW the macros | 46.6 mW, of it 27.6 mW the macros | 397.6 mW, of it 372.8 mW the macros | 374.4 mW, of it 351.9 mW the macros | 397.6 mW, of it 372.8 mW the macros | sign-off |
| Coverage, lines / branches | | 99.4% / 99.3% | 99.5% / 99.2% | 99.5% / 99.2% | 99.4% / 99.3% | 99.5% / 99.2% | 99.5% / 99.2% | 99.5% / 99.2% | sign-off |
| Mutants killed, all / control | | 100% / 95% | 93.3% / 85.0% | 93.3% / 85.0% | 100% / 95% | 93.3% / 85.0% | 93.3% / 85.0% | 93.3% / 85.0% | sign-off |
| Withdrawn 256x128 shape | absent | absent; an instance stops the build | absent | absent | absent | absent | absent | absent | flow bad-input cases |

## Status

Release 1.3 (`bevel_mc_1_3`, `bevel_mc_1200_1_3`) has had its release run, one call of `make signoff` from a
fresh clone of commit 9900061 with an empty `build/`, beside the locked limits, and `make handoff` after it
(`runs/22_release_1_3.rst`): `make signoff` ran to its end in 13,908 s and exited 2, `make handoff` exited 0
after 103 s with unchanged pin orders. All seven sign-off runs ended in SIGNOFF PASS, `lock` passing in each:
`mc_pipe` (P12, 29 checks), `mc_pipe_1200` (PG8, 28), `bevel_mc` (T22, 30), `bevel_mc_eco` (E7, 30),
`bevel_mc_1200` (TG7, 29), `bevel_mc_1_3` (S5, 30) and `bevel_mc_1200_1_3` (SG3, 30, `frozen`, `goals`,
`levels` and `drc` included in both new tops). Release 1.3's own checks passed on both new tops (scan shift,
four-state, SLVT share, floorplan, flat timing, the two-step equivalence with its bad input, the crossing and
port benches with their bad inputs, and the new tests, each failing on release 1.1's sources), but for the
one-step equivalence of each final netlist, INCONCLUSIVE as in every earlier call and listed as a miss. The call
exited 2 for that miss and for one own check of release 1.1: the scan shift check on release 1.1's top, whose
simulator build crashed when two makes built the partition's folder at once. The same check failed again so
when run by hand in the clone, and passed there with commit a375f29, which builds one job at a time; `make
signoff` has not been run at that commit. So release 1.3 is signed off by sign-off (every run SIGNOFF PASS) but
not closed: one own check of release 1.3 is a listed miss, and the release run's own check of release 1.1
failed on a fault of the check's build, mended after it.
`make ci`, with the lock, design, bench and early sign-off steps of both new configurations, passed through
`.ci/run` in a fresh clone of commit ee7c933 with an empty `HOME` (36 steps in 871 s) and in one of commit
4ab8bcd (1,675 s on an otherwise idle machine); the project's CI passed on commit c5601ec in 1,057 s.

Release 1.2, the 1200 MHz grade, is signed off. One call of `make signoff` from a fresh clone at commit
0bd8f54 with an empty `build/` ran to its end in 16,198 s and exited 0, and `make handoff` then exited 0 after
163 s (`runs/18_release_1_2.rst`). In that call `mc_pipe` (P9, 29 checks), `bevel_mc` (T20, 30) and
`bevel_mc_eco` (E4, 30) ended in SIGNOFF PASS again, and then `mc_pipe_1200` (PG5, 28 checks) and
`bevel_mc_1200` (TG5, 29 checks, `levels` and `drc` included) ended in SIGNOFF PASS, `lock` passing in all
five; every own check of the three releases passed in the same call. The grade's port bench bad input is not
part of `make signoff` and was run once in the same clone after it, failing as it must. The first release run,
at commit 3f5b4a6, had failed in the grade's part on a race between two makes over the content stamps
(`runs/17_release_1_2_first_run.rst`), which commit af8cf58 mends.

Release 1.0 (both levels) and release 1.1 (the ECO'd top) are routed, merged to GDS and signed off. One
call of `make signoff` from a fresh clone at commit 58e4386 with an empty `build/` ran to its end in
10,380 s and exited 0 (`runs/15_release_1_1.rst`): the partition's run P7 ends in SIGNOFF PASS with 29
checks, release 1.0's top run T18 in SIGNOFF PASS with 30 checks, `lock` and `record` included, and release
1.1's top run E2 in SIGNOFF PASS with 30 checks, `lock` and `frozen` included, whose figures it recorded.
Every own check of both releases passed in the same call: the scan shift simulation through all 37 chains
(chain 36 with 90 flops in release 1.0 and 101 in release 1.1), the four-state simulation after reset on the
synthesized netlists, the SLVT share, the floorplan targets, the crossing bench and its expected failure
with a quiet time of 30 cycles, the register port bench on release 1.1, the equivalence of release 1.1's
final netlist with the patched RTL, and flat timing across both levels of each release. `make handoff`
then exited 0 and wrote release 1.1's views beside release 1.0's. The `lock` check reads the locked limits
beside the project, which were placed beside that clone; in a clone without them it is not applicable.

`make ci` (32 steps in three lanes side by side, the grade's and the stamp race check included) passed in a
fresh clone of commit af8cf58 with an empty `HOME` in 1,464 s through `.ci/run`, beside the grade's layouts
and the own checks of releases 1.0 and 1.1, and passed again when the release commit 0bd8f54 landed, in
1,186 s, and through `.ci/run` in a fresh clone of commit 6ad03de (the release run's record) with an empty
`HOME`, 32 steps in 1,319 s on an otherwise idle machine.

RTL freeze was declared at commit 17f16cc, and release 1.0's RTL is locked. Release 1.1 changes it only
through the patches in `eco/`. The partition's RTL is unchanged since the freeze.

Open items:

* Release 1.3's one-step equivalence of each final netlist with the patched RTL ends INCONCLUSIVE on both
  tops, while the two-step one passes (section Release 1.3), in the release run too.
* In release 1.3's release run the scan shift check on release 1.1's top failed: its hierarchical simulator
  build ran two makes in one folder and crashed. Commit a375f29 builds one job at a time, and the check then
  passed in the same clone, but no `make signoff` has run at that commit.
* `make signoff` starts each set of own checks 2,100 s into its step; in the release run the top runs ended
  after 19 to 26 minutes, so each later step waited about 15 minutes (`runs/22_release_1_3.rst`).
* The largest held wait seen on release 1.3 at the nominal clocks is 36 wait states, against the bound of 41 at
  the clocks of the port-bench seed that saw it (the bound is 40 at `clk` 909 ps and `hclk` 2.5 ns)
  (`make benches-1-3`).
* The grade's ECO of release 1.3 leaves the flow's own estimate of the partition's input at
  `u_pipe2/cfg_enable` at -15.2 ps in the budget scene; sign-off times the partition's view and passes setup
  at +17.0 ps.
* Release 1.2's release run ran on a machine without the earlier builds, so its DEFs were compared with the
  earlier runs' only through their sign-off figures, which are all equal, and through the grade top's picture,
  which equals the committed one byte for byte; no byte-for-byte comparison of the DEFs was made.
* The port bench's bad input on the grade (`make port-bench-fault-1200`) is not in `make signoff` or CI; it was
  run once in the release run's clone after that call, and failed as it must.
* A final stage of the top made again leaves the hold ECO looking up to date within that make call, because
  the final stage's copy of its files before the ECO (`pre_eco/final.odb`) is named by a rule with only an
  order-only prerequisite. The failed release run rebuilt release 1.0's top that way, and release 1.1's ECO
  was then made in the same make on the files without the hold ECO; a later make redoes the hold ECO. A build from a clean checkout makes each stage once and is not affected; the rule is
  not mended yet.
* What the grade's benches cannot show at its clocks stands in `tb/pending`: at 16.4 core periods the
  crossing bench lines up an `hclk` edge with a `clk` edge only once in 833, so late synchronizer resolution
  is hardly simulated (a quiet time of 34 cycles, one under the grade's bound of 35, passes every seed), and
  some bad inputs of the port bench fail no seed at 13.635 ns (`port_1200_faults`).
* Release 1.1's `make port-bench-faults` stops at its bad input `hold_on_down`, which now fails only another
  check, so the port bench's check "start between the two answers" has no bad input that fails it
  (`tb/pending`, `port_bench_faults`).
* The top's four-state bench read the status register as `0000000X` over AHB-Lite without failing. It is
  release 1.0's bench; the weakness was seen on the grade's netlist in a development build and is not mended
  (in release 1.2's release run it read `00000002` on all three tops).
* The top's global route ends with 8 gcell edges one track over, with no edge short of tracks on its layers
  (344 edges with the scripts of T6): 5 at the west band's corners with the spine, in gcell rows that the
  partition rows' edges cut, and 3 in the miss and configuration regions of pipes 0 and 7. Trials T13 to
  T16 cleared the 3 but not the corners (`runs/13_overflow_and_one_run.rst`). Detailed routing was started on
  it and ends with no violation. It stands in `tb/pending`, and release 1.1 inherits it.
* Release 1.0's register port can start a request with `core_up` low: `make port-bench` fails 36 of 200
  seeds (`tb/pending`, `port_bench`). The quiet time keeps the core from executing it, and the access
  gets ERROR. Release 1.0's RTL is locked, so the miss stays; release 1.1 answers ERROR in that state.
* In release 1.1, a `rst_n` pulse between 6 T<sub>hclk</sub> - 4 T<sub>clk</sub> and the required nine
  `hclk` periods leaves an access taken right after it to end in ERROR or be served, depending on the clock
  phases. The plan asks for ERROR below the minimum; no asynchronous bus side can time a pulse more finely
  than its samples, so the specification states the band. Shorter pulses always give ERROR.
* The held wait of release 1.1 (up to 40 wait states at the nominal clocks) exceeds the usual 16, as the
  integration notes state. The testbenches' synchronizers are ideal flops, so the largest waits seen (34 and
  14) stay under the bounds (40 and 18).
* The flat clock spread meets 100 ps with 2 ps to spare (98.0 ps at SS with derates) in releases 1.0 and 1.1,
  and with 6 ps in the grade's release run (94.0 ps, flat timing on TG5).
* The pipe has about 40,000 cells and the top's own logic about 31,000, against estimates of 26,000 and
  12,000. No lane count comes within 15% of the estimate, so `LANES` stays at 4
  (`runs/01_lane_count.rst`, review finding 13), and both outlines are larger than the plan's.
* The west band is 27 um wide, not the plan's 15 um, and the spine 49.68 um; the die stays inside the
  outline goal of RTL freeze.
* The hand-off's timing and drop reports use the flow's extraction and the timer's default activity and
  read differently from sign-off's (release 1.1's top: drop 1.59% against 0.89%); sign-off's figures are the
  ones to judge.

## Release 1.3

Release 1.3 mends three defects in the top's RTL that releases 1.0, 1.1 and 1.2 share (release notes; design
review, findings 22 to 24): a disable left up to two accepted commands in the top's command slice while
`STATUS.IDLE` read 1, the crossing's error flag could change at a core reset while the bus side loaded its
response, and an access in the first `hclk` cycle after `hresetn` could be lost when the bus reset
synchronizer's first stage resolved late. The mends are `eco/rtl_1_3.patch` and the tests
`eco/tb_1_3.patch`, which `make sources-1-3` applies after release 1.1's patches to a copy in
`build/bevel_mc_1_3/src`; `make tests-1-3` shows each new test failing on release 1.1's sources and passing
on release 1.3's. Both current tops take the mends as ECOs on their signed-off routed databases, release
1.1's top by `make r13-layout` and the grade's top by `make grade-1-3-r13-layout`, with
`flow/bevel_mc_1_3/eco.tcl`: every kept register stays in its instance, scan flop and chain place, the
changed cones and the eight partitions' `cfg_enable` pins are driven again from the patched synthesis, the new
register is a scan flop at the end of the `hclk` chain, and only the changed nets are routed again. Their
sign-off configurations are `signoff/bevel_mc_1_3.toml` and `signoff/bevel_mc_1200_1_3.toml`, with the
locked limits of their names and `[frozen]` tables against the layouts they start from. The partitions are
unchanged. The ECOs, the causes found in their paths and their figures are in `runs/19_release_1_3_eco.rst`.

![Release 1.3's ECO on release 1.1's top: cells added (red) and removed (blue outlines) over the kept layout](doc/images/bevel_mc_1_3_eco.png)

The picture is drawn by `flow/bevel_mc_eco/image.py` (`make r13-image`) from the start and final DEF of layout
R11; `doc/images/bevel_mc_1200_1_3_eco.png` is the grade's, from RG6. Both pictures drawn again from the final DEFs of the
call of `make signoff-1-3` at commit cb79b4d equal the committed ones byte for byte. The new cells gather at the register
port in the channel between pipes 6 and 5, at the command slices in the west band, beside the pipes'
`cfg_enable` pins, and as buffers along the spine.

Release 1.3's release run is one `make signoff` and `make handoff` from a fresh clone at commit 9900061 (run
record Release run of release 1.3 from a clean checkout):

- Closed: SIGNOFF PASS of `bevel_mc_1_3` (S5: setup +36.6 ps at SS, hold +9.1 ps at FF, drop 0.89%, DRC 0
  in 404 windows; 540 cells added, 234 removed, 1,246 nets rerouted) and of `bevel_mc_1200_1_3` (SG3: setup
  +17.0 ps at 833 ps, hold +8.9 ps, drop 1.01%; 473 added, 190 removed, 1,376 rerouted), each with `frozen`
  against the layout it starts from, beside SIGNOFF PASS of releases 1.0, 1.1 and 1.2 in the same call; flat
  timing across both levels (release 1.3: +36.6 ps top, +38.6 ps partitions, +136.0 ps across at SS, spread
  98.1 ps; the grade: +17.0, +28.0 and +62.0 ps, spread 94.2 ps); scan shift through all 37 chains,
  four-state, SLVT share and floorplan on both; the new tests, each failing on release 1.1's sources; the
  crossing and port benches with their bad inputs at both grades' clocks; the equivalence of each final
  netlist with the patched RTL in two steps through the patched synthesis, with its bad input; the hand-off
  with unchanged pin orders. Figures on paths through the SRAMs and power figures are estimates (typical-only
  model).
- Open: the one-step equivalence job on each final netlist, INCONCLUSIVE on both tops when the search for a
  relation between the registers ran out of its budget, with no difference shown; it stays in the checks as
  a miss (run record, Own checks; `tools/README.rst`, Equivalence). The release run's scan shift check of
  release 1.1 failed on its build (section Status).
  `flow/bevel_mc_1_3/eco.tcl` repeats parts of release 1.1's frozen ECO script. Release 1.3's layouts left no
  ECO script or patch unused.

## Release 1.2

Release 1.2 is the 1200 MHz speed grade: both levels closed with `clk` at 833 ps at SS with OCV and hold at
FF, with release 1.1's function, inside release 1.0's outlines, pin positions, pin orders and bump sites, so
that the SoC can take it in place of release 1.1 (specification, section 1200 MHz speed grade; integration
notes, section 1200 MHz speed grade). Its synthesis reads release 1.1's sources as `make eco-sources` writes
them, and `make grade-TARGET` runs release 1.0's rules for it in a make of its own (`mk/grade_1200.mk`) with
its folders `build/mc_pipe_1200` and `build/bevel_mc_1200`, its constraints (the period stands in
`constraints/clock_1200.sdc`), and its own scripts for the stages that differ: the partition's floorplan with
release 1.0's outline as fixed numbers, the pins of both levels from release 1.0's pin shapes, and the
partition's placement, which takes inverter pairs out of the chains' outputs. The RTL is not changed: no path
needed it. The grade's sign-off configurations are `signoff/mc_pipe_1200.toml` and
`signoff/bevel_mc_1200.toml`, with the locked limits of their names.

![The grade's routed top level, drawn as the release 1.0 picture above](doc/images/bevel_mc_1200.png)

The picture is drawn by `flow/bevel_mc/image.py` from the final DEF of the grade's development run TG2 at 900
pixels, and drawn again from the release run's TG5 it is the same file byte for byte;
`doc/images/mc_pipe_1200.png` is the routed partition of PG2, drawn by `flow/mc_pipe/image.py` and scaled to
400 pixels (not drawn again from PG5). The runs, their worst paths and the changes between them are in
`runs/16_grade_1200.rst`.

Release 1.2 is commit 0bd8f54, the commit of its release run (`runs/18_release_1_2.rst`): one `make signoff`
from a fresh clone with an empty `build/`, which built and signed off releases 1.0 and 1.1 and then the grade,
in 4 h 30 min, and one `make handoff`, which wrote the grade's views into `build/handoff/grade_1200` beside
the others with both pin orders equal to the committed ones. Its figures:

* `mc_pipe_1200` run PG5: SIGNOFF PASS, 28 checks. Setup +13.3 ps at SS (`cmd_valid` into the command queue),
  hold +6.6 ps at FF, drop 0.25%, 0 DRC violations.
* `bevel_mc_1200` run TG5: SIGNOFF PASS, 29 checks, `levels` and `drc` included. Setup +17.5 ps at SS
  (`cmd_valid[5]` into its command slice), hold +10.1 ps at FF, worst output path +64.0 ps (the core
  reset synchronizer's output to the west edge's `pred_last[4]`), drop 1.01% (7.1 mV), hit latency 21 cycles, 0 DRC violations.
* The grade's own checks in the same call: the floorplan check on both levels (outlines, pin positions and
  both pin orders equal to release 1.0's, utilization 51.5%) and its four bad inputs; the SLVT share (14.9%
  in the partition, 28.7% of the top's own cells, 16.55% of the whole design); scan shift through all 37
  chains; four-state after reset on both synthesized netlists; flat timing across both levels at 833 ps,
  FLAT TIMING PASS (setup +17.5, +28.0 and +62.4 ps at SS, hold +10.1, +6.6 and +26.4 ps at FF for the top,
  the partitions and across; insertion 349 to 443 ps and spread 94.0 ps at SS with derates); the crossing
  bench (200 seeds, and a quiet time of 33 cycles failing 82, as it must) and the register port bench (held
  wait at most 32 of 38 and 14 of 17 wait states, ERROR after 8) at 833 ps with `hclk` at 2.5 and 13.635 ns.

Before it, the first release run at 3f5b4a6 failed in the grade's part on the stamp race
(`runs/17_release_1_2_first_run.rst`), and the grade's development runs in the working build (design files
and layout scripts of commit 570d561, sign-off configurations of commit d028747) gave the same setup, hold, drop and cell figures:

* `mc_pipe_1200` run PG2: SIGNOFF PASS, 28 checks, figures recorded in `runs/signoff.csv`. Setup +13.3 ps at
  SS (`cmd_valid` into the command queue), hold +6.6 ps at FF, drop 0.25%, 0 DRC violations.
* `bevel_mc_1200` run TG2: SIGNOFF PASS, 29 checks, `levels` and `drc` included, figures recorded. Setup
  +17.5 ps at SS (`cmd_valid[5]` into its command slice), hold +10.1 ps at FF, `rst_n` to the west edge's
  `pred_last[4]` +83.3 ps, drop 1.01% (7.1 mV), hit latency 21 cycles, 0 DRC violations.
* Own checks on the same build, each run once: the floorplan check on both levels (outlines, 332 and 1,456
  pin shapes and both pin orders equal to release 1.0's, utilization 51.5%) and its four bad inputs; the
  SLVT share (14.9% in the partition, 28.7% of the top's own cells, 16.6% of the whole design); scan shift
  through all 37 chains; four-state after reset on both synthesized netlists; flat timing across both levels
  at 833 ps, FLAT TIMING PASS at every corner with and without derates (setup +17.5, +28.0 and +62.4 ps at
  SS, hold +10.1, +6.6 and +26.4 ps at FF for the top, the partitions and across; insertion 349 to 443 ps
  and spread 94.0 ps at SS with derates), read on the parasitics of TG2's layout from the sign-off run before
  the last; the crossing and port benches at 833 ps with `hclk` at 2.5 and 13.635 ns and their bad inputs.
* `make handoff-grade` wrote both levels' views into `build/handoff/grade_1200`, and both pin orders equal
  the committed ones. Its own reports read setup +13.4 ps (top) and +11.4 ps (partition), hold +10.3 and
  +6.9 ps, and a drop of 1.74% at the top with the timer's default activity; sign-off's figures are the ones
  to judge.
* `make ci` (31 steps) passed through `.ci/run` in a fresh clone of commit e43678c with an empty `HOME` in
  1,250 s on an otherwise idle machine (and at commit e14bfb9 in 2,126 s beside a sign-off run).

No path needed an RTL change: the grade closed with synthesis at effort 3 on the partition, a reset budget
moved from the partition to the top (350 ps instead of 300), and release 1.0's repair and hold ECO. The
review's finding that the quiet time needs 32 of its 64 cycles at 400 MHz does not follow from the
specification's formula, which gives 9 (2.5 ns is 3.0 core periods); 35 at 13.635 ns is the grade's bound.

## Release 1.1

Release 1.1 changes the AHB-Lite register port of the top only: an access that arrives while the core
settles after a reset is held and served instead of answered with ERROR, `ID` and unmapped addresses are
answered at once in every state of the core, and a long core reset gives ERROR after 8 wait states (release
notes; specification, section Register access after a core reset). It is built as an ECO on the routed top
of release 1.0: the RTL and testbench changes are patches in `eco/`, which `make eco-sources` applies to a
copy, and `flow/bevel_mc_eco/eco.tcl` re-drives the changed registers from the patched synthesis on the
top's final database. Its sign-off configuration is `signoff/bevel_mc_eco.toml`, with a `[frozen]` table
against release 1.0's layout. The partition is unchanged.

![Release 1.1's ECO: cells added (red, registers dark red) and removed (blue outlines) around the register port](doc/images/bevel_mc_eco.png)

The picture is drawn by `flow/bevel_mc_eco/image.py` (`make eco-image`) from the ECO's start and final DEF
of the ECO's dev build E1, whose DEF the release run reproduced byte for byte. The ECO's diagnosis and its
figures before and after are in `runs/14_release_1_1_eco.rst`.

Release 1.1 is commit 58e4386, the commit of its release run (`runs/15_release_1_1.rst`). `make signoff`
still builds and signs off release 1.0 from the locked RTL and then builds the ECO on release 1.0's final
database, and `make handoff` writes release 1.1's top into `build/handoff/bevel_mc_eco` beside release 1.0's.
The one later change to the build is CI's (commit 3063463), which passes release 1.1's function checks as a
variable; it changes no design file, constraint or layout script.

## Release 1.0

Release 1.0 is commit f01aaf3, the commit of the release run (`runs/12_release.rst`). It contains the
RTL of both levels, their testbenches, constraints by mode, the synthesis, floorplan, scan, power grid,
placement, clock tree, routing and ECO scripts, the sign-off configuration, the documents and the pin order
of each level. `make signoff` and `make handoff` rebuild from it every file that chip integration
receives: the databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, the pin
orders and the timing and drop reports. Later commits add records and documents, and one change to the make rules of the equivalence jobs
(commit fa989c9, which keeps their folders apart in a fresh clone); none changes a design file, a
constraint or a layout script.

It leaves open the global-route overflow above. `make signoff` ran to its end in one call at commit 8668e93,
whose design files are the release's.

## Documents

| Document | Contents |
|---|---| --- |---|
| [doc/specification.rst](doc/specification.rst) | the design: pipe, cache, top, clocks and resets, latency, floorplan, power, timing and DFT |
| [doc/interface.rst](doc/interface.rst) | ports, output order, registers, and the outcome wherever requests meet |
| [doc/format.rst](doc/format.rst) | the compressed reference format and its length map |
| [doc/integration.rst](doc/integration.rst) | clock root, resets, memory fabric, programming, power and bumps, scan chains and pin orders at integration |
| [doc/bank_map.rst](doc/bank_map.rst) | map of the old cache banks to the new macros |
| [doc/pin_order/](doc/pin_order/) | the pin order of each level, written by `make pin-order` |
| [doc/design_review.rst](doc/design_review.rst) | the reviews, with the test or run that covers each finding |
| [doc/release_notes.rst](doc/release_notes.rst) | what releases 1.3, 1.2 and 1.1 change, and release 1.0's behaviour |
| [doc/verification.rst](doc/verification.rst) | reference model, protocol models and testbenches |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which tool runs each step |

## Building

You need the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, OpenROAD, Verilator, KLayout, Python 3
with pytest and numpy, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs a level off. The synthesis, layout, simulation and equivalence tools that the flow calls are named
in `tools/README.rst`; every command line that names them is in `tools/`. `build/` holds every result and
can be a link to a cache folder.

| Command | What it does |
|---|---| --- |---|
| `make ci` | the checks of every landing in three lanes side by side (the test command; `.ci/run` calls it) |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, the top's hold ECO, release 1.1's ECO on it, the whole sign-off runs of `mc_pipe`, `bevel_mc` and `bevel_mc_eco`, the own checks of both releases, the 1200 MHz grade's two levels and release 1.3's ECOs on both tops, with the runs of `mc_pipe_1200`, `bevel_mc_1200`, `bevel_mc_1_3` and `bevel_mc_1200_1_3` and every release's own checks: the layouts and the partitions' runs first, then the five top runs one at a time at 14 jobs, with release 1.3's ECOs, proofs and tests beside the first two and one set of own checks beside each (`SIGNOFF_RECORD=--record` records the figures of changed layouts, `ECO_SIGNOFF_RECORD=--record` only release 1.1's, `GRADE_SIGNOFF_RECORD=--record` only the grade's, `R13_SIGNOFF_RECORD=--record` only release 1.3's) |
| `make handoff` | the hand-off of both levels, of release 1.1's top, of the grade's two levels and of release 1.3's two tops from the signed-off layouts, listed below (`make handoff-pipe`, `handoff-top`, `handoff-eco`, `handoff-grade`, `handoff-r13` and `handoff-grade-1-3` make one release's) |
| `make pin-order` | the committed pin order files written again from the routed layouts |
| `make pipe-route`, `make pipe-gds`, `make pipe-views` | the partition from RTL to a routed database, its GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts`, `make top-grt` | the top level through placement, clock tree and global route |
| `make top-final`, `make top-eco`, `make top-gds` | the top to its final database, the hold ECO on it, and the GDS |
| `make top-clock-arrivals` | the top's register clock arrivals against the partitions' flops on a stage's database |
| `make scan-shift-pipe`, `make four-state-pipe`, `make slvt-pipe` | the project's own checks (also `-top`) |
| `make check-floorplan`, `make handshake-bench`, `make flat-timing` | floorplan targets, the register crossing under resets, both levels timed flat (and `-fault` and `-short` targets that show each failing on bad inputs) |
| `make model`, `make model-test` | the protocol models (outside CI) and the reference model's tests |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-gds` | release 1.1: the patched RTL and testbench, their synthesis, the ECO on the top's final database, and its GDS |
| `make signoff-eco`, `make signoff-eco-checks`, `make eco-equivalence-final`, `make eco-image` | release 1.1's sign-off run, its own checks, the equivalence of its netlist with the patched RTL, and the picture of the patch |
| `make port-bench`, `make port-bench-eco`, `make handshake-bench-eco` | the register port under core and fabric resets on each release (release 1.0 fails it, a listed miss), and the crossing on release 1.1 |
| `make grade-TARGET` | any target of the two levels above for the 1200 MHz grade, such as `grade-pipe-route`, `grade-pipe-views`, `grade-top-final`, `grade-top-eco` |
| `make signoff-grade-checks`, `make check-floorplan-1200` | the grade's own checks, and its floorplan against release 1.0's outlines, pins and pin orders |
| `make handshake-bench-1200`, `make port-bench-1200` | the crossing and register port benches on the grade's sources at 833 ps with `hclk` at 2.5 and 13.635 ns (and `handshake-bench-short-1200`, `port-bench-fault-1200` on bad inputs) |
| `make sources-1-3`, `make tests-1-3`, `make benches-1-3` | release 1.3: the patched copies, each new test failing on release 1.1's sources and passing on release 1.3's, and the crossing and port benches with their bad inputs on release 1.3 at both grades' clocks |
| `make r13-layout`, `make r13-gds`, `make r13-equivalence-final`, `make r13-image` | release 1.3's ECO on release 1.1's top, its GDS, the equivalence of its netlist with the patched RTL, and the picture of the patch (`make grade-1-3-TARGET` makes each for the grade's top) |
| `make signoff-1-3` | release 1.3 alone from a clean checkout: the layouts its ECOs start from, both partitions' runs, both ECOs, the runs of `bevel_mc_1_3` and `bevel_mc_1200_1_3` (the grade's 30 minutes after the other) and release 1.3's own checks (`R13_SIGNOFF_RECORD=--record` records their figures) |
| `make signoff-1-3-checks`, `make signoff-grade-1-3-checks` | the own checks of both tops of release 1.3 (`make r13-steps-equivalence` and `r13-steps-equivalence-fault` are the two-step equivalence and its bad input) |

`make handoff` writes, for each level into `build/handoff/mc_pipe` and `build/handoff/bevel_mc`: the
routed database (`.odb`) and DEF, the GDS, the LEF abstract, Liberty at SS, TT and FF (a session a
corner, from constraints without the driving cell), the final netlist, SPEF for each corner, the SDC of
the `func` and `shift` modes, the pin order, and in `reports/` the setup reports at SS and hold reports at
FF of both modes with their worst paths, the power at TT and the static drop of each rail. None of these
files is committed; the pin orders are committed in `doc/pin_order` and `make handoff` fails if the
layout's differ.

Release 1.1's top, the ECO on the top of release 1.0, gets the same files and reports in
`build/handoff/bevel_mc_eco`, with the partition of `build/handoff/mc_pipe`. Its files keep the module's
name (`bevel_mc.gds`, `bevel_mc_SS.lib` and so on), as do the cells in its views, so you can take either
top's folder as it is. Its manifest names the release. The ECO must not move a pin, so its pin order must
equal `doc/pin_order/bevel_mc.pin_order` in every line but the first, which names the database.

The grade's two levels get the same files and reports in `build/handoff/grade_1200/mc_pipe` and
`build/handoff/grade_1200/bevel_mc`, under release 1.0's names. Their manifests name the release, and each pin
order must equal the committed one in every line but the first, which names the database.

Release 1.3's two tops get the same files and reports in `build/handoff/bevel_mc_1_3` (with the partition of
`build/handoff/mc_pipe`) and `build/handoff/grade_1200_1_3/bevel_mc` (with the grade's partition of
`build/handoff/grade_1200/mc_pipe`), under the module's name. Their manifests name the release and the top it
was made on, and each pin order must equal `doc/pin_order/bevel_mc.pin_order` in every line but the first.

Every stage depends on the content of its inputs, not their dates, so a stage is redone only when a file
that it reads has changed.
