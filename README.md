# Horsham-FDEQ

Horsham-FDEQ is the frequency-domain polarization tracker of one subcarrier
of a coherent DSP. Every block of N = 256 P bins is multiplied bin by bin by a
2x2 complex tap matrix, folded from T/2 to symbol spacing, rotated by one
shared 2x2 complex matrix and handed to the IFFT. The error spectrum of each
block comes back two blocks later and adapts the taps (block LMS) and the
matrix. The tap memories are rebanked from the withdrawn fakeram7_128x64 onto
fakeram7_64x28. The block is built on ASAP7 at 1.0 GHz as P = 6 hardened
partitions (`fdeq_part`) under a top (`fdeq_top`).

![Routed partition](runs/fdeq_part_routed.png)

![Routed top](runs/fdeq_top_routed.png)

The design is not signed off. In the fourth full pass the top was rebuilt
from its floorplan with narrower M7 straps, a clock balance step after the
tree and a routed repair that now finds the worst path, and its whole
`signoff run` ends in SIGNOFF OPEN with 28 checks passed and one open:
drc, on M4.W.3 markers that lie on the SRAMs' supply rails inside the
partitions. The top's drc does not draw those SRAMs, so that item stands
as a tool row with the project's own check in its place (see Open). Setup,
hold, port register skew, slew, IR drop and routing now pass at the top.
The partition is the third pass's: its whole run ended in SIGNOFF PASS,
and its drc, run again alone on two other draws of windows that include
windows over the SRAM macro grids, passed. Flat timing across the
hierarchy misses hold by 2.64 ps on one path into a partition. Every miss
stands in signoff/pending with its figure. The RTL is frozen (design plan,
section "RTL freeze").

## Targets and results

Partition figures come from the third full pass, built from commit
44b6ad2's RTL with the flow of commits fe49d12 to 9237ea1
(runs/third_full_pass.rst). Top figures come from the fourth full pass,
the same RTL with the flow of commits 3985b60 to e8cd41c on the third
pass's partition (runs/fourth_full_pass.rst). The partition's flow SDC was
corrected after its build (commit 23a35ca), and that change has not been
through a build. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps
setup and 10 ps hold uncertainty, propagated clocks and extracted
parasitics. Paths through the SRAMs rest on their typical-only views and
are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 27 checks (drc sampled, see below) | OPEN: drc (tool row, M4.W.3 in the partitions); 28 checks passed, levels included | `signoff run` of each level |
| Setup, SS and FF, extracted | slack >= 0 | +11.7 ps (SS) | +5.2 ps (SS) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +14.5 ps (FF) | +2.7 ps (FF, shift mode), +8.1 ps (FF, functional) | sign-off slack |
| Setup and hold after global route | slack >= 0 | +10.5 ps, +20.0 ps, no overflow | +25.0 ps, +21.0 ps, no overflow | flow logs |
| Detailed routing | no violation | 0 | 0 (sign-off routing passes) | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass on 40 sampled windows, lvs pass | drc OPEN: 12,220 M4.W.3 markers, all on the partitions' SRAM supply rails (297 of 1,485 windows), no other rule; lvs pass | sign-off drc, lvs; check-sram-rails |
| Slew, capacitance | Liberty and SDC limits | met | met | sign-off electrical |
| Port register skew | 50 ps (5%) | met (23.1 ps) | 38.0 ps | sign-off clocks |
| Static IR drop | 0.5% partition, 2.5% top | 0.30% | 1.78% | sign-off ir |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles | | 13 (12 for even partitions) | bench, latency figures |
| Rotation latency | at most 16 cycles | | 13 | bench, latency figures |
| SLVT share | at most 25% | 10.0% of 57,486 cells | 10.1% of 19,130 cells | level figures on the final databases |
| Partition utilization | 56% | 59.32% final (cells, taps and macros over the core); 55% placed | | level figures, flow report |
| Channels between partitions | at most 10 um | | 9.72 um, all four | level figures |
| fakeram7_128x64 in a netlist | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains) | 29 passed (28 chains) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 43 passed, 4 failed: hold -2.64 ps at FF in both modes (bin_lanes.column[0].data[22] into partition 0); setup +0.60 ps | scripts/checks/flat_timing.py |
| Cells after synthesis | | 52,456 | 11,841 of its own | synthesis report |

P = 6 was chosen from these counts: P x partition + top is 317,815 at P = 6
and 419,997 at P = 8 after the first synthesis, against the 222,000
planned, so P = 6 is the nearest. The partition came out at about twice the
architects' estimate of 26,000 cells. The derivation is in the design plan.

## What is closed and what is open

Closed in this state:

- The specification (doc/interface.rst), the design plan, the review table
  (DR-1 to DR-19) and the rebank note with its bit check
  (scripts/check_rebank.py).
- The reference model (model/), cycle-exact at the top ports. It keeps
  three stream rules that it had once missed and the RTL had kept: an error
  is used only when the two bins of its pair come in consecutive cycles,
  err_in_first is ignored in the cycle of a later bin, and a pending matrix
  takes effect with the later bin of pair 0 (DR-19). The pair_gaps case
  covers them.
- The RTL of both levels, frozen, and the top-level bench, written apart
  from the RTL. Its ten runs pass bit-exact against the model's cases.
  Coverage is 100% in the partition and 99.5% of lines and 99.0% of
  branches at the top, and CI checks it.
- The partition's whole run passes: drc on its sampled windows, lvs,
  routing, IR drop (0.30%), setup and hold, slew, port skew, mutants and
  the rest.
- The top's whole run passes every check but drc: setup +5.2 ps, hold
  +2.7 ps, port register skew 38.0 ps, no slew or load over its limit,
  IR drop 1.78%, routing and lvs clean (runs/fourth_full_pass.rst).
- Both power grids. The partition's M6 and M5 straps are dense and each
  SRAM has its own macro grid; the top's M7 straps are 0.544 um on 2.7 um
  (within M7's 0.64 um maximum), and M8 and M9 are 2 um straps on the 40 um
  bump lattice. The sizing is in the design plan (section "Power grid"),
  runs/third_full_pass.rst and runs/fourth_full_pass.rst.
- The top's clock: after the tree a balance step levels the gated and
  ungated register groups and the partitions' registers with the mean of
  the top's registers (design plan, section "Clock structure").
- Scan stitched by location at both levels, with buffered ports, and
  flushed by the project's own simulation.

Open:

- DRC at the top, as a tool row. The top's drc draws a kit SRAM as its pin
  shapes only where the top's own database places one, and the SRAMs
  inside the partitions' GDS have no layout. Each V4 via enclosure of the
  partition's SRAM macro grids then stands alone and reads as M4.W.3 (M4
  width twice the minimum); on the SRAM's 14.4 um M4 rail it is part of
  the rail, as the partition's own drc draws it. The project's check
  `make check-sram-rails` stands in for this one rule at the top: all
  12,220 markers of the fourth pass lie on SRAM supply rails, and its case
  with a marker off a rail fails. The partition's own drc, run alone with
  two other draws of windows (`--seed 11` and `--seed 12`), cut 3 and 4
  windows over the SRAM macro grids and found no M4.W.3 marker there; its
  whole sign-off run (third pass) had drawn none over an SRAM.
- Flat timing across the hierarchy misses hold by 2.64 ps at FF in both
  modes (TNS -5.65 ps), from the top's bin_lanes.column[0].data[22] into
  partition 0's bin_data[22] register, whose clock arrives 75.4 ps after
  the launch. The top alone, timed with the partition's views, passes. The
  balance step is measured at SS, and at FF the partitions' registers
  arrive 18.9 ps after the top's on average (10.3 ps at SS).
- The planned clock trunk up the south channel is not built; the tree
  builder's tree with the balance step stands in for it.
- A routed hold and slew repair with incremental rerouting was tried on a
  scratch copy of the third pass's top and read setup -89.2 ps after it, so
  the routed repair stays with footprint-preserving threshold-voltage
  swaps; a routed fix that needs new cells has no scripted stage.
- `make signoff` has not run from a clean checkout. The fourth pass's top
  stages were run by ORFS's stage targets with the Makefile's settings,
  the routed repair by ORFS's run target, and the sign-off command and the
  project's checks on the results. The tree stage names the clock gate
  delay nets apart from their buffers; the fourth pass's top is the first
  build that exercised it.
- The partition was not rebuilt in the fourth pass. Its flow SDC gives its
  SRAM clock pins the setup uncertainty as well as the hold margin since
  commit 23a35ca, and no build has used that; the routed repair's changes
  were run on its final database and change nothing there.
- The sign-off drop analysis counts each SRAM at its Liberty power (about
  2.8 mW) plus the 2 mW estimate of power.macro_mw, so 4.8 mW, where the
  specification counts 2 mW. The grids are sized for the larger figure.
- Each scan flop's SI path took a hold buffer (2,725 at the partition's
  tree stage). Ordering the chains along the clock tree would save most.
- The partition's final utilization is 59.32% against the 56% target (55%
  placed). The die was not resized at freeze.
- Review findings DR-15 (the error source must take its timing from the
  frame timing of the bins) and the DR-19 question whether the FFT can
  leave a gap inside a pair are open.
- Mutants that survive, each reasoned and not proved: a clock gate's test
  enable inverted at the back rotation's error gate, which acts in
  functional mode like the weighted load stuck at 1, and neither changes
  an output because the extra load edge always finds its inputs unchanged;
  the initialization term of the tap access; and a tap access read issued
  on a write, whose effect is on write responses, which the top never
  copies to its ports.

## Building and testing

Tools: the installed `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. The ASAP7 platform is read where ORFS
installs it.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run` with lock, design, bench, mutants
and coverage on both levels, the partition through global placement with the
flow's constraint, layout and withdrawn-macro checks, `signoff run --early`
on the placed partition and the synthesized top, and the bad inputs of the
project's own checks. It ends with a line of the form `N passed, N failed`.
On this machine (15 cores) it took about 21 minutes in a clean clone of
commit 1ab7c51, with an empty HOME, while two drc runs of 3 cores each ran
beside it.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
hand-off views under build/handoff (GDS, abstract, Liberty for each corner,
netlist, SPEF for each corner, SDC for each mode), runs `signoff run` on the
partition and then the top, and then the project's own checks: flat timing
across the hierarchy, the four-state simulation, the level figures, the
latency figures, the check of the top's M4.W.3 markers against the SRAMs'
supply rails, and the scan flush of both levels. It takes several hours.
Other targets: `make part-gds`, `make part-abstract`, `make top-gds` (each
rebuilds from committed files), `make images` for the layout pictures,
`bash tb/run_bench.sh` for the bench alone, `python3 model/gen_cases.py` to
regenerate the bench cases.

## Layout

| Path | Contents |
|---|---|
| doc/ | interface specification, design plan, review table, rebank note |
| rtl/ | partition, top and wrapper RTL |
| tb/ | top-level bench, SRAM simulation models, scan flush bench |
| model/ | reference model and case generator |
| tests/ | model tests, generated cases and the checks' bad inputs |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off configuration, locked limits, pending list |
| flow/ | synthesis, floorplan, power grid, scan, placement and clock tree scripts |
| scripts/ | rebank check, bump sites, scan flush and the own sign-off checks |
| runs/ | run records and layout pictures |
