# Abancay-SDM

Abancay-SDM is the multi-DCI PDSCH overlap resolver and dual-codeword soft
demapper of an NR handset modem, hardened as one flat ASAP7 macro (level and
top module `sdm`). Each resource element arrives as four antenna samples with
a symbol and subcarrier tag. The block classifies it against the allocation
bitmaps of two TRPs and the DMRS, CSI-RS and PTRS masks, applies one MMSE
weight row per cycle in four complex lanes, scales the result, demaps it to
6-bit max-log LLRs (QPSK to 256QAM) and packs the LLRs of each TRP into 64-bit
words of its own codeword ring. Two LLR streams carry the words to the LDPC
front end. The block holds ten SRAM macros and 26,460 placed cells (taps and
fill aside).

Release 3.0 is release 2.0 in a compact outline of 21,852 um2, 85% of release
2.0's, for a top with a smaller slot: one layout closed at 833 ps and sold in
two speed grades, 1.125 GHz (889 ps) and 1.2 GHz (833 ps).

![Final layout of the sdm block, release 3.0](doc/images/sdm_layout.png)

The final layout of release 3.0 (run signoff_17_record, drawn by
`flow/picture.tcl` in `make final`): 181.1 by 120.7 um, bitmaps on the west
edge, four weight banks along the north edge in facing pairs with 8 um
channels, codeword rings at the east corners, and each SRAM's clock gate
beside its clock pin.

## Status

Release 3.0 is signed off in both grades. The release run is
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of 7bd6e6a
(runs/signoff_18_release.rst, 38 min 3 s). It builds the one layout and gives
**SIGNOFF PASS** with the release bars in both configurations
(`signoff/sdm.toml` at 1.125 GHz and `signoff/sdm_1200.toml` at 1.2 GHz), in
both modes (`func`, `shift`) at SS, TT and FF, and the project's own checks of
both grades, the read-back of the views, the abstract check, the pin table
and the routed two-instance top pass. The block is flat: there is one level
and no flat-timing step across a hierarchy.

The figures of this README come from 7bd6e6a's runs (signoff_17_record and
signoff_18_release) unless a run says otherwise. Main at 7fba386, whose
commit moved the checks' floorplan readers into one place, built the same
final DEF and netlist and passed the same release run with the same figures
(runs/signoff_19_release.rst, 20 min 44 s); the DRC draws
(runs/drc_01_draws.rst) read that build's GDS. The commits after 7fba386
change documents, run records and the DRC draws' scripts, and no input of the
layout.

Release 3.0 is not a drop-in for release 2.0: the outline and every pin
coordinate change, while pin names, directions, layers, shapes, sides and the
order along each edge stay. Release 2.0 (2f3dae9) stays the part for the
present top and still builds from its commit (runs/rebuild_03_release20.rst).
The lock holds release 1.2's testbench, the SRAM and clock gate models and
the limits of both grades; the die-area target of release 3.0 and the block's
IR share are goals of the project's own configurations.

## Targets and results

The table compares the specification's targets with the figures of release
3.0 in each grade, from the record run signoff_17_record, which the release
run repeated, unless another run is named. SRAM timing and power rest on the
kit's typical-only SRAM views, so the figures that involve the SRAMs are
estimates. One set of RC rules serves the slow and the fast corner. What
each check of the sign-off command left out or estimated is listed under
"What sign-off left out" below.

| Target | Specification | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Run |
|---|---|---|---|---|
| Die area, 1.5:1 | <= 21,860 um2 (85% of release 2.0); locked ceiling 25,720 | 21,852 um2 (181.062 by 120.690 um, 1.500) | same | signoff_17 |
| Utilization, cells, taps and macros over the core | a result (section 20.1); floorplan stop 66% at synthesis | 67.3% | same | signoff_17, own floorplan check |
| Density by region outside macros, halos and channels | <= 70% | west 60.7%, strip 62.2%, east 60.6% | same | own floorplan check (signoff_17) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +63.1 ps (func), +3.35 ns (shift) | +7.1 ps (func), +3.35 ns (shift) | signoff_17 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +27.3 ps at SS, +9.8 ps at FF | same | signoff_17 |
| Bitmap read to smp_ready (named path) | slack >= 0 | +63.1 ps | +7.1 ps | signoff_17 |
| Tags to the bitmap gate enables (named path) | slack >= 0 | +83.5 ps | +27.5 ps | signoff_17 |
| Power at TT on the workload slot (activity without cell delays: no glitch power; SRAM power from their Liberty) | <= 42 mW; <= 44.8 mW | 40.42 mW | 43.05 mW | signoff_17 |
| Static IR drop, ideal supplies at each net's 14 M9 pin shapes | <= 3% per rail; block's share <= 1.5% | 1.01% VDD, 1.05% VSS | 1.08% VDD, 1.12% VSS | signoff_17 |
| Clock insertion delay, every flop, latch and SRAM clock pin | <= 350 ps at SS | 161.1 to 208.9 ps (own late-arrival measure) | same | own check (signoff_17) |
| Clock skew over the same pins | <= 80 ps | 47.8 ps | same | own check (signoff_17) |
| Mean register arrival, sign-off's measure | the top's one balance figure | 186.6 ps at SS, 145.1 at TT, 123.6 at FF | same | signoff_17 |
| Bitmap clock pins ahead of the own check's late-arrival mean (199.7 ps) | <= 5% of the period | 29.2 and 38.6 ps (bound 44.45) | same (bound 41.65) | own check (signoff_17) |
| Stage balance of the four arithmetic stages | 623 to 808 ps at both periods | 727.5 to 776.7 ps (81.8% to 87.4%) | 87.3% to 93.2% | own check (signoff_17) |
| Latency, sample port register to codeword write | <= 17 cycles, identical | 10 cycles for every element, TRP1 layer +1 | same | bench, own latency check |
| Throughput, sustained slot | >= 0.9 layer symbols per cycle | 0.9161 | 0.9161 | bench workload (signoff_17) |
| Fanout of datapath registers | <= 16 loads | 16 at most | same | own check; sign-off electrical |
| Vt mix | SLVT <= 32% of cells | 14.2% | same | own check on the final DEF |
| DRC, by the flow's KLayout deck in sign-off's drc check | no class of error beyond a stock block's | 0 judged markers in each of 41 draws. Each run checks 50 of the die's 247 windows of 10 um; the release run's draw and 40 further draws (`--seed`) checked 197 of the 247 together (79.8%). The 50 windows never drawn lie over or beside the SRAMs (47 at least half over one). 23,400 markers in the release run's draw lie in 14 rules that stock blocks break too and are not judged. The SRAMs are black boxes (their LEF pins only) | same GDS | signoff_19, drc_01 |
| LVS, sign-off's trace (the kit has no LVS deck) | no class of error beyond a stock block's | each cell's layout equal to its library's; the GDS's metal and vias traced to every pin, supplies too: 0 opens in 28,837 nets, 0 shorts, 489 ports labelled, every n-well at a tap. No device is extracted; the SRAMs are black boxes | same | signoff_19 |
| Pins | release 2.0's names, directions, layers, shapes, sides and order; places by the floorplan's rule | equal; 487 signal pins at the plan's places | same | own abstract check (signoff_17) |
| Cells | <= 50,000 placed | 26,460 placed; sign-off's size check counts 21,336 logic cells (buffers and ties aside) of the 50,000 planned | same | signoff_17 |
| Scan | eight chains, full scan | eight chains of 581 flops; shift simulation passes | same | own scan check (signoff_17) |
| Reset | no control output unknown after reset | none unknown | same | own four-state reset check |
| Function against release 2.0 | every port in every cycle | 0 differences on the RTL (two seeds) and the final netlist | same | own lockstep check (lockstep_02) |
| Bit-exact to the model | RTL equals the reference model | the workload slot and seven directed cases match | same | own model check |
| Two-instance top at sign-off's mean arrival | slack >= 0, 0 markers | smp_ready +62.4 ps at SS (400 ps budget); 0 router and 0 OpenROAD markers | +6.4 ps on smp_ready at SS | views_04 |

Mutants on the locked testbench: 29 of 30 and 19 of 20 in control logic;
coverage 98.6% of lines (545 of 553) and 97.2% of branches (207 of 213)
(signoff_17, both grades). The mutant draws set 6 and 103 mutants aside by
rule, without proof, and drew others (each changes only an SRAM's idle pins,
unused reads, the order of words, or scan mode); the coverage leaves out 3
points in constant functions or in code that constants switch off. The
two survivors change no port in any cycle and only cost power:
`held_valid[1]` stuck at 0, and the bitmap row compare stuck at a miss. The
own bitmap read check catches both (the second is one of `make
own-checks-bad`'s cases).

Timing figures name the mean they use: the port budgets and sign-off's
figures count from sign-off's mean register arrival (186.6 ps at SS), and the
own clock check from its own late-arrival mean (199.7 ps at SS, 13.1 ps
later).

The plan estimated about 50,000 placed cells. The design as specified places
about 26,000 cells: the ten SRAMs hold the tables and rings, and the
arithmetic of four lanes is smaller than the estimate assumed. The
specification's size was corrected to about 25,000 placed cells at RTL freeze,
with a ceiling of 50,000. Nothing was added to reach any size.

## What sign-off left out

Every `note:` line of both configurations' release run on main at 7fba386
(signoff_19_release), read once; the two configurations print the same
notes. Each says what a check left out or estimated, and applies to the
figures of the table above that come from that check.

| Check | What the check left out or estimated | Figures it qualifies |
|---|---|---|
| drc | the deck ran on 50 of the die's 247 windows of 10 um in each run; `--seed` draws others | DRC row; the further draws in runs/drc_01_draws.rst |
| drc | 23,400 markers in 14 rules that stock blocks break too are not judged | DRC row |
| drc, lvs | the SRAMs are black boxes with no layout, taken as their LEF pins | DRC and LVS rows |
| lvs | the kit has no LVS deck: the GDS's metal and vias are traced to the cells' pins and each cell's layout is held to its library's; no device is extracted | LVS row |
| power | activity from a simulation without cell delays, so glitch power is left out; the SRAMs' power is only what their Liberty states, so power and IR drop are estimates | power and IR rows |
| ir | static drop with ideal supplies, VDD and VSS each fed over its 14 pin shapes on M9 | IR row |
| slack | paths that touch the SRAMs are estimates: their timing views are typical only | setup and hold rows, named paths |
| corners | one set of RC rules serves the slow and the fast corner | setup and hold rows |
| routing | nets with a non-default rule were held to the LEF's spacing, not to that rule's: the 10 clock nets near the roots of `clk` and `cfg_clk`, which the tree builder gave double spacing | DRC row |
| rtl, equiv | netlists are compared with the RTL only with scan_en = 0, and the eight scan outputs are not compared; 390 of 15,128 compare points (detector products) rest on 20,000 random cycles, so it is not a full proof | function rows; open items |
| mutants | 6 mutants of the whole design and 103 of the control logic were set aside by rule without proof and others drawn; survivors 24 (bitmap row compare stuck at a miss) and 90 (`held_valid[1]` stuck at 0) | mutants paragraph |
| coverage | 3 points in constant functions, or in code that constants switch off, are not counted | coverage figures |
| size | the design has 21,336 logic cells of the 50,000 planned | cells row |
| structure | one listed latch (the lockup latch of scan chain 7) and four listed unread inputs (`cfg_wdata[31:28]`, reserved bits) | none; the sign-off configuration gives the reasons |
| crossings | shift mode only shifts the scan chains and was not searched; an input that the SDC times against a clock is taken as synchronous; structure only, so Gray coding, pulse widths and the data's stability are left to the testbench | the configuration port's crossings (specification, section 3) |
| constrained | `cfg_rst_n` and `rst_n` are timed by set_max_delay alone, with no port budget | reset inputs (integration notes) |
| antenna, levels, faults, frozen | not applicable: the kit has no antenna rules; no macro is a hardened block of this project; no fault case is listed; nothing is frozen | none |

## Release 3.0

The changes against release 2.0 are given in the specification, section 20,
each with the run that asked for it. The RTL is release 2.0's.

- Outline: the largest 1.5:1 die of whole rows and sites within 21,860 um2,
  181.062 by 120.690 um, core 2.16 um in from each edge; the floorplan's
  utilization stop moves to 66%, one point over the plan of 65%.
- Floorplan: the gap east of the last bank (19.7 um) is sized from the east
  region's cells and the four channels take the rest (8 um, sized from the
  pins they serve); the density of each region is stated and checked; macro
  roles and orientations stay.
- Pins: each interface group keeps release 2.0's spacing, shapes, layers and
  order and is centred on what it feeds; the register port sits at the west
  end of the strip under the banks, beside the resolver whose class logic its
  pattern registers feed (runs place_08 and place_09).
- Power grid: M8 and M9 straps at half a facing bank pair's pitch, M6 straps
  of 0.16 um at 5.4 um so that every band of rows has its own (signoff_15,
  signoff_16).
- Clock: a bitmap gate may join a tree net within 130 um, which gives TRP1's
  bitmap its lead on the compact tree.
- Flow: the stage reports count output budgets with a reference pin as
  sign-off does, from the late arrival at the reference register with no
  reconvergence credit; they had read smp_ready 20 ps worse than sign-off
  (route_05).
- Views: the abstract check holds names, directions, layers, shapes, sides
  and order to release 2.0's abstract and each pin centre to the floorplan's
  plan; the top of the views check clocks its neighbours at sign-off's mean
  arrival and names its worst path; the routed top keeps vias to M4 and M5
  0.07 um clear of each block; the pin table of the integration notes is
  generated from the abstract.
- Checks: the lockstep runs against release 2.0's RTL (lockstep_02).

What the top takes (integration notes, section 12): one set of Liberty models
and the abstract in `views/`, the pin table in `doc/pins.rst`, and the
netlist, SPEF, GDS and one SDC for each grade (`sdm_MODE.sdc`,
`sdm_1200_MODE.sdc`) that `make views` builds into `build/sdm/views/`. The
scan chains are 581 flops long. The top balances the registers next to the
block's ports to sign-off's mean register arrival (186.6 ps at SS), keeps its
own static drop within 1.5% and keeps vias to M4 and M5 0.07 um outside the
block's outline.

The attempts on the compact outline are recorded in runs/place_08 and
runs/place_09 (the trial missed by 2.0 ps at global route on paths into
smp_ready; the second run met 833 ps), and the supply and routing runs in
runs/signoff_15 to runs/signoff_17. No ECO stage was needed on the routed
database.

## Earlier releases

| Release | Commit | Build |
|---|---|---|
| 2.0 | 2f3dae9 | a clean clone of 2f3dae9: `make final views`; the views equal the committed ones and the final DEF and netlist the release run's (runs/rebuild_03_release20.rst); `make signoff` signs off both grades |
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
outputs after reset, of the register port across resets, against the
reference model and in lockstep with release 2.0, the flow through global
placement at 833 ps on the compact outline with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies, and `scripts/check_floorplan.py` on utilization, keep-outs, region
density, east gap, pin sides, macro orientation, scan chains and routing
layers), the equivalence of that netlist with the RTL, and the early sign-off
of its constraints and taps in both grades. Its last line counts the steps
that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place` | the stages to a placed database |
| `make cts`, `route`, `eco`, `final` | clock tree, routing, ECO on the routed database, final database and GDS |
| `make views` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, and each mode's SDC at each grade |
| `make check-views` | the views read back as the top reads them, and a two-instance top timed from them at 889 and 833 ps |
| `make check-abstract` | the abstract's pins against release 2.0's (names, directions, layers, shapes, sides, order) and the floorplan's plan (size, places), and its cover of M1 to M7 |
| `make pin-table`, `check-pin-table` | the table of every pin's place in `doc/pins.rst`, generated from the committed abstract, and its check |
| `make unit-area`, `congestion` | placed cell area by unit and region, and the global route's congestion by region with its map |
| `make check-top-route` | two instances routed in a small top on the abstract, checked for markers, crossings and open pins |
| `make commit-views` | copies the abstract and Liberty of a release into `views/` |
| `make power-tables` | the power tables by macro and cell class, summed from each grade's last sign-off run (`scripts/power_table.py`) |
| `make check-cfg-port` | the register port with a cfg_clk reset and a clk reset across the acknowledge of a write, then back-to-back reads, at each grade's clk period (`tests/cfg_port_tb.sv`, `scripts/check_cfg_port.py`) |
| `make own-checks` | the project's own checks of the targets above, at both grades' periods where the period counts |
| `make own-checks-bad` | every own check on an input that it must reject |
| `make drc-draws` | 40 further draws of sign-off's drc check on the final GDS (`--seed 1` to `40`, four at a time on 3 cores each, about two hours), then `drc-draws-table`: each draw's verdict, judged and stock markers by rule against the release run's draw, and the windows covered together with their map (`scripts/drc_windows.py`, `scripts/drc_draws.py`); `drc-draws-bad` shows the table failing on bad draws |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command in both grades, the own checks and the view read-back (`SIGNOFF_ARGS=--record` or `--release` passes on to both runs of the command) |

Each stage writes its database to `build/sdm/` and is redone when the content
of its inputs changes. `build/` may be a link to a cache folder. The floorplan,
the lockstep check and the abstract check read release 2.0's files, and a bad
case of the routed top release 1.2's abstract, from version control, so they
need a clone with the history of `main`.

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
- The 1.2 GHz grade keeps 7.1 ps on smp_ready and 12.1 ps from smp_valid to
  the bitmap address at SS, its thinnest margins, and hold at FF keeps 9.8 ps
  in both grades. The two-instance top keeps 6.4 ps on smp_ready at 833 ps.
- The congestion map is the project's own reading of the global route's
  guides against the tracks left by the supply and the SRAMs, not the
  router's own map.
- The lockstep's netlist run is zero-delay: it shows function, not timing.
- DRC: each sign-off run checks 50 of the die's 247 windows. The release
  run's draw and 40 further draws checked 197 windows together, with no
  judged marker; the command's draws favour windows full of cells, and 50
  windows were never checked: 47 lie at least half over an SRAM, and 3 in a
  channel or a corner beside one (runs/drc_01_draws.rst). The deck was never
  run on the whole die, and the SRAMs are black boxes, so the inside of a
  memory is not checked. 23,400 markers in 14 rules that stock blocks break
  too are not judged.
- LVS extracts no device: the kit has no LVS deck, so sign-off holds each
  cell's layout to its library's and traces metal and vias to every pin.
- Power leaves glitches out: the workload's activity comes from a simulation
  without cell delays. The SRAMs' power is only what their Liberty states.
- The IR figures are static, with ideal supplies at each net's 14 M9 pin
  shapes; the top's own drop is its share (integration notes, section 12.4).
