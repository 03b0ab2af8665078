# Abancay-SDM

Abancay-SDM is the multi-DCI PDSCH overlap resolver and dual-codeword soft
demapper of an NR handset modem, hardened as one flat ASAP7 macro (level and
top module `sdm`) at 1.125 GHz (889 ps). Each resource element arrives as four
antenna samples with a symbol and subcarrier tag. The block classifies it
against the allocation bitmaps of two TRPs and the DMRS, CSI-RS and PTRS masks,
applies one MMSE weight row per cycle in four complex lanes, scales the result,
demaps it to 6-bit max-log LLRs (QPSK to 256QAM) and packs the LLRs of each TRP
into 64-bit words of its own codeword ring. Two LLR streams carry the words to
the LDPC front end. The block holds ten SRAM macros and 24,359 placed cells
(taps and fill aside).

![Final layout of the sdm block](doc/images/sdm_layout.png)

The final layout of release 1.0 (run signoff_07_release, drawn by
`flow/picture.tcl` in `make final`): 196.4 by 131.0 um, bitmaps on the west
edge, four weight banks along the north edge, codeword rings at the east
corners.

## Status

Release 1.0 is signed off. `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit 7bdf5c6 gives **SIGNOFF PASS** with the release bars, in
both modes (`func`, `shift`) at SS, TT and FF, under the limits locked at RTL
freeze, and the project's own checks and the read-back of the views pass
(runs/signoff_07_release.rst). The block is flat: there is one level and no
flat-timing step across a hierarchy.

The RTL is frozen at commit b55fb21: 20,716 synthesized cells, a die of
196.398 by 130.950 um (25,718 um2) from the 54% starting utilization at 1.5:1.
The flow settings carry that die and core, and the floorplan stops if a
netlist no longer fits them. Later RTL changes need a reason from a report, a
review or a failing test. The only RTL change since the freeze turns the
detector's lane count from a parameter into a fixed constant, and leaves the
synthesized netlist byte-identical.

## Targets and results

The table compares the specification's targets with the measured figures. SRAM
timing and power rest on the kit's typical-only SRAM views, so the figures that
involve the SRAMs are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | slack >= 0 at 889 ps | +38.0 ps (func), +3.4 ns (shift) | signoff_07 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +28.6 ps at SS, +7.4 ps at FF | signoff_07 |
| Clock insertion delay, every flop and macro clock pin | <= 350 ps at SS | 221.0 ps at most (late derate in) | own check on signoff_07's layout |
| Clock skew over the same pins | <= 80 ps | 60.8 ps | own check on signoff_07's layout |
| Latency, sample port register to codeword write | <= 17 cycles, identical | 10 cycles for every element, TRP1 layer +1 | bench workload, own latency check |
| Throughput, sustained slot | >= 0.9 layer symbols per cycle | 0.9161 | bench workload (signoff_07) |
| Stage balance of the four arithmetic stages | 70% to 97% of the period | 85.2% to 92.2% | own check on signoff_07's layout |
| Fanout of datapath registers | <= 16 loads | none over 16 (placed output nets) | own check; sign-off electrical |
| Vt mix | SLVT <= 32% of cells | 14.6% | own check on the final DEF |
| Static IR drop | <= 3% per rail | 1.23% VDD, 1.30% VSS | signoff_07 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS clean | signoff_07 |
| Die area, outline frozen at RTL freeze | <= 25,720 um2 | 25,718 um2 (196.398 by 130.950 um) | signoff_07 |
| Cells | <= 50,000 placed | 20,716 synthesized, 24,359 placed | signoff_07 |
| Scan | eight chains, full scan | 8 chains of 546 flops, shift simulation passes on the final netlist | own scan check |
| Reset | no control output unknown after reset | none unknown | own four-state reset check |
| Bit-exact to the model | RTL equals the reference model | 36,344 workload words and three directed cases match | own model check |

Power at TT on the workload is 62.1 mW, of which the ten SRAMs take 50.8 mW
from the kit's SRAM tables and the specification's SRAM figures (signoff_07).
Coverage of the RTL by the twelve bench runs is 98.5% of lines and 97.1% of
branches, and the bench catches 30 of 30 mutants and 20 of 20 in control logic
(signoff_07).

The plan estimated about 50,000 placed cells. The design as specified, with the
detector at its largest accepted count of four lanes, places 24,359 cells: the
ten SRAMs hold the tables and rings, and the arithmetic of four lanes is smaller
than the estimate assumed. The specification's size was corrected to about
25,000 placed cells at RTL freeze, with a ceiling of 50,000. Nothing was added
to reach any size.

## Release 1.0

Version 1.0 is commit 7bdf5c6, and every figure above comes from its
clean-checkout run signoff_07_release, which repeated signoff_05_frozen and
the first release run signoff_06_release exactly. Later commits change only
records, documents and two scripts (the view check and the view header), whose
output on the release build is unchanged (views byte-identical, read-back
report identical). The hand-off views are
built by `make views` into `build/sdm/views/`: GDS, the LEF abstract, Liberty at SS, TT and FF, the
routed netlist, SPEF at each corner and the SDC of each mode. The LEF and the
three Liberty files of the release are also committed in `views/`, and
sign-off's rebuilt check holds them equal to a fresh build. The Liberty files
are written without on-chip variation and carry no power. The integration
notes (`doc/integration.rst`) give the top what it needs, each figure with its
run.

Every target of the specification is met, and nothing is open in
`signoff/pending` or `tb/pending`. The items below are open as known
limitations rather than misses:

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
  the specification's SRAM power, so they are estimates.
- Sign-off's RTL-to-netlist check rests 389 of 14,278 compare points (detector
  products) on 20,000 random cycles, not a proof.
- The timing models' setup arcs read up to 9.8 ps optimistic at SS against
  the block's own timing, for a reason that was not found, and the integration
  notes ask the top for 10 ps of margin at the inputs.
- Hold at FF is the thinnest margin, +7.4 ps at tbl_data into the table load
  register, so the top must keep its own hold margin on those inputs.

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the own RTL checks of latency, of known outputs after reset and
against the reference model, the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies, and `scripts/check_floorplan.py` on utilization, keep-outs, pin
sides, macro orientation, scan chains and routing layers), the equivalence of
that netlist with the RTL, and the early sign-off of its constraints and taps.
Its last line counts the steps that passed and failed.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global_place`, `place` | the stages to a placed database |
| `make cts`, `route`, `eco`, `final` | clock tree, routing, ECO on the routed database, final database and GDS |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC for the modem top |
| `make check-views` | the views read back as the top reads them, and a two-instance top timed from them |
| `make commit-views` | copies the LEF and Liberty of a release into `views/` |
| `make own-checks` | the project's own checks of the targets above |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command, the own checks and the view read-back (`SIGNOFF_ARGS=--record` or `--release` passes on to the command) |

Each stage writes its database to `build/sdm/` and is redone when the content of
its inputs changes. `build/` may be a link to a cache folder.

## Tools

The flow needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions, OpenROAD (pictures and timing queries of the own checks),
KLayout (GDS merge), Verilator, and Python 3. Everything that names the four team
tools stands in `tools/`. The kit's flow folder and the sign-off command's
install, whose SDC helper the constraints source, are named once each in
`flow/settings.mk` (`FLOW_HOME`, `SIGNOFF_HOME`).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, formats, registers, pipeline, memories, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | everything seen at the ports and registers, with the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering runs |
| [doc/integration.rst](doc/integration.rst) | integration notes for the modem top |
| [runs/](runs/) | the table of runs (`runs.csv`), a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |

## Open items

Nothing is open in `signoff/pending`. The detector's lane count was fixed at
four at trial synthesis, and no two-lane build exists. Points that the runs did
not check are listed in the records in `runs/`.
