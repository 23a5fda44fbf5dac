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
from its whole sign-off run (commit 2e3ea5e, RTL of commit 17f16cc). Paths through the SRAM macros and
power figures rest on the macro's typical-only model and are estimates.

| Target | Limit | Partition `mc_pipe` | Top `bevel_mc` | Run |
|---|---|---|---|---|
| Core clock at SS with OCV, setup | 909 ps, slack >= 0 | +31.9 ps | +30.9 ps | P3 sign-off; T3 sign-off slack check |
| Hold at FF | slack >= 0 | +7.0 ps | +4.3 ps | P3 sign-off; T3 sign-off slack check |
| Hit latency | at most 23 cycles | 19 at the partition port | 21 | `workload` run |
| Samples per lane and cycle on hits | at least 100% | 100% | 100% | `workload` run |
| Clock insertion, port to every flop and macro | at most 600 ps | 179 ps mean at SS | 267 to 274 ps to the partition pins, about 460 ps to the partition flops (flow estimate) | P3 sign-off; T2 |
| Clock skew | at most 100 ps | 21.7 ps | 6.2 ps between partition pins; top registers -11.6 / +8.2 ps about the mean | P3 sign-off; T1 |
| SLVT share | at most 35% | 9.3% | 19.2% of the top's own cells, 8.9% of the whole design | own check |
| Partition utilization | 53% | 52.9% of the core less macros | | P3 |
| Channels between partitions | at most 10 um | | 9.94 um | T2 |
| Outline | about 2:1 | 139.5 x 127.4 um | 608.3 x 319.4 um, 1.90:1 | T2 |
| Static IR drop | 1.0% (partition), 2.0% (top) | 0.19% | 1.04% (VSS), 0.86% (VDD) | P3 sign-off; T2 sign-off |
| Routing layers | M1 to M6 (partition), M7 (top) | M2 to M6 | M2 to M7 | P3, T2 |
| Cells | 52,000 (partition), 24,000 (top), synthesis at most 1.5 times | 40,009 | 31,045 | P3, T1 |
| Withdrawn 256x128 shape | absent | absent; an instance stops the build | absent | flow bad-input cases |


## Status

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS (run P3, record
`runs/06_partition_signoff.rst`). The top is routed with no routing violations, but it is not signed off:
its first whole sign-off run (`runs/08_top_signoff_and_eco.rst`) passed every check but `slack`, `rtl`
and those listed in `signoff/pending`. The hold misses at FF (-6.3 ps on 44 command inputs) were then
repaired by ECO on the routed database, after which sign-off's `slack`, `routing` and `placement` checks
pass (hold +4.3 ps, setup +30.9 ps). The `rtl` check still fails on 4,484 registers fed by partition
outputs, with its cause not yet found, and the whole run has not been repeated on the post-ECO layout.

RTL freeze is declared at commit 17f16cc. Later RTL changes need a reason from a report, a review or a
failing test.

Open items:

* The top's global route leaves 28 overflowing edges at the corners of the west band and the mouth of the
  centre channel (detailed route clears them). The hold repair at the top added 6,444 buffers.
* The clock slew at the top's registers reaches 53 ps on routed wires, against the flow's aim of 45 ps.
* The flat timing run across both levels, which the design review asks for (finding 10), has not been
  written; insertion and skew are measured at each level separately.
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
| `signoff run signoff/mc_pipe.toml` | the whole sign-off of the partition (about 20 minutes) |

Every stage depends on the content of its inputs, not their dates, so a stage is redone only when a file
that it reads has changed.
