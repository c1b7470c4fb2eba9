# AWASH-SWD

AWASH-SWD is a sliding-window min-sum decoder for the syndromes of two
[[144,12,12]] bivariate-bicycle code modules, with the syndrome link PHY
integrated as a black box. It is built in ASAP7 for 900 MHz at the slow
corner. The block `swd_top` holds the PHY, the framer, spine stations,
output merger and APB registers, and four hardened copies of the decoder
partition `swd_part`, each with 11 SRAMs.

![swd_top layout](doc/layout.png)

## Status

The partition `swd_part` is signed off: its whole sign-off run ended
with SIGNOFF PASS (`runs/part_signoff_3.rst`). The top `swd_top` is not
signed off yet. Its layout changed with setup repair at placement
(`runs/place_repair_1.rst`), and a subset run of the sign-off command
on it passed equiv, grid, routing, lvs, ir, slack and electrical; its
drc check was stopped unfinished at the end of the session
(`runs/top_signoff_2.rst`). A whole run of the top, whose levels check
reads the partition's passing run, is the next step. Its last whole run
(`runs/top_signoff_1.rst`, the layout before the change) passed 28
checks. The project's own checks (floorplan, scan shift, four-state
simulation, SLVT share, PHY pin IR and flat timing) pass on the current
layouts (`runs/checks_2.rst`).

The items that stay open are listed below and in `signoff/pending`.

- A check's stale second minimum stays until its sender updates again
  (review log, C2). The reference model's `test_stale_minimum` is a
  listed miss: it sends 3 where the true minimum is 8.
- The continuous integration run took 1,854 s (about 31 minutes) at the
  last landing, against about 20 minutes.
- The top's mutant check is not in continuous integration. It takes
  about 43 minutes alone (2,585 s in `runs/top_mutants_1.rst`), which
  would double the integration run, so it runs in every whole sign-off
  run of the top (`make signoff`). The partition's mutants run in
  integration.

The design also has these limits, which are part of what it does:

- The post-processor pairs defects along time at each check position
  only. It grows no cluster across checks.
- The iteration cap is 7 at 12 lanes, the count that fits the window
  time of 3,200 cycles.

The testbench's 11 runs take 87 to 107 s of simulator time together.
Nine of them load the whole DEM over APB at 100 MHz, about 44 s in all.

The RTL is frozen at commit `4f54208`. From there on, an RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the requirements with the figures of the runs named in
the last column. The runs are recorded in `runs/`, and `runs/signoff.csv`
holds the figures of the last recorded sign-off run of each level.

| Item | Target | Result | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz at SS (1.111 ns) | setup +77.5 ps, hold +9.9 ps | part_signoff_3 |
| Core clock, top | 900 MHz at SS (1.111 ns) | setup +97.0 ps, hold +10.8 ps | top_signoff_2 (subset) |
| Flat timing, both levels | closed at SS and FF, both modes | setup +39.1 ps (SS), hold +10.3 ps (FF) | checks_2 |
| First placement, both levels | within 5 % of the period (-56 ps) | partition +7.2 ps, top -12.6 ps | place_repair_1 |
| Placed cells | about 121,000 | 400,991 (96,345 a partition, 15,611 top) | checks_2 (listed miss) |
| SRAMs | 44 | 44 | part_signoff_3 |
| Window time | 3,200 cycles at most | 2,796 (workload figure), longest window 3,048 | part_signoff_3 |
| SLVT share | 28 % of cells at most | 25.7 % | checks_2 |
| IR drop, partition | 1 % (its share of the block's 3 %) | 0.35 % | part_signoff_3 |
| IR drop, top | 2 % (its share of the block's 3 %) | passes (ir check) | top_signoff_2 (subset) |
| IR drop at the PHY pins | 2 % | 1.35 % VDD, 1.04 % VSS | checks_2 |
| Partition utilization | 52 % at the start | 52.5 % core outline, 56.7 % at sign-off | part_signoff_3 |
| Die aspect | about 1.2 : 1, wide | 1.14 : 1 (447.4 x 391.2 um) | top_flow_2 (listed miss) |
| Channels between partitions | 12 um at most | 11.92 um | checks_2 |
| Coverage | 90 % of lines and branches | partition 99.8 % / 98.9 %, top 99.1 % / 98.2 % | part_signoff_3, top_signoff_1 |
| Power (workload, TT) | none stated | partition 90.5 mW, top 55.3 mW (50.1 mW of it the PHY, layout before the placement repair) | part_signoff_3, top_signoff_1 |
| DRC, LVS | no class beyond a stock block's | partition pass; top LVS pass, top DRC not yet judged on the current layout | part_signoff_3, top_signoff_2 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/part`) and shared wrappers (`rtl/common`) |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `views/link_phy/` | LEF, Liberty (SS, TT, FF) and Verilog stub of the PHY |
| `tb/` | self-checking top-level testbench and the PHY's behavioural model |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `tests/` | vectors written by the project (`tests/cases`), scan and four-state benches |
| `constraints/` | SDC of each level: the flow's own and one for each sign-off mode |
| `flow/` | layout scripts, one a stage, and the settings of each level |
| `tools/` | synthesis scripts, tool commands and the tool list (see `tools/README.rst`) |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `doc/` | specification, interface, integration notes and review log |
| `runs/` | table of layout runs and a record of each run that decided something |

## Building

The flow needs the tools listed in `tools/README.rst`, the sign-off
command `signoff`, and the ASAP7 platform under `$FLOW_HOME`.

| Command | Result |
|---|---|
| `make ci` | what continuous integration runs (the test command) |
| `make part` | `swd_part` from RTL to GDS and timing views |
| `make top` | `swd_top` from RTL to GDS |
| `make handoff` | hand-off views in `build/handoff` |
| `make signoff` | every level from a clean checkout, then `signoff run` on each level and the own checks |

`build/` is the output folder. Every result can be rebuilt from the
committed files, and each stage is redone when the content of its inputs
changes.
