# AWASH-SWD

AWASH-SWD is a sliding-window min-sum decoder for the syndromes of two
[[144,12,12]] bivariate-bicycle code modules, with the syndrome link PHY
integrated as a black box. It is built in ASAP7 for 900 MHz at the slow
corner. The block `swd_top` holds the PHY, the framer, spine stations,
output merger and APB registers, and four hardened copies of the decoder
partition `swd_part`, each with 11 SRAMs.

![swd_top layout](doc/layout.png)

## Status

The design is not signed off. Both levels are routed to GDS, and each
has a whole sign-off run on record (`runs/part_signoff_2.rst`,
`runs/top_signoff_1.rst`) with every miss listed in `signoff/pending`.
The partition's whole run passed 23 of its 27 checks. The four that read
its slow-corner constraint audit (sdc, exceptions, clocks and
constrained) failed on the command's time-out and are run again with
more time. The top's whole run passed 28 checks. Its gate-level
simulation failed on a testbench fault, which is fixed, and the rerun
passes. Its levels check waits for a passing whole run of the partition.
The project's own checks (floorplan, scan shift, four-state simulation,
SLVT share, PHY pin IR and flat timing) pass (`runs/checks_1.rst`).

The items that stay open are listed below.

- The block is 3.3 times the requirements' size: 393,512 placed cells
  against about 121,000. The check-state array and its read network set
  the partition's size even at the lowest accepted lane count, 12.
- The partition's first placement missed the 5 % timing bar (-118 ps).
  Repair after the clock tree closed it.
- The die is 1.14 : 1 instead of about 1.2 : 1, because the partition
  outline follows its cell count.
- A check's stale second minimum stays until its sender updates again
  (review log, C2). The reference model's `test_stale_minimum` is a
  listed miss.
- The testbench's 11 runs take about 90 s of simulation against the
  40 s planned, because nine of them load the whole DEM over APB.

The RTL is frozen at commit `4f54208`. From there on, an RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the requirements with the figures of the runs named in
the last column. The runs are recorded in `runs/`, and `runs/signoff.csv`
holds the figures of the last recorded sign-off run of each level.

| Item | Target | Result | Run |
|---|---|---|---|
| Core clock, partition | 900 MHz at SS (1.111 ns) | setup +78.4 ps, hold +6.3 ps | part_signoff_2 |
| Core clock, top | 900 MHz at SS (1.111 ns) | setup +147.9 ps, hold +11.1 ps | top_signoff_1 |
| Flat timing, both levels | closed at SS and FF, both modes | setup +61.9 ps (SS), hold +10.8 ps (FF) | checks_1 |
| Placed cells | about 121,000 | 393,512 (94,260 a partition, 16,472 top) | checks_1 (listed miss) |
| SRAMs | 44 | 44 | part_signoff_2 |
| Window time | 3,200 cycles at most | 2,796 (workload figure), longest window 3,048 | part_signoff_2 |
| SLVT share | 28 % of cells at most | 25.7 % | checks_1 |
| IR drop, partition | 1 % (its share of the block's 3 %) | 0.32 % | part_signoff_2 |
| IR drop, top | 2 % (its share of the block's 3 %) | 1.35 % | top_signoff_1 |
| IR drop at the PHY pins | 2 % | 1.35 % VDD, 1.04 % VSS | checks_1 |
| Partition utilization | 52 % at the start | 52.5 % core outline, 56.4 % at sign-off | part_signoff_2 |
| Die aspect | about 1.2 : 1, wide | 1.14 : 1 (447.4 x 391.2 um) | top_flow_2 (listed miss) |
| Channels between partitions | 12 um at most | 11.92 um | checks_1 |
| Coverage | 90 % of lines and branches | partition 99.8 % / 98.9 %, top 99.1 % / 98.2 % | part_signoff_2, top_signoff_1 |
| Power (workload, TT) | none stated | partition 90.6 mW, top 55.3 mW (50.1 mW of it the PHY) | part_signoff_2, top_signoff_1 |
| DRC, LVS | no class beyond a stock block's | pass at both levels | part_signoff_2, top_signoff_1 |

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
