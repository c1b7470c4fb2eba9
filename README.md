# AWASH-SWD

AWASH-SWD is a sliding-window min-sum decoder for the syndromes of two
[[144,12,12]] bivariate-bicycle code modules, with the syndrome link PHY
integrated as a black box. It is built in ASAP7 for 900 MHz at the slow
corner. The block `swd_top` holds the PHY, the framer, spine stations,
output merger and APB registers, and four hardened copies of the decoder
partition `swd_part`, each with 11 SRAMs.

![swd_top layout](doc/layout.png)

STATUS_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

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
