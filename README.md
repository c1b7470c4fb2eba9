# AWASH-SWD

AWASH-SWD is a sliding-window min-sum decoder for the syndromes of two
[[144,12,12]] bivariate-bicycle code modules, with the syndrome link PHY
integrated as a black box. It is built in ASAP7 for 900 MHz at the slow
corner. The block `swd_top` holds the PHY, the framer, spine stations,
output merger and APB registers, and four hardened copies of the decoder
partition `swd_part`, each with 11 SRAMs.

![swd_top layout](doc/layout.png)

## 1 Status

This is release 1.0.4 (git tag `v1.0.4`, run `release_5`). From an
empty build folder at commit `3b3fa61`, one `make signoff` built both
levels and ended with SIGNOFF PASS at `swd_part` (28 checks) and at
`swd_top` (30 checks), and every own check passed, the equivalence
proof of the partition's final netlist and the fixed latencies on the
final netlists included. `make handoff` then built the hand-off from
those layouts, after reading both verdicts. The block is therefore
signed off: one clean `make signoff` gave SIGNOFF PASS at every level
and the own checks passed.

One item stays in `signoff/pending`: `stale_minimum`, a listed miss of
the reference model (section 4). The sign-off command's release bars
were not applied, because `signoff run --release` fails on any open
item.

Release 1.0 (commit `16593a2`, run `release_1`) passed the sign-off
command at both levels, but its own Liberty check failed. Release 1.0.1
(commit `bfa1e76`, run `release_2`) gave every top output a port buffer
next to its pin (run `port_buffers_1`) and passed. Release 1.0.2
(commit `dc2c51d`, run `release_3`) added no design change. Its
hand-off is cut only from layouts that sign-off passed, CI installs
what its floorplan check needs, and the floorplan check has been seen
to fail at every top-level rule. Release 1.0.3 adds no design change
either. Its own checks add the equivalence proof of the partition's
final netlist (run `equiv_final_1`) and the fixed latencies on the
final netlists of both levels (run `latency_checks_3`). Release 1.0.4
adds no design change. It corrects the interface specification, the
datasheet and the integration notes where they stated rules that the
design does not follow or left its behaviour open, and the comment on
the `cfg` pins in the PHY's Liberty views. The git tags `v1.0`,
`v1.0.1`, `v1.0.2`, `v1.0.3` and `v1.0.4` mark the five releases.

The layouts are those of commit `1f716fa` (run `clean_signoff_2`).
Six later clean runs built them again and passed the same way (runs
`clean_signoff_3`, `clean_signoff_4`, `clean_signoff_5`, `release_3`,
`release_4` and `release_5`), with the same DEF, netlist and parasitics
or, in `release_5`, the same netlist, parasitics, LEF and Liberty.

`make handoff` builds GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC
of both levels, the PHY views and the partition budgets, with an index
and a manifest. The integration notes are in `doc/integration.rst`, and
the tools that run each step are listed in `tools/README.rst`.

## 2 Targets and results

The table compares each target of the specification with the figure of
the run named in the last column. Runs are recorded in `runs/` under
their names, and `runs/signoff.csv` holds the figures of the last
recorded sign-off run of each level. IR shares are of the 0.70 V
typical supply at which sign-off solves IR, with the share of the
0.63 V slow-corner supply beside them.

| Item | Target | Result | Run |
|---|---|---|---|
| Partition, mode `func` | 900 MHz at SS (1.111 ns) | setup +56.4 ps at SS and +440.7 ps at FF, hold +27.2 ps at SS and +9.2 ps at FF | release_5 |
| Partition, mode `shift` | 100 MHz | setup +5,602.9 ps at SS and +5,774.1 ps at FF, hold +27.2 ps at SS and +9.2 ps at FF | release_5 |
| Top, mode `func` | 900 MHz at SS (1.111 ns) | setup +141.6 ps at SS and +350.2 ps at FF, hold +30.5 ps at SS and +10.3 ps at FF | release_5 |
| Top, mode `shift` | 100 MHz | setup +328.7 ps at SS and +711.5 ps at FF, hold +30.5 ps at SS and +10.3 ps at FF | release_5 |
| Flat timing, `func` | closed with extracted parasitics | setup +39.6 ps at SS and +332.0 ps at FF, hold +28.6 ps at SS and +9.9 ps at FF | release_5 |
| Flat timing, `shift` | closed with extracted parasitics | setup +340.2 ps at SS and +707.1 ps at FF, hold +28.6 ps at SS and +9.9 ps at FF | release_5 |
| Partition boundary, flat | closed with extracted parasitics | setup +82.2 ps at SS, hold +35.0 ps at FF | release_5 |
| Placed cells | about 121,000 (27,000 a partition, 13,000 top) | 394,481 (94,418 a partition, 16,809 top) against the corrected plan of 394,600 (94,400, 17,000) | release_5, size_split_1 |
| SRAMs and PHY | 44 SRAMs, one PHY | 44 and one | release_5 |
| Window time | 3,200 cycles at most | 2,796 in the workload, longest window 3,048 | release_5 |
| Iteration cap | fits the window time | 7 at 12 lanes. The `unresolved` run reaches the cap with the slowest legal DEM in 3,048 cycles a window, budgeted at 3,074 (datasheet, section 8.2) | release_5 |
| PHY pins to `syn_*` | 4 cycles, same for all four | 4 cycles at `u_part_x0`, `u_part_x1`, `u_part_z0`, `u_part_z1`, in the RTL and the final netlists | release_5, latency_checks_3 |
| `cor_*` to east pins | 4 cycles, same for all four | 4 cycles at all four, net of merger waits, in the RTL and the final netlists | release_5, latency_checks_3 |
| Posteriors to next first read | 24 cycles | at most 9 cycles at all four | release_5 |
| Power for IR analysis | PHY 50 mW, each SRAM 3 mW | block 418.2 mW at TT in the workload, 90.7 mW a partition (estimates, section 4) | release_5 |
| IR drop, partition | 1 % (7 mV), its share of the block's 3 % | 2.78 mV, 0.40 % (0.44 % of 0.63 V) | release_5 |
| IR drop, top | 2 % (14 mV), its share of the block's 3 % | 10.05 mV, 1.44 % (1.60 % of 0.63 V) | release_5 |
| IR drop, both levels | 3 % (21 mV) | 12.83 mV, 1.83 % (2.04 % of 0.63 V) | release_5 |
| IR drop at the PHY pins, VDD | 2 % (14 mV) | 5.82 mV, 0.83 % (0.92 % of 0.63 V) | release_5 |
| IR drop at the PHY pins, VSS | 2 % (14 mV) | 9.56 mV, 1.37 % (1.52 % of 0.63 V) | release_5 |
| PHY receive pins | closed at SS and FF, both modes | setup +336.9 ps at SS, hold +36.1 ps at FF | release_5 |
| PHY status pins | bound to one core period | +1,084.5 ps at SS | release_5 |
| SLVT share | 28 % of cells at most | 25.5 % (partition 26.5 %, top 1.4 %) | release_5 |
| Partition utilization | 52 % at the start | 52.0 % outline, 55.9 % at sign-off | release_5 |
| Outline | about 1.2 : 1, wide | 459.324 x 382.590 um, 1.201 : 1 | release_5 |
| Channels between partitions | 12 um at most | 11.88 um | release_5 |
| Coverage | 90 % of lines and branches | partition 99.8 % and 98.9 %, top 99.1 % and 98.2 % | release_5 |
| Mutants | killed or argued | partition 100 % (control 85 %), top 90 % (control 95 %) | release_5 |
| Equivalence | netlist equal to RTL | final netlist proved equal to the synthesis netlist and to the RTL at both levels by the sign-off command, with the scan enable low, except 126 of the partition's 39,785 compare points, which rest on 64 random runs of 20,000 cycles. The equivalence checker proves the partition's final netlist equal to the RTL in full | release_5, equiv_final_1 |
| DRC | no class beyond a stock block's | 0 judged markers at both levels, on the windows drawn (section 4) | release_5, drc_seeds_1, drc_seeds_2 |
| LVS | no class beyond a stock block's | pass at both levels, by a trace of metal and vias to every pin | release_5 |
| Continuous integration | about 20 minutes | 867 s at the commit of release 1.0.4, 931 s at that of release 1.0.3 and 991 s at that of release 1.0.2, 788 s to 986 s in earlier runs, in three groups side by side, mutants of both levels and the window check included (1,262 s in series before) | ci_groups_1 |

The first cell counts of the block were estimates made before the design.
The check-state array, its read and update networks and the buffers
that repair adds set the partition's size even at 12 lanes, the end of
the accepted range nearest the estimate. The datasheet (section 10)
derives the corrected plan unit by unit from the split that
`make size-split` makes of the final layouts, and `make check-size`
holds each level to it within 10 %.

## 3 Closed

These targets and findings are closed by the runs named in the table
above:

- Every check of the sign-off command at both levels: SIGNOFF PASS at
  `swd_part` (28 checks) and at `swd_top` (30 checks, DRC on the 2 um
  M9 grid and LVS included). The antenna check does not apply, because
  the kit has no antenna rules.
- Setup and hold at SS and FF in both modes, at each level, in flat
  timing with extracted parasitics and at the partition boundary.
- The PHY's interface at SS and FF in both modes, and IR drop at its
  supply pins (`make phy-interface`, `make phy-ir`).
- The fixed latencies at all four partitions, on the RTL and on the
  final netlists (`make latency`, `make latency-netlist`), the 24-cycle
  turnaround and the window time.
- The 1.2 : 1 outline and both die areas within their goals
  (`make check-floorplan`), and placed cells against the corrected
  size plan (`make check-size`).
- The hand-off views with their index and manifest, cut only from
  layouts that sign-off passed, and the comparison of the top's Liberty
  arcs with flat timing (`make check-liberty`).
- The partition's final netlist against its RTL. The sign-off
  command's comparison leaves 126 of its 39,785 compare points (the
  registers `s3_total` of the lane array) to 64 random runs, and the
  equivalence checker proves the whole netlist equal to the RTL with
  the scan enable low (`make equiv-final`, run `equiv_final_1`).
- The faults of the plan review log, each covered by the test or run
  that the log names, except C2 and N8 and a remainder of C1, which
  are the stale minima of the first open item below.

## 4 Open items

These items stay open. The first is listed in `signoff/pending`.

- A check's stale second minimum stays until its sender updates again
  (review log, C2 and N8), and the minima that a retired column sent as
  `min2` stay in the kept checks after a window move (review log, C1).
  The reference model's `test_stale_minimum` is a listed miss: it sends
  3 where the true minimum is 8 (`make model-test`).
- The mutants that survive (partition 96, 105 and 107, top 14, 23, 28
  and 98) are argued to change no output in runs `part_mutants_1` and
  `top_mutants_1`. No proof settled them. In the current runs the
  sign-off command's proof step gives each survivor 20 s of CPU time,
  which ended every one of these proofs without a verdict, and at the
  top it does not look for differences that no output uses, because
  the design is too large for that step.
- The DRC deck runs on a fifth of the die's 10 um windows, drawn by
  the sign-off command (69 of 342 for the partition and 359 of 1,794 for
  the top). On the release layouts, nine different draws of the
  partition and six of the top found no marker (runs `release_4`,
  `drc_seeds_1` and `drc_seeds_2`). The draws may overlap, and the
  windows of no draw were not judged. Markers in the rules that stock
  blocks also break (60,618 in the partition and 384,364 at the top in
  the release run) are counted and not judged by the command.
- LVS traces the GDS's metal and vias to every pin and extracts no
  device, because the kit has no LVS deck. At the top the partitions
  are traced to their pins and not checked inside, which their own run
  does. The SRAMs and the PHY are black boxes in both GDS files.
- The fixed latencies are measured by a probe that the sign-off bench
  may not hold, so they run in the own checks, on the RTL (`make
  latency`) and on the final netlists of both levels at zero delay
  (`make latency-netlist`, run `latency_checks_3`), not in the sign-off
  command's own gate-level and mutant runs. A correction that waits in
  the merger behind other partitions is judged net of that wait, so a
  delay hidden inside the wait is not seen. The limit is seen without a
  wait on 10 to 150 corrections of each partition, in two or three of
  the 11 runs for all but `u_part_x0` (run `latency_checks_2`).
- Every SRAM figure (timing at SS and FF, 3 mW in IR and power) rests
  on the kit's typical-only fake SRAM views and is an estimate. The
  PHY's pin capacitances, load limit, transitions and leakage are the
  project's own until the PHY team confirms them, and so is the
  assumption that the PHY takes its `cfg` pins through its own
  synchronizers or accepts a change at any time, on which their lack
  of a timing check rests (integration notes, section 6).
- Two whole rounds lost in a row are not seen by the framer, because
  the word tag carries one parity bit, so such a loss joins rounds in a
  window.
- A round that shows a gap while slots 0 to 2 load is dropped. The
  window buffer's own bench checks that rule at the buffer's ports
  (`make window-gap`, run `window_gap_1`), but no top-level run places
  a gap in a load cycle.

The design also has these limits, which are part of what it does:

- The post-processor pairs defects along time at each check position
  only. It grows no cluster across checks.
- The iteration cap is 7 at 12 lanes, the count that fits the window
  time of 3,200 cycles.

The testbench's 11 runs took 28 s and 31 s of simulator wall time in the
two levels' sign-off runs of `release_5`, and the sign-off command noted
45 s and 42 s in those of `release_4` on an earlier machine. Nine of
them load the whole DEM over APB at 100 MHz.

The RTL is frozen at commit `4f54208`. From there on, an RTL change
needs a reason from a report, a review finding or a failing test.

## 5 Layout of the repository

The folders of the repository are listed below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/part`) and shared wrappers (`rtl/common`) |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `views/link_phy/` | LEF, Liberty (SS, TT, FF) and Verilog stub of the PHY |
| `tb/` | self-checking top-level testbench and the PHY's behavioural model |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `tests/` | vectors and bad inputs written by the project (`tests/cases`), scan, four-state, latency and window benches |
| `constraints/` | SDC of each level: the flow's own and one for each sign-off mode |
| `flow/` | layout scripts, one a stage, and the settings of each level |
| `tools/` | synthesis scripts, tool commands and the tool list (see `tools/README.rst`) |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `doc/` | specification, interface, integration notes and review log |
| `runs/` | table of layout runs and a record of each run that decided something |

## 6 Building

The flow needs the tools listed in `tools/README.rst`, the sign-off
command `signoff`, and the ASAP7 platform under `$FLOW_HOME`. The main
targets are listed below.

| Command | Result |
|---|---|
| `make ci` | what continuous integration runs (the test command), in three groups side by side |
| `make part` | `swd_part` from RTL to GDS and timing views |
| `make top` | `swd_top` from RTL to GDS |
| `make handoff` | hand-off views in `build/handoff`, only from layouts that sign-off passed |
| `make signoff` | every level from a clean checkout, then `signoff run --record` on each level, the own checks and the layout pictures |
| `make own-checks` | the project's own checks on the built layouts (below) |

The own checks are listed below. Each has a companion target ending in
`-bad` that must see it fail on a bad input, and `make handoff-bad`
does the same for the hand-off's reading of the sign-off verdicts.

| Command | Check |
|---|---|
| `make check-floorplan` | outline, aspect, die areas, macros, pins, halo, chains and layers of both levels |
| `make scan-shift` | a shift through every chain of both levels' netlists |
| `make xprop` | no unknown control output after reset, RTL and synthesis netlists |
| `make latency` | the fixed latencies at all four partitions' ports in the testbench's 11 runs, and corrections without a wait at each partition |
| `make latency-netlist` | the same runs on the final netlists of both levels, with the kit's cell models at zero delay |
| `make window-gap` | the window buffer's drop and restart rules, a gap during a load included, in a bench of its own |
| `make phy-ir` | IR drop at the PHY's supply pins from the top's sign-off IR solution |
| `make slvt` | SLVT share of the whole block |
| `make flat-timing` | flat timing of both levels with extracted parasitics, both modes, SS and FF |
| `make phy-interface` | the PHY's pin groups in flat timing, both modes, SS and FF |
| `make check-size` | placed cells of each level against the size plan |
| `make size-split` | placed cells of each level by unit of the size plan |
| `make check-liberty` | the top's Liberty arcs at the east, APB and scan ports against flat timing |
| `make equiv-final` | the partition's final netlist against its RTL, by the equivalence checker |

`build/` is the output folder. Every result can be rebuilt from the
committed files, and each stage is redone when the content of its inputs
changes.
