# Abancay-SDM

Abancay-SDM is the multi-DCI PDSCH overlap resolver and dual-codeword soft
demapper of an NR handset modem, hardened as one flat ASAP7 macro (level and
top module `sdm`). Each resource element arrives as four antenna samples with
a symbol and subcarrier tag. The block classifies it against the allocation
bitmaps of two TRPs and the DMRS, CSI-RS and PTRS masks, applies one MMSE
weight row per cycle in four complex lanes, scales the result, demaps it to
6-bit max-log LLRs (QPSK to 256QAM) and packs the LLRs of each TRP into 64-bit
words of its own codeword ring. Two LLR streams carry the words to the LDPC
front end. The block holds ten SRAM macros and 26,222 placed cells (taps and
fill aside).

Release 2.0 is one layout closed at 833 ps and sold in two speed grades:
1.125 GHz (889 ps) and 1.2 GHz (833 ps).

![Final layout of the sdm block, release 2.0](doc/images/sdm_layout.png)

The final layout of release 2.0 (run signoff_14_release, drawn by
`flow/picture.tcl` in `make final`): 196.4 by 131.0 um, bitmaps on the west
edge, four weight banks along the north edge, codeword rings at the east
corners, and each SRAM's clock gate beside its clock pin.

## Status

Release 2.0 is signed off in both grades. The release run is
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of 2f3dae9
(runs/signoff_14_release.rst, 30 min 30 s). It builds the one layout and gives **SIGNOFF
PASS** with the release bars in both configurations (`signoff/sdm.toml` at
1.125 GHz and `signoff/sdm_1200.toml` at 1.2 GHz), in both modes (`func`,
`shift`) at SS, TT and FF, and the project's own checks of both grades, the
read-back of the views, the abstract check and the routed two-instance top
pass. The block is flat: there is one level and no flat-timing step across a
hierarchy.

ECO 1 of release 1.2 is rolled into the sources: `rtl/`, the testbench and the
model are release 1.2's patched sources (runs/rollin_01_eco1.rst), and the RTL
changes of release 2.0 are for timing only. The lock holds release 1.2's
testbench, the SRAM and clock gate models and the limits of both grades.

## Targets and results

The table compares the specification's targets with the figures of release
2.0 in each grade, from the record run signoff_13_record, which the release
run repeated, unless another run is named. SRAM timing and power rest on the
kit's typical-only SRAM views, so the figures that involve the SRAMs are
estimates.

| Target | Specification | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +69.9 ps (func), +3.27 ns (shift) | +13.9 ps (func), +3.27 ns (shift) | signoff_13 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +30.0 ps at SS, +8.6 ps at FF | same | signoff_13 |
| Bitmap read to smp_ready (named path) | slack >= 0 | +72.4 ps | +16.4 ps | signoff_13 |
| Tags to the bitmap gate enables (named path) | slack >= 0 | +105.5 ps | +49.5 ps | signoff_13 |
| Power at TT on the workload slot | <= 42 mW; <= 44.8 mW | 40.14 mW | 42.75 mW | signoff_13 |
| Static IR drop | <= 3% per rail | 1.22% VDD, 1.24% VSS | 1.30% VDD, 1.32% VSS | signoff_13 |
| Clock insertion delay, every flop, latch and SRAM clock pin | <= 350 ps at SS | 161.3 to 206.6 ps (own late-arrival measure) | same | own check (signoff_13) |
| Clock skew over the same pins | <= 80 ps | 45.3 ps | same | own check (signoff_13) |
| Mean register arrival at SS (sign-off's measure) | within 5 ps of release 1.2's 178.8 ps | 178.3 ps | same | signoff_13 |
| Bitmap clock pins ahead of the own check's late-arrival mean (193.4 ps) | <= 5% of the period | 32.1 and 27.5 ps (bound 44.45) | same (bound 41.65) | own check (signoff_13) |
| Stage balance of the four arithmetic stages | 70% of 889 to 97% of 833 ps (623 to 808 ps) | 687.0 to 777.0 ps (77.3% to 87.4%) | 82.5% to 93.3% | own check (signoff_13) |
| Latency, sample port register to codeword write | <= 17 cycles, identical | 10 cycles for every element, TRP1 layer +1 | same | bench, own latency check |
| Throughput, sustained slot | >= 0.9 layer symbols per cycle | 0.9161 | 0.9161 | bench workload (signoff_13) |
| Fanout of datapath registers | <= 16 loads | none over 16 | same | own check; sign-off electrical |
| Vt mix | SLVT <= 32% of cells | 16.0% | same | own check on the final DEF |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS clean | same | signoff_13 |
| Die area, outline frozen at RTL freeze | <= 25,720 um2 | 25,718 um2 (196.398 by 130.950 um) | same | signoff_13 |
| Outline, pins and pin shapes | release 1.2's | equal (489 pins, 511 shapes) | same | own abstract check (signoff_13) |
| Cells | <= 50,000 placed | 26,222 placed | same | signoff_13 |
| Scan | eight chains, full scan | eight chains of 581 flops; shift simulation passes | same | own scan check (signoff_13) |
| Reset | no control output unknown after reset | none unknown | same | own four-state reset check |
| Function against release 1.2 | every port in every cycle | 0 differences on the RTL (two seeds) and the final netlist | same | own lockstep check (signoff_13) |
| Bit-exact to the model | RTL equals the reference model | the workload slot and seven directed cases match | same | own model check |

Mutants on the locked testbench: 29 of 30 and 19 of 20 in control logic;
coverage 98.6% of lines and 97.2% of branches (signoff_13, both grades). The
two survivors change no port in any cycle and only cost power:
`held_valid[1]` stuck at 0, and the bitmap row compare stuck at a miss. The
own bitmap read check catches both (the second is one of `make
own-checks-bad`'s cases).

Timing figures name the mean they use: the port budgets and sign-off's
figures count from sign-off's mean register arrival (178.3 ps at SS), and the
own clock check from its own late-arrival mean (193.4 ps at SS).

The plan estimated about 50,000 placed cells. The design as specified places
about 26,000 cells: the ten SRAMs hold the tables and rings, and the
arithmetic of four lanes is smaller than the estimate assumed. The
specification's size was corrected to about 25,000 placed cells at RTL freeze,
with a ceiling of 50,000. Nothing was added to reach any size.

## Release 2.0

Release 2.0 is commit 2f3dae9 (runs/signoff_14_release.rst). The changes
against release 1.2 are given in the specification, section 19, each with the
run whose path report asked for it:

- RTL: the bit position of the bitmap read is decoded into one-hot registers
  at the capture edge; the bitmap gate enable takes smp_valid last; each
  SRAM's own enable is held high behind its clock gate.
- Floorplan: TRP1's bitmap turns its read data end toward smp_ready; every
  signal pin is fixed at release 1.2's shape and place, read from release
  1.2's abstract; rows whose rail lies on a macro's halo edge are cut back.
- Clock: the bitmap clock pins lead the mean by 38 ps at the join, through a
  trim buffer where the tree offers no net at that arrival, and never past
  5% of 833 ps.
- Flow: synthesis, placement, the tree and repair run at 833 ps; repair keeps
  hold delay off the sample tag pins; smp_ready is budgeted 60 ps tighter
  before the tree.
- Constraints: one set of files for both grades, with the core clock period
  from `CLK_PERIOD` (each configuration sets it per mode), and every bound that
  follows from a period written from it.

The attempts on the shared window of the bitmap read to smp_ready and the tag
paths to the bitmap gates are recorded in runs/place_03_trial833.rst to
runs/place_07_budget_trim.rst: the trial missed by 38.2 ps, three attempts left
it 26.5 to 35.1 ps short, and the fourth met it with the tree.

What the top takes (integration notes, section 11): one set of Liberty models
and the abstract in `views/`, and the netlist, SPEF, GDS and one SDC for each
grade (`sdm_MODE.sdc`, `sdm_1200_MODE.sdc`) that `make views` builds into
`build/sdm/views/`. The scan chains are 581 flops long. The mean register
arrival moved by -0.5 ps, within the 5 ps that the top needs no change for.

## Earlier releases

| Release | Commit | Build |
|---|---|---|
| 1.2 | 85f9f79 | a clean clone of 85f9f79: `make final views eco1 views-eco1` builds release 1.1's database and then the ECO; the views equal the committed ones (runs/rebuild_02_release12.rst) |
| 1.1 | ce9e1f1 | a clean clone of ce9e1f1: `make final views`; its database, the ECO's base, as built by 85f9f79 from the flow scripts of 9d13a07 (runs/rebuild_01_releases.rst) |
| 1.0 | 7bdf5c6 | a clean clone of 7bdf5c6: `make final views` (runs/rebuild_01_releases.rst) |

Each release's own lock check needs the lock of its time beside the clone,
and was not run under the present lock.

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the sign-off command's function checks (lock, design and bench in
both grades, coverage and mutants), the own RTL checks of latency, of known
outputs after reset, against the reference model and in lockstep with release
1.2, the flow through global placement at 833 ps with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, and `scripts/check_floorplan.py` on utilization,
keep-outs, pin sides, macro orientation, scan chains and routing layers), the
equivalence of that netlist with the RTL, and the early sign-off of its
constraints and taps in both grades. Its last line counts the steps that
passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place` | the stages to a placed database |
| `make cts`, `route`, `eco`, `final` | clock tree, routing, ECO on the routed database, final database and GDS |
| `make views` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, and each mode's SDC at each grade |
| `make check-views` | the views read back as the top reads them, and a two-instance top timed from them at 889 and 833 ps |
| `make check-abstract` | the abstract's size, pins and shapes against release 1.2's, and its cover of M1 to M7 |
| `make check-top-route` | two instances routed in a small top on the abstract, checked for markers, crossings and open pins |
| `make commit-views` | copies the abstract and Liberty of a release into `views/` |
| `make power-tables` | the power tables by macro and cell class, summed from each grade's last sign-off run (`scripts/power_table.py`) |
| `make own-checks` | the project's own checks of the targets above, at both grades' periods where the period counts |
| `make own-checks-bad` | every own check on an input that it must reject |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command in both grades, the own checks and the view read-back (`SIGNOFF_ARGS=--record` or `--release` passes on to both runs of the command) |

Each stage writes its database to `build/sdm/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder. The floorplan,
the lockstep check and the abstract check read release 1.2's files from
version control, so they need a clone with the history of `main`.

## Tools

The flow needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions, OpenROAD (pictures and timing queries of the own checks),
KLayout (GDS merge), Verilator, and Python 3. Everything that names the four
team tools stands in `tools/`. The kit's flow folder and the sign-off
command's install, whose SDC helper the constraints source, are named once
each in `flow/settings.mk` (`FLOW_HOME`, `SIGNOFF_HOME`).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, formats, registers, pipeline, memories, floorplan, clocking, power and the releases |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports and registers, with the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | integration notes for the modem top |
| [runs/](runs/) | the table of runs (`runs.csv`), a record of each run that decided something, and the recorded sign-off figures of both grades (`signoff.csv`) |

## Open items

Nothing is open in `tb/pending`, the project's one list of open items while
the lock holds the testbench. These points rest on less than a proof or were
not run:

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
  the specification's SRAM power, so they are estimates.
- Sign-off's RTL-to-netlist check leaves some compare points (detector
  products, smp_ready) to random cycles; the own lockstep on the final netlist
  adds directed vectors but is a simulation, not a proof.
- The routed two-instance top has no supply grid of its own and routes on M2
  to M7; no real modem top was routed against the abstract.
- The named paths at 833 ps keep 13.9 to 16.4 ps at SS, the block's thinnest
  margin in the 1.2 GHz grade, and hold at FF keeps 8.6 ps in both.
- The lockstep's netlist run is zero-delay: it shows function, not timing.
