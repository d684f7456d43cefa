# Horsham-FDEQ

Horsham-FDEQ is the frequency-domain polarization tracker of one subcarrier
of a coherent DSP. Every block of N = 256 P bins is multiplied bin by bin by a
2x2 complex tap matrix, folded from T/2 to symbol spacing, rotated by one
shared 2x2 complex matrix and handed to the IFFT. The error spectrum of each
block comes back two blocks later and adapts the taps (block LMS) and the
matrix. The tap memories are rebanked from the withdrawn fakeram7_128x64 onto
fakeram7_64x28. The block is built on ASAP7 at 1.0 GHz as P = 6 hardened
partitions (`fdeq_part`) under a top (`fdeq_top`), N = 1,536 bins at 3 GBd.

<img src="runs/fdeq_top_routed.png" width="420" alt="Routed top">

The routed top of the ninth full pass (`make images`): six partitions in two
rows round the spine, with the channels between them.

The partition is signed off on the specification's outline: one
`make signoff` from an empty build folder ends the partition's sign-off run
in SIGNOFF PASS with 28 checks passed, on a die of 138.24 x 138.24 um
(19,110 um2, goal at most 19,245 um2), and its release run
(`signoff run --release`) passes too. The top is not signed off: the same
run ends the top in SIGNOFF OPEN with one open check, drc, which is the tool
row listed in signoff/pending (11,248 M4.W.3 markers, every one on an SRAM
supply rail inside a partition by the project's own check). Every other
check of the top passes, and so do flat timing across the hierarchy, the
project's own checks and the scan flush of both levels
(runs/ninth_full_pass.rst).

## Targets and results

Figures come from the ninth full pass (runs/ninth_full_pass.rst): one
`make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14` in a
fresh clone of commit cc2a25e with an empty build folder, run to its end in
1 h 58 min with nothing rebuilt or rerun by hand. Both levels came out
identical to the eighth pass's final builds, figure for figure. Later
commits change only documents, run records, Makefile comments and the
stand-alone bench script (`tb/run_bench.sh`), which `make signoff` does not
use. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and
10 ps hold uncertainty, propagated clocks and extracted parasitics. Paths
through the SRAMs rest on their typical-only views and are estimates, as
are power and IR drop.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS: 28 checks passed | OPEN: drc (tool row); 28 checks passed | `signoff run` of each level |
| Partition outline | die area at most 19,245 um2 | 19,110 um2 (138.24 um square) | | sign-off goals |
| Setup, SS and FF, extracted | slack >= 0 | +7.5 ps (SS) | +14.7 ps (SS) | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +9.1 ps (FF) | +26.7 ps (FF) | sign-off slack |
| Setup and hold after global route | slack >= 0 | +10.3 ps, +20.0 ps, no overflow | +25.0 ps, +24.5 ps, no overflow | flow logs |
| Detailed routing | no violation | 0 | 0 | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass on 40 sampled windows, lvs pass | drc OPEN: 11,248 M4.W.3 markers, no other rule; lvs pass | sign-off drc, lvs; check-sram-rails |
| Slew, capacitance | Liberty and SDC limits | met (worst slew 295.4 ps at SS) | met (worst slew 310.6 ps at SS) | sign-off electrical |
| Clock slew at TT | at most 60 ps | 51.84 ps | 44.76 ps | sign-off clocks |
| Port register skew | 50 ps (5%) | 38.3 ps | 23.6 ps (clk), 51.3 ps of 125 (hclk) | sign-off clocks |
| Static IR drop (estimate) | 0.5% partition, 2.5% top | 0.30% | 1.79% | sign-off ir |
| Block interval | 256 cycles | | 256 | bench workload run (sign-off bench) |
| Bin latency | at most 14 cycles, the same before and after the rebank | | 13 (12 for even partitions); 13 with the old map | bench, latency figures, check-rebank-latency |
| Rotation latency | at most 16 cycles | | 13 | bench, latency figures |
| SLVT share | at most 25% | 9.1% of 57,122 cells | 11.5% of 18,961 cells | level figures on the final databases |
| Partition utilization | 56% | 56.50% placed, 60.04% final (cells, taps and macros over the core) | | level figures |
| Channels between partitions | at most 10 um | | 9.74 um, all four | level figures |
| Top wiring inside a partition | none below M7 | | none, in all six outlines | level figures |
| fakeram7_128x64 in a netlist | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains, 5,028 flops) | 29 passed (28 chains, 32,586 flops) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 47 passed: setup +7.48 ps at SS, hold +13.02 ps at FF (functional and shift) | scripts/checks/flat_timing.py |
| Cells after synthesis | | 52,664 | 11,808 of its own | sign-off size |

## What is closed and what is open

Closed:

- The specification (doc/interface.rst), the design plan, the review table
  (DR-1 to DR-19, none open), the rebank note with its bit check
  (scripts/check_rebank.py) and the integration notes.
- The reference model (model/), cycle-exact at the top ports, and the
  top-level bench, written apart from the RTL. Its twelve runs pass
  bit-exact against the model's cases. Coverage is 100% in the partition
  and 99.5% of lines and 99.0% of branches at the top, and CI checks it.
- Review finding DR-15: the bench run `error_timing` breaks the error
  source's frame timing in every way a source can. The frozen RTL failed it
  on an error block that starts an odd number of cycles early into an error
  block in use, which updated the other partition's taps, and the RTL now
  ends the error block in use at an `err_in_first` in a later bin's cycle
  (design plan, section "RTL freeze"). DR-19 is an input rule of the
  specification, with the defined outcome kept for a stream that breaks it.
- A pair whose error is present in one of its two cycles only: each
  partition ends its use of the error block at its own missing error bin,
  as the specification says, in the RTL and now in the model too. The bench
  run `flags` drives such pairs (blocks 44 to 53), in either cycle and at
  pairs 0 and 127;
  its expected lines differ from those of the model's earlier rule (both
  errors dropped), on which the RTL fails the run.
- The partition on the 56% outline: 138.24 um square, SIGNOFF PASS, with
  setup +7.5 ps, hold +9.1 ps, clock slew 51.84 ps at TT, port register
  skew 38.3 ps and IR drop 0.30%. Its abstract obstructs the whole outline
  on M1 to M6, so the top routes nothing inside it below M7.
- The top: setup +14.7 ps, hold +26.7 ps, no pin over a slew or load limit,
  port register skew 23.6 ps, clock slew 44.76 ps, IR drop 1.79%, routing
  and lvs clean, levels passed. The south pins stand in the mouth of the
  west middle channel, and the strips between the partitions and the die
  edge carry routing obstructions on M2 to M5, so the long scan and spine
  nets run in the channels, the spine or on M6.
- Flat timing across the hierarchy passes in both modes at both corners.
- One `make signoff` from an empty build folder at one commit (cc2a25e)
  builds both levels, runs the sign-off command on each, writes the
  hand-off views and runs every project check and the scan flush, in 1 h
  58 min on this machine, with the verdicts above.
- Scan chains are ordered along the clock tree at the tree stage, which cut
  the buffers on the partition's scan links from 3,782 (385.5 um2) to 3,001
  (306.6 um2), and both levels' chains are flushed by the project's own
  simulation.
- The bin latency is the same before and after the rebank: the old map,
  built with a simulation model of the withdrawn shape, passes every bench
  case and prints 13 cycles, as the rebanked design does (doc/rebank.rst).
- `make signoff` writes the hand-off views of both levels with a manifest.
- Mutants: the sign-off mutant check passes at both levels. The partition
  catches every mutant of its main set and 19 of 20 control mutants, and
  the top 29 of 30 and every control mutant. The partition's 110, a
  survivor of the seventh pass, is now caught by a partition checked on its
  own ports in the bench. The partition's 107 ('weighted_load' stuck at 1)
  and the top's 19 (the back rotation's error gate with its test enable
  inverted, which acts the same in functional mode) are answered by a proof
  (`make check-weighted-load-proof`): every read of the weighted error comes
  one cycle after its load, or two cycles after it with no error use,
  block start or reset between. That the register's inputs cannot change
  without one of those three is read from the RTL, not proved. The top's
  111, a survivor of earlier draws, is proved redundant
  (`make check-tap-init-proof`).

Open:

- DRC at the top, as a tool row. The top's drc draws a kit SRAM as its pin
  shapes only where the top's own database places one, and the SRAMs inside
  the partitions' GDS have no layout. Each V4 via enclosure of the
  partition's SRAM macro grids then stands alone and reads as M4.W.3 (M4
  width twice the minimum); on the SRAM's 14.4 um M4 rail it is part of the
  rail, as the partition's own drc draws it. The project's check
  `make check-sram-rails` stands in for this one rule at the top: all 11,248
  markers of the ninth pass lie on SRAM supply rails, and its case with a
  marker off a rail fails. No other drc rule fires at either level.
- The sign-off drop analysis counts each SRAM at its Liberty power (about
  2.8 mW) plus the 2 mW estimate of power.macro_mw, so 4.8 mW, where the
  specification counts 2 mW. The grids are sized for the larger figure.
- The partition keeps 7.5 ps of setup at SS, on an SRAM write data path
  that rests on the SRAM's typical-only view.
- Most scan links within a leaf net still take a hold buffer (2,369 of
  4,278 in the partition), because the flow repairs hold with 20 ps of
  margin on every path.
- A dropped host write at a core reset cannot be told from one that
  completed before it, because the reset restores the same word, so the
  reset_command run catches only dropped reads. The run relies on CMD and
  DATA keeping their contents across a core reset, which the specification
  now states (section "Host interface").

## Release 1.1

Release 1.1 is commit cc2a25e, the state of the ninth full pass
(runs/ninth_full_pass.rst). On the build of its `make signoff`,
`signoff run --release` gave:

- fdeq_part: SIGNOFF PASS, 28 checks passed, release bars met.
- fdeq_top: SIGNOFF FAIL, 28 checks passed, failed: drc. A release run
  takes no pending row, so the drc tool row fails there, and nothing else
  does.

The top is not signed off. Open at release: the top's drc tool row (11,248
M4.W.3 markers on the partitions' SRAM rails, all on a rail by
`make check-sram-rails`), the SRAMs counted at 4.8 mW in the drop analysis,
and the other items listed under "Open" above. The hand-off views and their
manifest are those of that build (`make handoff`). Release 1.0 (commit
ff5043e, eighth full pass) had the same design and figures, from a build
that was partly rerun by hand.

## Building and testing

Tools: the installed `signoff` command (the project's sign-off, required),
OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest. The ASAP7 platform is read where
ORFS installs it.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run` with lock, design, bench, mutants
and coverage on both levels, the partition through global placement with the
flow's constraint, layout and withdrawn-macro checks, `signoff run --early`
on the placed partition and the synthesized top, and the bad inputs of the
project's own checks. It ends with a line of the form `N passed, N failed`.
On this machine (15 cores) it took 10 min 12 s in a clean clone of
commit 2a33328, with an empty HOME, beside the top's detailed routing, and
passed 7 of 7.

The full build and sign-off:

    make -j2 signoff NUM_CORES=11 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=14

It rebuilds both levels from a clean checkout to GDS, writes the hand-off
views, runs `signoff run` on the partition beside the top's flow and then on
the top, and then the project's own checks and the scan flush of both
levels. The flow's results repeat exactly only at the same NUM_CORES. A
sign-off run whose figures have moved more than 2% from runs/signoff.csv
fails record; `signoff run --record` writes the new ones.

`make handoff` (part of `make signoff`) writes build/handoff/LEVEL/ for
each level: the GDS, the LEF abstract, Liberty for the slow, typical and
fast corners (each corner written in a session of its own), the final
netlist, SPEF for each corner (ASAP7 has one set of extraction rules, so
the three are the same extraction), the sign-off SDC of each mode, and
build/handoff/MANIFEST.txt with each file's size, SHA-256, source and
database. The Liberty views of both levels rest on the SRAMs' typical-only
views wherever a path touches an SRAM. The integration notes
(doc/integration.rst) say what each view is for.

Other targets: `make part-gds`, `make part-abstract`, `make top-gds` (each
rebuilds from committed files), `make images` for the layout pictures,
`make own-checks own-cases` for the project's checks and their bad inputs,
`bash tb/run_bench.sh` for the bench alone, `python3 model/gen_cases.py` to
regenerate the bench cases.

## Layout

| Path | Contents |
|---|---|
| doc/ | interface specification, design plan, review table, rebank note, integration notes |
| rtl/ | partition, top and wrapper RTL |
| tb/ | top-level bench, SRAM simulation models, scan flush bench, the old map's bench build |
| model/ | reference model and case generator |
| tests/ | model tests, generated cases and the checks' bad inputs |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off configuration, locked limits, pending list |
| flow/ | synthesis, floorplan, power grid, scan, placement, clock tree and ECO scripts |
| scripts/ | rebank check, bump sites, scan flush, hand-off manifest and the own sign-off checks |
| runs/ | run records and layout pictures |
