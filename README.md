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

The design is not signed off. A whole `signoff run` of the partition ends in
SIGNOFF PASS (runs/third_full_pass.rst), but the top's drc, which reads the
partitions' GDS too, found M4 width markers over every partition's SRAM
stacks, from the partition's new SRAM macro grids. The partition's own drc
samples 40 of its 196 windows and none fell there, so the partition is not
DRC clean either. Both levels went
through a third full pass with denser power grids, a finer top clock tree
and a routed setup repair: scan stitched, clock trees, detailed routing,
GDS and a whole `signoff run` of each level. The top's IR drop now passes;
it misses setup by 17.7 ps, hold by 5.8 ps, port register skew by 8.5 ps,
one slew limit, and drc on two rules (M4 width at the SRAM macro grids, M7
maximum width at its own straps). Every miss stands in signoff/pending with its figure.
The RTL is frozen (design plan, section "RTL freeze").

## Targets and results

Figures come from the third full pass, built from commit 44b6ad2's RTL with
the flow of commits fe49d12 to 9237ea1 (runs/third_full_pass.rst), unless
stated. The partition's flow SDC was corrected after its build (commit
23a35ca), and that change has not been through a build. Timing is at
SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold
uncertainty, propagated clocks and extracted parasitics. Paths through the
SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 27 checks (drc sampled, see below) | FAIL: drc; open: slack, clocks, electrical; 25 checks passed, levels included | `signoff run` of each level |
| Setup, SS and FF, extracted | slack >= 0 | +11.7 ps (SS) | -17.7 ps at SS, 17 endpoints (rot_shift into rotation_estimator.scaled) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +14.5 ps (FF) | -3.7 ps at SS (1 endpoint), -5.8 ps at FF (5 endpoints, bin_in_data into the west port registers) | sign-off slack |
| Setup and hold after global route | slack >= 0 | +10.5 ps, +20.0 ps, no overflow | +5.0 ps, +18.7 ps, no overflow | flow logs |
| Detailed routing | no violation | 0 | 0 (sign-off routing passes) | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass on 40 sampled windows, lvs pass | drc FAIL: 12,616 M4.W.3 markers over the partitions' SRAM stacks, 163 M7.W.2 on the top's M7 straps (297 of 1,485 windows); lvs pass | sign-off drc, lvs |
| Slew, capacitance | Liberty and SDC limits | met | one slew at 0.334 ns against 0.32 ns (place9529/A); capacitance met | sign-off electrical |
| Port register skew | 50 ps (5%) | met (23.1 ps) | 58.5 ps at SS, 20 of 366 registers over | sign-off clocks |
| Static IR drop | 0.5% partition, 2.5% top | 0.30% | 1.90% VDD, 1.87% VSS | sign-off ir |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles | | 13 (12 for even partitions) | bench, latency figures |
| Rotation latency | at most 16 cycles | | 13 | bench, latency figures |
| SLVT share | at most 25% | 10.0% of 57,486 cells | 10.6% of 19,006 cells | level figures on the final databases |
| Partition utilization | 56% | 59.32% final (cells, taps and macros over the core); 55% placed | | level figures, flow report |
| Channels between partitions | at most 10 um | | 9.72 um, all four | level figures |
| fakeram7_128x64 in a netlist | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains) | 29 passed (28 chains) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 41 passed, 6 failed: setup -20.7 ps at SS (fold_out_data[18] to its port), hold -46.5 ps at SS and -27.8 ps at FF (bin_in_data into the west port registers) | scripts/checks/flat_timing.py |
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
  the rest. Its GDS still breaks M4.W.3 (see Open).
- Both power grids. The partition's M6 and M5 straps are denser and each
  SRAM has its own macro grid; the top's M7, M8 and M9 straps are denser
  and wider on the same 40 um bump lattice. The sizing is in the design
  plan (section "Power grid") and runs/third_full_pass.rst.
- Scan stitched by location at both levels, with buffered ports, and
  flushed by the project's own simulation.

Open:

- DRC. The partition's SRAM macro grids leave M4 shapes at their V4 via
  arrays whose width is an even multiple of the minimum (M4.W.3), over
  every SRAM stack: the top's drc counted 12,616 in its sampled windows,
  and the partition's own drc, on 40 of 196 windows, hit none. The top's
  M7 straps, 1.056 um wide, break M7's 0.64 um maximum width (M7.W.2, 163
  markers). Both need the power grids changed again: M7 straps of 0.544 um
  on a finer pitch, and macro grid straps or vias that leave legal M4
  widths, each checked against the drop before the floorplans are rebuilt.
- The top's setup (-17.7 ps at SS, rot_shift into the rotation
  estimator's scaled registers) and hold (-3.7 ps at SS, -5.8 ps at FF at
  the west port registers). The routed repair only swaps threshold
  voltages, and none helps the setup path. Hold needs delay cells, which
  change placement and routing, and no repair of that kind is scripted.
- The top's port registers on clk lie up to 58.5 ps from the mean arrival
  against 50 ps. At the tree stage none was over; the routed register tree
  is slower on its long leaf wires than the flow estimates. The planned
  clock trunk up the south channel is not built.
- One slew at the top, 0.334 ns against 0.32 ns, on a wire repaired at
  global route to 70% of the limit.
- Flat timing across the hierarchy fails: setup -20.7 ps at SS on the
  top's fold_out_data[18] output and -16.9 ps on cfg_tap_shift into
  partition 4, and hold -46.5 ps at SS and -27.8 ps at FF from bin_in_data
  into the top's west port registers. Hold inside the partitions now
  passes (it was -13.2 ps at their SRAM inputs), and so does every other
  path between the top and the partitions.
- `make signoff` has not run from a clean checkout. The stages were run by
  the Makefile's targets in build/flow, the routed repair by ORFS's run
  target, and the sign-off command and the project's checks were run on
  the results. The renaming of the top's 28 clock gate delay nets was done
  on its final database by hand-run commands; the tree stage now names
  them apart, which a rebuild has not yet exercised.
- The partition's flow SDC now gives its SRAM clock pins the setup
  uncertainty as well as the hold margin. The third pass's partition was
  built before that change, and no build has used it.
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
On this machine (15 cores) it took about 34 minutes in a clean clone of
commit d785061, at low priority while a sign-off run of the top used 12
cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
hand-off views under build/handoff (GDS, abstract, Liberty for each corner,
netlist, SPEF for each corner, SDC for each mode), runs `signoff run` on the
partition and then the top, and then the project's own checks: flat timing
across the hierarchy, the four-state simulation, the level figures, the
latency figures and the scan flush of both levels. It takes several hours.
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
