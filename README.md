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

The design is not signed off. Both levels have been through the first full
pass (runs/first_full_pass.rst): scan stitched, clock trees, detailed
routing and GDS, and the sign-off command run on each level. The misses
stand in signoff/pending with their figures. The RTL is frozen (design plan,
section "RTL freeze").

## Targets and results

Figures come from the first full pass, built from commit 44b6ad2's RTL with
the flow of commit 818b6e8 (runs/first_full_pass.rst), unless stated. Timing
is at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold
uncertainty, propagated clocks and extracted parasitics.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup, SS and FF, extracted | slack >= 0 | met in both modes | -36 ps at SS, 14 endpoints into partition 4 (on the routed partition's views) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | -5.9 ps at SS, -2.3 ps at FF, one endpoint | -111 ps at SS, -66 ps at FF, partition outputs into the spine registers | sign-off slack |
| Setup and hold after global route | slack >= 0 | setup +3.6 ps, hold +20.0 ps, no overflow | setup +0.003 ps, hold +14.2 ps, no overflow | runs/first_full_pass.rst |
| Detailed routing | no violation | 20 M4 spacing violations beside SRAM pins (router's count) | 0 (router's count) | runs/first_full_pass.rst |
| Sign-off by groups (no whole run yet) | SIGNOFF PASS | FAIL on slack, electrical (two slews, four scan ports without buffers); passed design, size, structure, crossings, equiv, rtl, bench, coverage, gatesim, mutants, corners, parasitics, clocks, sdc, constrained, exceptions, placement, grid, macros, lvs; routing, power, ir, drc not finished | FAIL on slack, electrical (55 slews, one scan port), macros (abstract changed); passed design, size, structure, equiv, rtl, bench, coverage, gatesim, mutants, crossings, corners, parasitics, placement, grid; the rest not finished | runs/first_full_pass.rst, signoff/pending |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles | | 13 (12 for even partitions) | bench workload run (sign-off bench) |
| Rotation latency | at most 16 cycles | | 13 | bench rotation run (sign-off bench) |
| SLVT share | at most 25% | 10.3% of 56,825 cells | 9.7% of 18,326 cells | level figures (scripts/checks) on the final databases |
| Partition utilization | 56% | 58.96% final (cells, taps and macros over the core); 55.5% placed | | level figures, design plan section "RTL freeze" |
| Channels between partitions | at most 10 um | | 9.72 um, all four | level figures on the final database |
| Static IR drop | 0.5% partition, 2.5% top | not run by sign-off | 0.72% VDD, 0.88% VSS (flow's own analysis of the top alone) | flow final report |
| fakeram7_128x64 in a netlist | none | none in the synthesized and final netlists | none | level figures on the final netlists |
| Cells after synthesis | | 52,478 | 11,841 of its own | synthesis report, sign-off size |

P = 6 was chosen from these counts: P x partition + top is 317,815 at P = 6
and 419,997 at P = 8 after the first synthesis, against the 222,000
planned, so P = 6 is the nearest. The partition came out at about twice the
architects' estimate of 26,000 cells. The derivation is in the design plan.

## What is closed and what is open

Closed in this state:

- The specification (doc/interface.rst), the design plan, the review table
  (DR-1 to DR-18) and the rebank note with its bit check
  (scripts/check_rebank.py).
- The reference model (model/), cycle-exact at the top ports, with the
  convergence test of the adaptation at R = I, a polarization swap and -I,
  and 100,000 zero-mean updates that leave a tap and the matrix unchanged.
- The RTL of both levels, frozen, and the top-level bench, written apart
  from the RTL. Its eight runs pass bit-exact against the model's cases.
  Coverage is 99.5% of lines and 99.0% of branches at the top and 100% in
  the partition, and CI checks it.
- Scan stitched by location at both levels and flushed by the project's own
  simulation (scripts/scan_flush.py).
- Both levels routed to GDS in the first full pass.

Open:

- A whole `signoff run` of each level, and `make signoff` from a clean
  checkout, have not run yet. This pass ran the sign-off command by groups on
  the routed databases (runs/first_full_pass.rst says which groups finished
  and what they found). Until a whole run, signoff/pending lists only the
  misses seen so far.
- The partition's detailed routing leaves about 20 M4 spacing violations
  beside the tap SRAMs' read data pins. The stacked macros need a wider gap
  or a routing blockage beside their pins, which is a floorplan change.
- The top was placed, given its tree and routed against the partition's
  tree-stage views, not the routed ones. Against the routed views it misses
  setup by 36 ps and hold by up to 111 ps (SS). It must be rebuilt on the
  routed partition's views. The planned clock trunk up the south channel is
  not built; the stock tree builder balances the partitions by their views.
- Slew repair at both levels, port buffers on the stitched scan ports, and
  the partition's one hold endpoint (5.9 ps) are open (signoff/pending).
- Each scan flop's SI path took a hold buffer (4,219 in the partition), 4%
  of the core. Ordering the chains along the clock tree would save most.
- The partition's placed utilization is 55.5%, below the 56% target, and
  the final design's is 58.96% with the tree and hold cells (design plan,
  section "RTL freeze"). The die was not resized at freeze.
- Review finding DR-15 is open: the error source must take its
  timing from the frame timing of the bins, and a block that accepts errors
  on a slot grid of its own is not built.
- Mutants that survive: a clock gate's test pin (scan only), the
  initialization term of the tap access (the host cannot reach the taps
  during initialization), the rounding of ties at tap_shift 0 or 8 (no case
  adapts taps at those steps), and two in the tap access whose effect is on
  write responses, which the top never copies to its ports. Each is
  reasoned, not proved.
- A gap inside a pair is checked only by the bench's flags case. One scratch
  case with such gaps, outside the committed set, disagreed with the model
  and was not resolved.
- The write queue depth change (DR-12) was reviewed by working its failing
  case through the queue, not by a separate review.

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
On this machine (15 cores) it took 28 minutes in a clean clone while
physical runs shared the machine.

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
