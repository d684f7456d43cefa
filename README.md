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

Both pictures are of the seventh full pass's final databases (`make images`;
the top from its second build).

The partition is signed off: the seventh full pass, `make signoff` from an
empty build folder, ends its run in SIGNOFF PASS with 28 checks passed
(runs/seventh_full_pass.rst). The top is not signed off. Its run ends in
SIGNOFF OPEN with 27 checks passed and two open, both listed in
signoff/pending with their figures: electrical, 2 pins over the 320 ps slew
limit at SS (378.1 and 328.6 ps, on scan input nets that the global router
runs 145 um along a partition's south edge, where no buffer can stand), and
drc, the tool row for the partitions' SRAM rails (12,589 M4.W.3 markers,
every one on an SRAM supply rail by the project's own check). Setup, hold,
port register skew, clock slew, IR drop, routing, lvs and levels pass at
the top, and flat timing across the hierarchy passes in both modes at both
corners. The RTL is frozen (design plan, section "RTL freeze").

## Targets and results

Figures come from the seventh full pass on commit 44b6ad2's frozen RTL
(runs/seventh_full_pass.rst). The partition and the top's first build ran
under `make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14`
on commit fdc4c64 from an empty build folder. The top's column is its
second build, on commit 16f3446 (the first with the edge-strip rule), whose
sign-off run was made with `--record` and whose own checks ran as
`make signoff` runs them. Timing is at SS (0.63 V, 100 C) and FF with 5%
OCV, 30 ps setup and 10 ps hold uncertainty, propagated clocks and
extracted parasitics. Paths through the SRAMs rest on their typical-only
views and are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS: 28 checks passed | OPEN: electrical, drc (tool row); 27 checks passed | `signoff run` of each level |
| Setup, SS and FF, extracted | slack >= 0 | +17.1 ps (SS) | +6.9 ps (SS) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +8.8 ps (FF) | +27.6 ps (FF) | sign-off slack |
| Setup and hold after global route | slack >= 0 | +10.1 ps, no overflow | +23.1 ps, +23.0 ps, no overflow | flow logs |
| Detailed routing | no violation | 0 | 0 | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass on 40 sampled windows, lvs pass | drc OPEN: 12,589 M4.W.3 markers, no other rule; lvs pass | sign-off drc, lvs; check-sram-rails |
| Slew, capacitance | Liberty and SDC limits | met (worst slew 309.4 ps at SS) | 2 pins over: 378.1 and 328.6 ps at SS against 320 ps | sign-off electrical |
| Clock slew at TT | at most 60 ps | 38.16 ps | 45.12 ps | sign-off clocks |
| Port register skew | 50 ps (5%) | 32.7 ps | 16.9 ps (clk), 36.9 ps of 125 (hclk) | sign-off clocks |
| Static IR drop | 0.5% partition, 2.5% top | 0.30% | 1.78% | sign-off ir |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles | | 13 (12 for even partitions) | bench, latency figures |
| Rotation latency | at most 16 cycles | | 13 | bench, latency figures |
| SLVT share | at most 25% | 10.2% of 57,498 cells | 9.0% of 20,118 cells | level figures on the final databases |
| Partition utilization | 56% | 59.32% final (cells, taps and macros over the core); 56% placed | | level figures, flow report |
| Channels between partitions | at most 10 um | | 9.72 um, all four | level figures |
| fakeram7_128x64 in a netlist | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains, 5,027 flops) | 29 passed (28 chains, 32,580 flops) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 47 passed: setup +2.08 ps at SS, hold +11.74 ps at FF (functional and shift) | scripts/checks/flat_timing.py |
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
  from the RTL. Its eleven runs pass bit-exact against the model's cases.
  The reset_command run meets ten host commands in flight with a core
  reset and accepts only the outcomes that the specification allows.
  Coverage is 100% in the partition and 99.5% of lines and 99.0% of
  branches at the top, and CI checks it.
- `make signoff` from a clean checkout: both levels to GDS, the hand-off
  views, the sign-off command on each level and the project's checks
  (seventh full pass, from an empty build folder: partition, top's first
  build, both sign-off runs and the own checks in 3 h 6 min).
- The partition: SIGNOFF PASS, with setup +17.1 ps, hold +8.8 ps, clock
  slew 38.16 ps at TT, port register skew 32.7 ps, IR drop 0.30%, no
  routing violation, drc on its sampled windows and lvs. A clock-tree step
  gives register pins more than 50 um from their leaf buffer a buffer of
  their own, and a routing repair stage reroutes any net that the router
  leaves in violation (design plan, section "Clock structure").
- At the top: setup +6.9 ps, hold +27.6 ps, port register skew 16.9 ps,
  clock slew 45.12 ps, IR drop 1.78%, routing and lvs clean, levels passed.
- Flat timing across the hierarchy passes in both modes at both corners.
  The top's flow times the core clock's inputs 20 ps later than the
  sign-off SDC, since flat timing counts port budgets from the mean over
  every register of the hierarchy.
- Both power grids. The partition's M6 and M5 straps are dense and each
  SRAM has its own macro grid; the top's M7 straps are 0.544 um on 2.7 um
  (within M7's 0.64 um maximum), and M8 and M9 are 2 um straps on the 40 um
  bump lattice. The sizing is in the design plan (section "Power grid"),
  runs/third_full_pass.rst and runs/fourth_full_pass.rst.
- The top's clock: after the tree a balance step levels the gated and
  ungated register groups and the partitions' registers with the mean of
  the top's registers, and the top's flow keeps 15 ps more hold at the
  partitions' inputs (design plan, section "Clock structure").
- Scan stitched by location at both levels, with buffered ports, and
  flushed by the project's own simulation.

Open:

- Top slew: 2 pins over the 320 ps limit at SS, wire9906/A (378.1 ps) and
  wire14825/A (328.6 ps). Each is a buffer at the mouth of the east channel
  fed over about 145 um from a buffer at the mouth of the west channel, on
  the net of a south-edge scan input to a partition's chain. The global
  router runs such nets along partition 2's south edge on M2. The
  edge-strip rule (flow/fdeq_top/grt_strips.tcl) took the first build's 4
  pins (worst 417.6 ps) down to these 2, but it ends at the partition's
  outline, while the partition's abstract leaves 1.06 um inside its outline
  free of obstruction, and the router used that margin. Rules 5 um and
  1.2 um wider (into that margin) each failed global routing alone with
  congestion on a copy of the tree-stage database. A likely cause, not yet
  checked on the congestion map, is the south pin band: its pins east of
  x = 151.2 um and west of x = 141.48 um stand in front of partitions 2
  and 0 and reach the channel only through the strips. The flow has no routed repair that adds a buffer, and there is
  no site for one under the partition. Routing these nets up the west
  channel and along the spine, or closing only the margin, are the next
  tries.
- DRC at the top, as a tool row. The top's drc draws a kit SRAM as its pin
  shapes only where the top's own database places one, and the SRAMs
  inside the partitions' GDS have no layout. Each V4 via enclosure of the
  partition's SRAM macro grids then stands alone and reads as M4.W.3 (M4
  width twice the minimum); on the SRAM's 14.4 um M4 rail it is part of
  the rail, as the partition's own drc draws it. The project's check
  `make check-sram-rails` stands in for this one rule at the top: all
  12,589 markers of the seventh pass lie on SRAM supply rails, and its
  case with a marker off a rail fails. In the fourth pass the partition's
  own drc, run alone with two other draws of windows (`--seed 11` and
  `--seed 12`), cut 3 and 4 windows over the SRAM macro grids and found no
  M4.W.3 marker there. Run again with sign-off 1.6d, the row still holds.
- The top's verdict comes from a sign-off run made with `--record`, which
  judges no record item. The run under make on the top's first build
  failed record on the cell area and the hold slack, against figures
  recorded in the fourth pass, before the long-wire split; runs/signoff.csv
  now holds the seventh pass's figures for both levels.
- A routed hold and slew repair with incremental rerouting was tried on a
  scratch copy of the third pass's top and read setup -89.2 ps after it, so
  the routed repair stays with footprint-preserving threshold-voltage
  swaps.
- The planned clock trunk up the south channel is not built; the tree
  builder's tree with the balance step stands in for it.
- The sign-off drop analysis counts each SRAM at its Liberty power (about
  2.8 mW) plus the 2 mW estimate of power.macro_mw, so 4.8 mW, where the
  specification counts 2 mW. The grids are sized for the larger figure.
- Each scan flop's SI path took a hold buffer (2,725 at the partition's
  tree stage in the third pass). Ordering the chains along the clock tree
  would save most.
- The partition's final utilization is 59.32% against the 56% target (56%
  placed). The die was not resized at freeze.
- Review findings DR-15 (the error source must take its timing from the
  frame timing of the bins) and the DR-19 question whether the FFT can
  leave a gap inside a pair are open.
- Mutants that survive. At the top, the initialization term of the tap
  access ('!init_active' stuck at 1 in host_active) is proved redundant by
  the project's own proof (`make check-tap-init-proof`, SymbiYosys on a
  copy of the partition RTL with its clock gates open; its bad input, the
  same term also taken out of the bank-free test, gives a counterexample).
  The others are reasoned and not proved: a clock gate's test enable
  inverted at the back rotation's error gate (top), which acts in
  functional mode like the weighted load stuck at 1 (partition), and
  neither changes an output because the extra load edge always finds its
  inputs unchanged; and a tap access read issued on a write (partition),
  whose effect is on write responses, which the top never copies to its
  ports.
- A dropped host write at a core reset cannot be told from one that
  completed before it, because the reset restores the same word, so the
  reset_command run catches only dropped reads. Where the specification is
  silent, that run assumes that CMD and DATA keep their contents across a
  core reset (document "Test cases", section "Cases").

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
On this machine (15 cores) it took 14 min 49 s in a clean clone of commit
3df3a1b, with an empty HOME, beside a global-routing trial, and passed 7 of
7.

The full build and sign-off, as the seventh pass ran it:

    make part-place NUM_CORES=10
    make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14

(`make -j2 signoff` alone builds the placement too; the seventh pass placed
the partition at 10 threads first, to keep the placement that the earlier
passes had.) It rebuilds both levels from a clean checkout to GDS, writes
the hand-off views under build/handoff (GDS, abstract, Liberty for each
corner, netlist, SPEF for each corner, SDC for each mode), runs `signoff
run` on the partition beside the top's flow and then on the top, and then
the project's own checks: flat timing across the hierarchy, the four-state
simulation, the level figures, the latency figures, the check of the top's
M4.W.3 markers against the SRAMs' supply rails, the tap access proof, and
the scan flush of both levels. From an empty build folder it took 3 h 6
min on this machine. A sign-off run whose figures have moved from
runs/signoff.csv fails record; `signoff run --record` writes the new ones.
The flow's results repeat exactly only at the same NUM_CORES. Other
targets: `make part-gds`, `make part-abstract`, `make top-gds` (each rebuilds from
committed files), `make images` for the layout pictures,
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
