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

The design is not signed off. Both levels went through a second full pass
(runs/second_full_pass.rst): scan stitched, clock trees, detailed routing
and GDS, and a whole `signoff run` of each level. The partition fails on
setup (2.7 ps, two endpoints) and static IR drop (1.8%), with one routing
violation open. The top fails on IR drop (12.5%), setup (9.2 ps), slew,
port skew and one capacitance. Every miss stands in signoff/pending with
its figure. The RTL is frozen (design plan, section "RTL freeze").

## Targets and results

Figures come from the second full pass, built from commit 44b6ad2's RTL with
the flow of commit 2849df5 (runs/second_full_pass.rst), unless stated.
Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps
hold uncertainty, propagated clocks and extracted parasitics. Paths through
the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | FAIL: ir, slack; routing open; 23 groups passed | FAIL: ir, slack, electrical, clocks; macros open; 21 groups passed; drc, levels and record had not finished when this state landed | `signoff run` of each level |
| Setup, SS and FF, extracted | slack >= 0 | -2.7 ps at SS, 2 endpoints (rot_in_valid into back_rotation) | -9.2 ps at SS, 3 endpoints (rot_shift into rotation_estimator) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +6.1 ps | met | sign-off slack |
| Setup and hold after global route | slack >= 0 | +1.8 ps, +20.0 ps, no overflow | +0.3 ps, +20.0 ps, no overflow | flow logs |
| Detailed routing | no violation | 1 M3 spacing (sign-off routing) | 0 | sign-off routing |
| DRC, LVS | stock-block classes only | pass, pass | drc not finished, lvs pass | sign-off drc, lvs |
| Slew, capacitance | Liberty and SDC limits | met | 20 slews over 0.32 ns (worst 0.389 ns), one pin 0.02 fF over | sign-off electrical |
| Port register skew | 50 ps (5%) | met | 57.6 ps at SS, 40 of 366 registers over | sign-off clocks |
| Static IR drop | 0.5% partition, 2.5% top | 1.78% VDD, 1.82% VSS | 10.4% VDD, 12.5% VSS | sign-off ir |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles | | 13 (12 for even partitions) | bench, latency figures |
| Rotation latency | at most 16 cycles | | 13 | bench, latency figures |
| SLVT share | at most 25% | 10.4% of 57,019 cells | 9.7% of 18,014 cells | level figures on the final databases |
| Partition utilization | 56% | 59.06% final (cells, taps and macros over the core); 56% placed | | level figures, flow report |
| Channels between partitions | at most 10 um | | 9.72 um, all four | level figures |
| fakeram7_128x64 in a netlist | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains) | 29 passed (28 chains) | scripts/scan_flush.py on the final netlists |
| Cells after synthesis | | 52,478 | 11,841 of its own | synthesis report |

P = 6 was chosen from these counts: P x partition + top is 317,815 at P = 6
and 419,997 at P = 8 after the first synthesis, against the 222,000
planned, so P = 6 is the nearest. The partition came out at about twice the
architects' estimate of 26,000 cells. The derivation is in the design plan.

## What is closed and what is open

Closed in this state:

- The specification (doc/interface.rst), the design plan, the review table
  (DR-1 to DR-19) and the rebank note with its bit check
  (scripts/check_rebank.py).
- The reference model (model/), cycle-exact at the top ports. It now keeps
  three stream rules that it had missed and the RTL had kept: an error is
  used only when the two bins of its pair come in consecutive cycles,
  err_in_first is ignored in the cycle of a later bin, and a pending matrix
  takes effect with the later bin of pair 0 (DR-19). The pair_gaps case
  covers them.
- The RTL of both levels, frozen, and the top-level bench, written apart
  from the RTL. Its ten runs pass bit-exact against the model's cases.
  Coverage is 100% in the partition and 99.5% of lines and 99.0% of
  branches at the top, and CI checks it.
- Both levels routed to GDS and signed off by whole runs, with every miss
  listed. The partition's drc and lvs pass, its hold, slew and scan port
  buffers are met, and its SRAM pins route clean on the new floorplan.
- Scan stitched by location at both levels, with buffered ports, and
  flushed by the project's own simulation.

Open:

- Static IR drop at both levels (partition 1.8% against 0.5%, top 12.5%
  against 2.5%). Both power grids need more metal, which is a floorplan
  change at both levels.
- Setup at both levels (2.7 ps and 9.2 ps), the top's slews and one
  capacitance. A routed repair was tried as a flow stage and its rerouting
  took up every net again, so it was removed (runs/second_full_pass.rst).
- The top's port registers on clk spread 57.6 ps against 50 ps. The
  planned clock trunk up the south channel is not built, and the stock
  tree builder balances the partitions by their views.
- The top was placed and routed with an abstract of the partition that
  differs from the final one by 38 nm at its east edge on 12 layers, so
  the top must be placed again.
- One M3 spacing violation in the partition, left by the router.
- Flat timing across the hierarchy fails: setup -23.8 ps at SS on the
  top's fold_out_valid output, and hold -5.9 ps at SS and -13.2 ps at FF
  inside the partitions at their tap SRAM inputs, which the partition alone
  meets by 6.1 ps. Every path between the top and the partitions passes.
- `make signoff` has not run from a clean checkout. The stages were run one
  by one with ORFS's own targets in build/flow, and the sign-off command and
  the project's checks were run on the results.
- Each scan flop's SI path took a hold buffer (4,464 in the partition), 4%
  of the core. Ordering the chains along the clock tree would save most.
- The partition's final utilization is 59.06% against the 56% target
  (56% placed). The die was not resized at freeze.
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
On this machine (15 cores) it took 21 minutes in a clean clone of commit
2849df5 while physical runs and sign-off runs shared the machine.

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
