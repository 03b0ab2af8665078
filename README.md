# Abancay-SDM

Abancay-SDM is the multi-DCI PDSCH overlap resolver and dual-codeword soft
demapper of an NR handset modem, hardened as one flat ASAP7 macro (level and
top module `sdm`). Each resource element arrives as four antenna samples with
a symbol and subcarrier tag. The block classifies it against the allocation
bitmaps of two TRPs and the DMRS, CSI-RS and PTRS masks, applies one MMSE
weight row per cycle in four complex lanes, scales the result, demaps it to
6-bit max-log LLRs (QPSK to 256QAM) and packs the LLRs of each TRP into 64-bit
words of its own codeword ring. Two LLR streams carry the words to the LDPC
front end. The block holds ten SRAM macros and 27,042 placed cells (taps and
fill aside).

Release 3.1 is release 3.0 with the register port repaired, so that each
acknowledge answers the request that is high when it rises, also after a
reset. The outline, the pins and the abstract are release 3.0's, so release
3.1 drops into release 3.0's slot. The layout is new, closed at 833 ps and
sold in two speed grades, 1.125 GHz (889 ps) and 1.2 GHz (833 ps). Release 3.0
was release 2.0 in a compact outline of 21,852 um2, 85% of release 2.0's.

![Final layout of the sdm block, release 3.1](doc/images/sdm_layout.png)

The final layout of release 3.1 (run signoff_20_record, drawn by
`flow/picture.tcl` in `make final`): 181.1 by 120.7 um, bitmaps on the west
edge, four weight banks along the north edge in facing pairs with 8 um
channels, codeword rings at the east corners, and each SRAM's clock gate
beside its clock pin.

## Status

Release 3.1 is signed off in both grades. The release run is
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of f327cee
(runs/signoff_21_release.rst, 15 min 39 s). It builds the one layout and
gives **SIGNOFF PASS** with the release bars in both configurations
(`signoff/sdm.toml` at 1.125 GHz and `signoff/sdm_1200.toml` at 1.2 GHz), in
both modes (`func`, `shift`) at SS, TT and FF, and the project's own checks of
both grades, the read-back of the views, the abstract check, the pin table
and the routed two-instance top pass. The block is flat: there is one level
and no flat-timing step across a hierarchy.

The figures of this README come from the record run signoff_20_record, which
the release run repeated, unless a run says otherwise. The commits after
f327cee change documents, run records, and the register-port bench and its
check (a third case with both resets, run rtl_04), and no input of the layout.

Release 3.1 replaces release 3.0 in the same slot: the abstract is the same
file, byte for byte, and the Liberty models, netlist, parasitics and GDS are
new. Release 3.0 (7bd6e6a) and release 2.0 (2f3dae9) still build from their
commits. The lock holds release 1.2's testbench, the SRAM and clock gate
models and the limits of both grades; the die-area target of release 3.0 and
the block's IR share are goals of the project's own configurations.

## Targets and results

The table compares the specification's targets with the figures of release
3.1 in each grade, from the record run signoff_20_record, which the release
run repeated, unless another run is named. SRAM timing and power rest on the
kit's typical-only SRAM views, so the figures that involve the SRAMs are
estimates. One set of RC rules serves the slow and the fast corner. What
each check of the sign-off command left out or estimated is listed under
"What sign-off left out" below.

| Target | Specification | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Run |
|---|---|---|---|---|
| Die area, 1.5:1 | <= 21,860 um2 (85% of release 2.0); locked ceiling 25,720 | 21,852 um2 (181.062 by 120.690 um, 1.500) | same | signoff_20 |
| Utilization, cells, taps and macros over the core | a result (section 20.1); floorplan stop 66% at synthesis | 67.6% | same | signoff_20, own floorplan check |
| Density by region outside macros, halos and channels | <= 70% | west 66.3%, strip 62.4%, east 60.7% | same | own floorplan check (signoff_20) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 | +82.4 ps (func), +3.42 ns (shift) | +26.4 ps (func), +3.42 ns (shift) | signoff_20 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +23.9 ps at SS, +7.1 ps at FF | same | signoff_20 |
| Bitmap read to smp_ready (named path) | slack >= 0 | +82.4 ps | +26.4 ps | signoff_20 |
| Tags to the bitmap gate enables (named path) | slack >= 0 | +127.6 ps | +71.6 ps | signoff_20 |
| Power at TT on the workload slot (activity without cell delays: no glitch power; SRAM power from their Liberty) | <= 42 mW; <= 44.8 mW | 40.77 mW | 43.42 mW | signoff_20 |
| Static IR drop, ideal supplies at each net's 14 M9 pin shapes | <= 3% per rail; block's share <= 1.5% | 1.28% VDD, 1.02% VSS | 1.37% VDD, 1.09% VSS | signoff_20 |
| Clock insertion delay, every flop, latch and SRAM clock pin | <= 350 ps at SS | 159.8 to 215.0 ps (own late-arrival measure) | same | own check (signoff_20) |
| Clock skew over the same pins | <= 80 ps | 55.3 ps | same | own check (signoff_20) |
| Mean register arrival, sign-off's measure | the top's one balance figure | 180.3 ps at SS, 138.8 at TT, 117.2 at FF | same | signoff_20 |
| Bitmap clock pins ahead of the own check's late-arrival mean (194.9 ps) | <= 5% of the period | 32.5 and 35.2 ps (bound 44.45) | same (bound 41.65) | own check (signoff_20) |
| Stage balance of the four arithmetic stages | 623 to 808 ps at both periods | 711.6 to 767.5 ps (80.0% to 86.3%) | 85.4% to 92.1% | own check (signoff_20) |
| Latency, sample port register to codeword write | <= 17 cycles, identical | 10 cycles for every element, TRP1 layer +1 | same | bench, own latency check |
| Throughput, sustained slot | >= 0.9 layer symbols per cycle | 0.9161 | 0.9161 | bench workload (signoff_20) |
| Fanout of datapath registers | <= 16 loads | none over 16 placed loads | same | own check; sign-off electrical |
| Vt mix | SLVT <= 32% of cells | 18.2% | same | own check on the final DEF |
| DRC, by the flow's KLayout deck in sign-off's drc check | no class of error beyond a stock block's | 0 judged markers in each of 41 draws. Each run checks 50 of the die's 247 windows of 10 um; the release run's draw and 40 further draws (`--seed`) checked 193 of the 247 together (78.1%). Of the 54 windows never drawn, 50 lie at least half over an SRAM. 23,302 markers in the release run's draw lie in 14 rules that stock blocks break too and are not judged. The SRAMs are black boxes (their LEF pins only) | same GDS | signoff_21, drc_02 |
| LVS, sign-off's trace (the kit has no LVS deck) | no class of error beyond a stock block's | each cell's layout equal to its library's; the GDS's metal and vias traced to every pin, supplies too: 0 opens in 29,410 nets, 0 shorts, 489 ports labelled, every n-well at a tap. No device is extracted; the SRAMs are black boxes | same | signoff_20 |
| Pins | release 2.0's names, directions, layers, shapes, sides and order; places by the floorplan's rule | equal; 487 signal pins at the plan's places; the abstract is release 3.0's, byte for byte | same | own abstract check (signoff_20) |
| Cells | <= 50,000 placed | 27,042 placed; sign-off's size check counts 21,642 logic cells (buffers and ties aside) of the 50,000 planned | same | signoff_20 |
| Scan | eight chains, full scan | seven chains of 582 flops and one of 577 (531 clk and 46 cfg_clk flops behind the lockup latch); shift simulation passes | same | own scan check (signoff_20) |
| Reset | no control output unknown after reset | none unknown | same | own four-state reset check |
| Register port across resets | each acknowledge answers its own request, each read its register | 0 misses in 2,541 scenarios of a cfg_clk reset, a clk reset or both across a write's acknowledge, then back-to-back reads; also at a clk period of 3.5 ns | same | own register-port check (rtl_04) |
| Function against release 2.0 | every port in every cycle | 0 differences on the RTL (two seeds) and the final netlist | same | own lockstep check (signoff_20) |
| Bit-exact to the model | RTL equals the reference model | the workload slot and seven directed cases match | same | own model check |
| Two-instance top at sign-off's mean arrival | slack >= 0, 0 markers | smp_ready +80.3 ps at SS (400 ps budget); 0 router and 0 OpenROAD markers | +24.3 ps on smp_ready at SS | views check and routed top (signoff_20) |

Mutants on the locked testbench: 29 of 30 and 19 of 20 in control logic;
coverage 98.6% of lines (555 of 563) and 97.2% of branches (212 of 218)
(signoff_20, both grades). The mutant draws set 6 and 104 mutants aside by
rule, without proof, and drew others (each changes only an SRAM's idle pins,
unused reads, the order of words, or scan mode); the coverage leaves out 3
points in constant functions or in code that constants switch off. The
two survivors change no port in any cycle and only cost power:
`held_valid[1]` stuck at 0, and the bitmap row compare stuck at a miss. The
own bitmap read check catches both (the second is one of `make
own-checks-bad`'s cases).

Timing figures name the mean they use: the port budgets and sign-off's
figures count from sign-off's mean register arrival (180.3 ps at SS), and the
own clock check from its own late-arrival mean (194.9 ps at SS, 14.6 ps
later).

The plan estimated about 50,000 placed cells. The design as specified places
about 27,000 cells: the ten SRAMs hold the tables and rings, and the
arithmetic of four lanes is smaller than the estimate assumed. The
specification's size was corrected to about 25,000 placed cells at RTL freeze,
with a ceiling of 50,000. Nothing was added to reach any size.

## What sign-off left out

Every `note:` line of both configurations' release run (signoff_21_release),
read once; the two configurations print the same
notes. Each says what a check left out or estimated, and applies to the
figures of the table above that come from that check.

| Check | What the check left out or estimated | Figures it qualifies |
|---|---|---|
| drc | the deck ran on 50 of the die's 247 windows of 10 um in each run; `--seed` draws others | DRC row; the further draws in runs/drc_02_draws.rst |
| drc | 23,302 markers in 14 rules that stock blocks break too are not judged | DRC row |
| drc, lvs | the SRAMs are black boxes with no layout, taken as their LEF pins | DRC and LVS rows |
| lvs | the kit has no LVS deck: the GDS's metal and vias are traced to the cells' pins and each cell's layout is held to its library's; no device is extracted | LVS row |
| power | activity from a simulation without cell delays, so glitch power is left out; the SRAMs' power is only what their Liberty states, so power and IR drop are estimates | power and IR rows |
| ir | static drop with ideal supplies, VDD and VSS each fed over its 14 pin shapes on M9 | IR row |
| slack | paths that touch the SRAMs are estimates: their timing views are typical only | setup and hold rows, named paths |
| corners | one set of RC rules serves the slow and the fast corner | setup and hold rows |
| routing | nets with a non-default rule were held to the LEF's spacing, not to that rule's: the clock nets near the roots of `clk` and `cfg_clk`, which the tree builder gave double spacing | DRC row |
| rtl, equiv | netlists are compared with the RTL only with scan_en = 0, and the eight scan outputs are not compared; 390 of 15,137 compare points (detector products) rest on 20,000 random cycles, so it is not a full proof | function rows; open items |
| mutants | 6 mutants of the whole design and 104 of the control logic were set aside by rule without proof and others drawn; survivors 24 (bitmap row compare stuck at a miss) and 90 (`held_valid[1]` stuck at 0) | mutants paragraph |
| coverage | 3 points in constant functions, or in code that constants switch off, are not counted | coverage figures |
| size | the design has 21,642 logic cells of the 50,000 planned | cells row |
| structure | one listed latch (the lockup latch of scan chain 7) and four listed unread inputs (`cfg_wdata[31:28]`, reserved bits) | none; the sign-off configuration gives the reasons |
| crossings | shift mode only shifts the scan chains and was not searched; an input that the SDC times against a clock is taken as synchronous; structure only, so Gray coding, pulse widths and the data's stability are left to the testbench | the configuration port's crossings (specification, section 3) |
| constrained | `cfg_rst_n` and `rst_n` are timed by set_max_delay alone, with no port budget | reset inputs (integration notes) |
| antenna, levels, faults, frozen | not applicable: the kit has no antenna rules; no macro is a hardened block of this project; no fault case is listed; nothing is frozen | none |

## Release 3.1

The change against release 3.0 is given in the specification, section 21, and
run rtl_04.

- Register port: each acknowledge answers the request that is high when it
  rises (specification, section 3; interface, sections 2 and 8). Normal
  handshakes keep their timing, and the lockstep against release 2.0 passes
  every port in every cycle. Three cfg_clk flops are added.
- Checks: `make check-cfg-port` sweeps a cfg_clk reset, a clk reset or both
  across the acknowledge of a write, with the requester holding cfg_req 0 to
  10 cycles, then reads two registers back to back, at 889, 833 and 3,500 ps.
  It misses in 116 of 2,541 timings on release 3.0's bridge at 889 ps and in
  none on the repaired one. It runs in CI.
- Layout: built anew from synthesis with release 3.0's floorplan, flow and
  settings (signoff_20). No ECO stage was needed on the routed database.
- Documents: the interface states the repaired handshake (sections 2 and 8)
  and the outcomes it had left open, and corrects when a held bitmap load is
  written.

What the top takes (integration notes, section 13): one set of Liberty models
and the abstract in `views/`, the pin table in `doc/pins.rst`, and the
netlist, SPEF, GDS and one SDC for each grade (`sdm_MODE.sdc`,
`sdm_1200_MODE.sdc`) that `make views` builds into `build/sdm/views/`. The
longest scan chain has 582 flops. The top balances the registers next to the
block's ports to sign-off's mean register arrival (180.3 ps at SS), keeps its
own static drop within 1.5% and keeps vias to M4 and M5 0.07 um outside the
block's outline.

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

The attempts on the compact outline are recorded in runs/place_08 and
runs/place_09 (the trial missed by 2.0 ps at global route on paths into
smp_ready; the second run met 833 ps), and the supply and routing runs in
runs/signoff_15 to runs/signoff_17. No ECO stage was needed on the routed
database.

## Earlier releases

| Release | Commit | Build |
|---|---|---|
| 3.0 | 7bd6e6a | a clean clone of 7bd6e6a: `make signoff SIGNOFF_ARGS=--release` signs off both grades (runs/signoff_18_release.rst); main at 7fba386 built the same final DEF and netlist (runs/signoff_19_release.rst) |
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
| `make check-cfg-port` | the register port with a cfg_clk reset, a clk reset and both resets together across the acknowledge of a write, then back-to-back reads, at each grade's clk period and at 3.5 ns for the bridge's margin on the clock ratio (`tests/cfg_port_tb.sv`, `scripts/check_cfg_port.py`); `own-checks-bad-cfg-port` shows it failing on release 3.0's bridge |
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
- The 1.2 GHz grade keeps 26.4 ps on smp_ready, 31.1 ps on the weight-row
  broadcast and 31.4 ps from smp_valid to the bitmap address at SS, its
  thinnest setup margins. Hold at FF keeps 7.1 ps in both grades, on the port
  path from tbl_data[64] to its load register, so the top's own hold margin
  into the block's inputs counts (integration notes, section 13). The
  two-instance top keeps 24.3 ps on smp_ready at 833 ps.
- The register-port repair rests on the clock ratio: the clk side must drop
  an old acknowledge within three cfg_clk periods, which holds for clk periods
  up to 3.75 ns. A copy of the bridge that waits three edges instead of four
  passes every run of the register-port check, so the bench does not show the
  fourth edge to be needed (runs/rtl_04_register_port.rst). The bench was not
  run on the final netlist.
- The congestion map is the project's own reading of the global route's
  guides against the tracks left by the supply and the SRAMs, not the
  router's own map.
- The lockstep's netlist run is zero-delay: it shows function, not timing.
- DRC: each sign-off run checks 50 of the die's 247 windows. The release run's
  draw and 40 further draws checked 193 windows of release 3.1's GDS together,
  with no judged marker; the command's draws favour windows full of cells, and
  of the 54 windows never checked, 50 lie at least half over an SRAM
  (runs/drc_02_draws.rst). The deck was never run on the whole die, and the
  SRAMs are black boxes, so the inside of a memory is not checked. 23,302
  markers in 14 rules that stock blocks break too are not judged.
- LVS extracts no device: the kit has no LVS deck, so sign-off holds each
  cell's layout to its library's and traces metal and vias to every pin.
- Power leaves glitches out: the workload's activity comes from a simulation
  without cell delays. The SRAMs' power is only what their Liberty states.
- The IR figures are static, with ideal supplies at each net's 14 M9 pin
  shapes; the top's own drop is its share (integration notes, section 13.2).
