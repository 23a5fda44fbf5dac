# Bevel-MC

Bevel-MC is the motion-compensation engine of an eight-stream 4Kp60 HEVC decoder. Eight identical
prediction pipes (`mc_pipe`, one per stream) each take prediction-unit commands, find the reference
window in a two-dimensional reference cache of four 256x64 SRAM macros, fetch and decompress missing
blocks, and run the HEVC 8-tap luma and 4-tap chroma interpolation filters at four samples a cycle. The
top level (`bevel_mc`) holds the stream register slices, the AXI4 read master shared by the pipes and the
AHB-Lite register port. The design targets ASAP7 at 1.1 GHz. The pipe is hardened once as a partition and
placed eight times.

![Routed top level: eight partitions in two rows, the west band of stream slices and the spine](doc/images/bevel_mc.png)

The picture is drawn from the routed top's DEF by `flow/bevel_mc/image.py` (cells and partitions, no wires)
and scaled down; `doc/images/mc_pipe.png` shows the routed partition, drawn by `flow/mc_pipe/image.py`.

## Targets and results

Figures come from the runs named in the last column, recorded in [runs/](runs/). The partition's come
from its whole sign-off run P3 (commit 2e3ea5e, partition RTL of commit 17f16cc). The top's come from its
whole sign-off run T6 and the flat timing run on the same netlist and parasitics, at the commit that records them (RTL of
commit 469ce74). Paths through the SRAM macros and power figures rest on the macro's typical-only model
and are estimates.

| Target | Limit | Partition `mc_pipe` | Top `bevel_mc` | Run |
|---|---|---|---|---|
| Core clock at SS with OCV, setup | 909 ps, slack >= 0 | +31.9 ps | +8.5 ps; flat +8.5 ps (top), +49.0 ps (partitions), +76.8 ps (across) | P3; T6; flat |
| Hold at FF | slack >= 0 | +7.0 ps | +8.6 ps; flat +8.6 / +7.0 / +41.8 ps | P3; T6; flat |
| Hit latency | at most 23 cycles | 19 at the partition port | 21, and 21 at each of the 16 alignments | `workload`, `alignments` runs |
| Samples per lane and cycle on hits | at least 100% | 100% | 100% | `workload` run |
| Clock insertion, port to every flop and macro | at most 600 ps | 179 ps mean inside the partition | flat at SS: 356 to 459 ps with derates, 375 to 437 ps without; 410 ps mean at the top's own registers in sign-off | P3; flat; T6 |
| Clock skew | at most 100 ps | 21.7 ps | flat spread at SS: **102.6 ps with derates** (open), 62.0 ps without; 78.9 and 64.7 ps at TT and FF with derates; 28.9 ps among the top's own registers in sign-off | P3; flat; T6 |
| SLVT share | at most 35% | 11.0% | 24.0% of the top's own cells, 12.5% of the whole design | own check |
| Partition utilization | 53% | 51.7% of the core less macros (placed) | | own check |
| Channels between partitions | at most 10 um | | 9.94 um | own check |
| Outline | about 2:1 | 139.5 x 127.4 um | 608.3 x 319.4 um, 1.90:1 (0.194 mm2) | T2 |
| Static IR drop | 1.0% (partition), 2.0% (top) | 0.19% | 0.97% (6.8 mV) | P3; T6 |
| Routing layers | M1 to M6 (partition), M7 (top) | M2 to M6 | M2 to M7 | P3, T6 |
| Cells | 52,000 (partition), 24,000 (top), synthesis at most 1.5 times | 40,009 | 31,238 | P3, T6 |
| Withdrawn 256x128 shape | absent | absent; an instance stops the build | absent | flow bad-input cases |


## Status

Both levels are routed, merged to GDS and signed off on the layout of this commit. The partition's
whole sign-off run ends in SIGNOFF PASS (run P4, on the GDS with the SRAM macro left empty; its figures
equal run P3's). The top's whole sign-off run ends in SIGNOFF PASS with 29 checks (run T6,
`runs/10_top_reflow_and_signoff.rst`), with setup +8.5 ps at SS and hold +8.6 ps at FF. The flat timing run across both levels
(`make flat-timing`) meets every slack at every corner with and without derates, and keeps insertion
under 600 ps, but the spread of the clock arrival at SS with derates is 102.6 ps against the plan's
100 ps, so that own check fails and stands in `signoff/pending`.

The project's own checks on the signed layout: the scan shift simulation passes through all 37 chains of
the routed netlists (`make scan-shift-top`, which takes the partition's chains along), the four-state
simulation after reset leaves no control output unknown on the synthesized netlists of both levels, the
SLVT share, the partition utilization, the channel widths and the outline are within their targets
(`make slvt-top`, `make check-floorplan`), and the register crossing passes its 200-seed testbench.

RTL freeze was declared at commit 17f16cc. The register crossing of the top was changed after it, at
commit 469ce74, because a testbench of the crossing failed every seed with resets of both domains close
together (`runs/09_second_review_cases.rst`). The partition's RTL is unchanged since the freeze. Later RTL
changes need a reason from a report, a review or a failing test.

Open items:

* Flat clock spread at SS with derates: 102.6 ps, 2.6 ps over the plan's 100 ps. The earliest sink is a
  partition flop and the latest a stream slice register in the west band. Without derates it is 62.0 ps.
* The top's global route still overflows at the west band's south corner, where the eight streams' wires
  turn into the spine (344 edges in T4; detailed routing clears them with no violation). The spine's own
  congestion is gone.
* Sign-off's `rtl` check cannot follow the partitions' outputs at the top, so the registers that they feed
  are listed under `[[retimed]]` in `signoff/bevel_mc.toml`; the top's own equivalence job
  (`make top-equivalence-synth`) proves them, with the partitions compared at their pins.
* The register port answers ERROR for up to eight `hclk` and 72 `clk` cycles after a core reset, and
  `hclk` must run at no less than a fifteenth of `clk` (integration notes). The quiet time of 64 cycles
  rests on reasoning: the crossing testbench also passed with 8.
* The pipe has about 40,000 cells and the top's own logic about 31,000, against estimates of 26,000 and
  12,000. No lane count comes within 15% of the estimate, so `LANES` stays at 4
  (`runs/01_lane_count.rst`, review finding 13). The partition and die outlines are therefore larger than
  the plan's 116 x 92 um and 515 x 250 um.
* The top's outline is 1.90:1, because a 50 um spine beside partitions of this shape cannot give 2:1.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: pipe, cache, top, clocks and resets, latency, floorplan, power, timing and DFT |
| [doc/interface.rst](doc/interface.rst) | ports, output order, registers, and the outcome wherever requests meet |
| [doc/format.rst](doc/format.rst) | the compressed reference format and its length map |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, memory fabric, programming, power and scan at integration |
| [doc/bank_map.rst](doc/bank_map.rst) | map of the old cache banks to the new macros |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, with the test or run that covers each finding |
| [doc/verification.rst](doc/verification.rst) | reference model, protocol models and testbenches |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which tool runs each step |

## Building

You need the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, OpenROAD, Verilator, KLayout, Python 3
with pytest and numpy, and the `signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools that the flow calls are named in `tools/README.rst`; every command line
that names them is in `tools/*.mk`. `build/` holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make pipe-route`, `make pipe-gds`, `make pipe-views` | the partition from RTL to a routed database, its GDS and its LEF and Liberty views |
| `make top-place`, `make top-cts` | the top level through placement and clock tree |
| `make model`, `make model-test` | the protocol models (outside CI) and the reference model's tests |
| `make scan-shift-pipe`, `make four-state-pipe`, `make slvt-pipe` | the project's own checks (also `-top`) |
| `make check-floorplan`, `make handshake-bench`, `make flat-timing` | floorplan targets, the register crossing under resets, both levels timed flat (and `-fault` targets that show each failing on bad inputs) |
| `make top-final`, `make top-eco`, `make top-gds` | the top to its final database, the hold ECO on it, and the GDS |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, then the own checks |
| `signoff run signoff/mc_pipe.toml` | the whole sign-off of the partition (about 20 minutes) |
| `signoff run signoff/bevel_mc.toml` | the whole sign-off of the top (about an hour at `-j 10`, most of it the DRC deck) |

Every stage depends on the content of its inputs, not their dates, so a stage is redone only when a file
that it reads has changed.
