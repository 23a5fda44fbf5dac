# Bevel-MC

Bevel-MC is the motion-compensation engine of an eight-stream 4Kp60 HEVC decoder. Eight identical
prediction pipes (`mc_pipe`, one per stream) each take prediction-unit commands, find the reference
window in a two-dimensional reference cache of four 256x64 SRAM macros, fetch and decompress missing
blocks, and run the HEVC 8-tap luma and 4-tap chroma interpolation filters at four samples a cycle. The
top level (`bevel_mc`) holds the stream register slices, the AXI4 read master shared by the pipes and the
AHB-Lite register port. The design targets ASAP7 at 1.1 GHz. The pipe is hardened once as a partition and
placed eight times.

![Placed top level](doc/images/bevel_mc.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
