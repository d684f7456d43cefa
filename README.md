# Horsham-FDEQ

Horsham-FDEQ is the frequency-domain polarization tracker of one subcarrier
of a coherent DSP. Every block of N = 256 P bins is multiplied bin by bin by a
2x2 complex tap matrix, folded from T/2 to symbol spacing, rotated by one
shared 2x2 complex matrix and handed to the IFFT. The error spectrum of each
block comes back two blocks later and adapts the taps (block LMS) and the
matrix. The tap memories are rebanked from the withdrawn fakeram7_128x64 onto
fakeram7_64x28. The block is built on ASAP7 at 1.0 GHz as P = 6 hardened
partitions (`fdeq_part`) under a top (`fdeq_top`), N = 1,536 bins at 3 GBd.
The derivative `fdeq_top_p8` is the same partition eight times under the
same top RTL (N = 2,048 at 4 GBd), in two rows of four round the spine.

<img src="runs/fdeq_top_routed.png" width="380" alt="Routed top, P = 6"> <img src="runs/fdeq_top_p8_routed.png" width="460" alt="Routed top, P = 8">

The routed tops (`make images`, from the builds at commit 779ca90):
`fdeq_top` with six partitions and `fdeq_top_p8` with eight, each in two
rows round the spine, with the channels between them.

The partition is signed off on the specification's outline: its sign-off
run ends in SIGNOFF PASS with 29 checks passed, on a die of 138.24 x
138.24 um (19,110 um2, goal at most 19,245 um2), and `signoff run
--release` on it passes. Neither top is signed off. One `make signoff` from
an empty build folder in a fresh clone of commit a561235 (run record
"Release 2.0 build") gave SIGNOFF FAIL at both tops with 28 checks passed,
drc open on its tool row, and record failed alone: their figures moved with
the fold-lane merge (cell area, timed endpoints) and had not been recorded
before the run. Slack, clocks, electrical and gatesim now pass at P = 8
(setup +6.4 ps, hold +27.4 ps, port register skew 23.5 ps, clock slew
55.06 ps); at P = 6 setup +15.0 ps, hold +24.1 ps. The own checks, the
hand-off check (268 passed) and the scan flush passed in that run.

## Release 2.0

Not made. Commit a561235, run record "Release 2.0 build": fdeq_part SIGNOFF
PASS (and PASS with --release); fdeq_top and fdeq_top_p8 SIGNOFF FAIL on
record alone besides the drc tool row. runs/signoff.csv now holds the tops'
figures of that build from a `--record` run limited to design, bench, size,
routing, power, slack, sdc, constrained and exceptions; cell_area_um2 was
not among the figures it wrote and still holds the older value, so record
would still fail on it. `signoff run --release` was not run on the tops.
The table below still gives the earlier builds' figures (commits b345701
and 779ca90); the run record has the new ones.

## Targets and results

The partition and `fdeq_top` figures come from one `make signoff` from an
empty build folder in a fresh clone of commit b345701 (run record "Release
2.0 build attempt"; 11 and 5 threads); the partition came out equal to the
release build figure for figure. That run's P = 8 top was stopped in
detailed routing, and `make top-gds` and `signoff run` finished the P = 6
top in the same folder. The `fdeq_top_p8` figures come from its build at
commit 779ca90 (flow variant p8, 6 threads) in the session's build folder
and its sign-off run there. The P = 6 top built at 779ca90 in that folder
gave setup +5.7 ps on the flow's extraction after the routed repair and no
pin over its slew limit; its sign-off run had passed 20 checks, slack,
electrical and clocks among them, and had not ended when this was written.
Timing is at SS (0.63 V, 100 C) and FF with 5% OCV,
30 ps setup and 10 ps hold uncertainty, propagated clocks and extracted
parasitics. Paths through the SRAMs rest on their typical-only views and are
estimates, as are power and IR drop.

| Target | Limit | Partition | Top, P = 6 | Top, P = 8 | Source |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS: 29 checks passed | OPEN: drc (tool row); 29 checks passed | FAIL: slack, clocks, gatesim, record; drc open (tool row); 25 checks passed | `signoff run` of each level |
| Partition outline | die area at most 19,245 um2 | 19,110 um2 (138.24 um square) | | | sign-off goals |
| Die | | | 438.528 x 321.3 um | 586.512 x 321.3 um | floorplan |
| Setup, SS and FF, extracted | slack >= 0 | +7.5 ps (SS) | +6.4 ps (SS) | **missed**: -16.3 ps (SS), the output registers' synchronous reset; 27 endpoints | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +9.1 ps (FF) | +26.3 ps (FF) | +16.7 ps (FF) | sign-off slack |
| Detailed routing | no violation | 0 | 0 | 0 | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass, lvs pass | drc OPEN: 12,038 M4.W.3 markers, all on SRAM rails, no other rule; lvs pass | drc OPEN: 18,589 M4.W.3 markers, all on SRAM rails, no other rule; lvs pass | sign-off drc, lvs; check-sram-rails |
| Slew, capacitance | Liberty and SDC limits | met (worst slew 295.4 ps at SS) | met (worst slew 311.3 ps at SS) | met (worst slew 319.0 ps at SS) | sign-off electrical |
| Clock slew at TT | at most 60 ps | 51.84 ps | 46.29 ps | **missed**: 61.28 ps (one register clock pin) | sign-off clocks |
| Port register skew | 50 ps (5%) | 38.3 ps | 22.4 ps (clk), 53.9 ps of 125 (hclk) | **missed**: 98.2 ps (clk, 18 of 486 port registers over, the `err_in` ones), 72.9 ps of 125 (hclk) | sign-off clocks |
| Partitions' mean register arrival against the top's mean (SS) | | | not measured on this build (release build: -25.7 to +20.2 ps) | not measured on this build (first P = 8 sign-off: -12.8 to -1.5 ps, skew between partitions 11.3 ps) | make top-clock, p8-clock |
| Static IR drop (estimate) | 0.5% partition, 2.5% top | 0.30% | 1.79% | 1.79% | sign-off ir |
| Block interval | 256 cycles | | 256 | 256 | sign-off bench |
| Bin latency | at most 14 cycles, the same before and after the rebank | | 13 (12 for even partitions); 13 with the old map | 13; 13 with the old map | bench, latency figures, check-rebank-latency |
| Rotation latency | at most 16 cycles | | 13 | 13 | bench, latency figures |
| SLVT share | at most 25% | 9.1% of 57,122 cells | 11.6% of 19,406 cells | 11.9% of 24,325 cells | level figures on the final databases |
| Partition utilization | 56% | 56.50% placed, 60.04% final (cells, taps and macros over the core) | | | level figures |
| Channels between partitions | at most 10 um | | 9.74 um, all four | 9.74 um, all six | level figures |
| Top wiring inside a partition | none below M7 | | none, in all six outlines | none, in all eight outlines | level figures, floorplan check |
| fakeram7_128x64 in a netlist | none | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains, 5,028 flops) | 30 passed (28 chains, chain plan) | 38 passed (36 chains, chain plan) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 47 passed: setup +1.42 ps at SS, hold +13.02 ps at FF (functional and shift) | **missed**: 45 passed, 2 failed: setup -16.30 ps at SS (func, TNS -226.9 ps) on the output registers' reset; hold +5.71 ps at FF | scripts/checks/flat_timing.py |
| Longest spine flight (bins), SS | one cycle | | not measured on this build (release build: 157.2 um, slack +624.4 ps) | not measured on this build (first P = 8 sign-off: 196.6 um, slack +551.2 ps) | make top-flights, p8-flights |
| Hand-off views in a fresh timing session | no error, no unconstrained endpoint | not rerun on this build (release 2.0 candidate build: passed) | not rerun on this build (candidate build: passed) | not rerun on this build (candidate build: passed, 268 items for the three levels) | make handoff |
| Cells after synthesis | | 52,664 | 11,808 of its own | 12,863 of its own | sign-off size |

## What is closed and what is open

Closed:

- The specification ("Interface", with its new section "What depends on P"), the
  design plan with the derivative's floorplan, spine, track count, clock,
  power and scan sections, the review table (DR-1 to DR-23, none open), the
  rebank note with its bit check (scripts/check_rebank.py) and the
  integration notes with the P = 8 top.
- The reference model (model/), cycle-exact at the top ports, and the
  top-level bench, written apart from the RTL. Its twelve runs pass
  bit-exact against the model's cases at P = 6 and at P = 8 (cases at
  N = 2,048 in tests/cases/p8, from the same generator). The bench tops
  `fdeq_tb` and `fdeq_tb_p8` share one body, so the design stands as dut in
  both. The rotation run fails unless every partition takes up a new matrix
  in the same block, and the tap runs read back every partition at P = 8.
  Coverage is 100% in the partition, 99.5% of lines and 99.0% of branches at
  both tops, and CI checks all three.
- Mutants: the sign-off mutant check passes at every level. The partition
  catches every mutant of its main set and 19 of 20 control mutants, the top
  29 of 30 and every control mutant, and `fdeq_top_p8` 30 of 30 and 20 of 20.
  The partition's 107 and the top's 19 are answered by a proof
  (`make check-weighted-load-proof`): every read of the weighted error comes
  one cycle after its load, or two cycles after it with no error use, block
  start or reset between. That the register's inputs cannot change without
  one of those three is read from the RTL, not proved. The top's 111 is
  proved redundant (`make check-tap-init-proof`). The one survivor of the
  P = 8 set's first draw (the tap access's update write stuck at 1) is
  caught by a host write added to the P = 8 tap_traffic case.
- The partition on the 56% outline: 138.24 um square, SIGNOFF PASS, with
  setup +7.5 ps, hold +9.1 ps, clock slew 51.84 ps at TT, port register
  skew 38.3 ps and IR drop 0.30%. Its abstract obstructs the whole outline
  on M1 to M6, so the tops route nothing inside it below M7.
- `fdeq_top` (one `make signoff` at b345701): setup +6.4 ps, hold +26.3 ps,
  output setup +376 ps with the output registers at their pins, no pin over
  a slew or load limit, port register skew 22.4 ps, clock slew 46.29 ps,
  IR drop 1.79%, routing and lvs clean, record passed, flat timing passed in
  both modes at both corners.
- Long nets at the tops: after global routing, every net longer than
  120 um along its path in the spine and channels gets a buffer halfway,
  in a channel or the spine (flow/fdeq_top/grt_slew.tcl). The two slew
  misses of the first P = 8 sign-off, scan input nets whose repair buffers
  the detailed placement had moved off their paths, are gone, and the P = 8
  top's latest sign-off passes electrical.
- Output registers at their pins (flow/fdeq_top/post_global_place.tcl),
  which mends the first P = 8 build's flat-timing miss on
  `fold_out_data[2]`, whose register stood 500 um from its pin.
- The P = 8 floorplan: eight partitions in two rows of four, 9.744 um
  channels, die 586.512 x 321.3 um, the south pins, clk and hclk in the
  centre channel on the die centre. Its floorplan check (eight partitions,
  positions, pin sides, channels, centre channel, clock entry, no top cell
  or wire below M7 inside a partition) passes on the final top.
- The P = 8 spine: its global route has no overflow on any layer with the
  40.5 um spine, and 1,064 nets cross its centre cut (M4 at 54% of its
  tracks there), so the spine and the centre OR of the tap responses stay
  (design review, DR-22). The register depth of every lane is that of P = 6,
  and the latencies are 12/13, 13 and 13 cycles at both P. The longest P = 6
  flight runs at 0.90 ps per um of wire at SS, and every P = 8 flight meets
  its cycle with over 550 ps to spare, so no column stage moved (DR-21).
- The P = 8 clock: a balanced trunk from the clock pin up the centre channel
  to the spine centre and out to one tap pair a column; the register taps
  take the partitions' internal latency (7 buffers), and the balance step is
  kept. At SS the eight partitions' registers lie 1.5 to 12.8 ps ahead of the
  top's mean (skew between partitions 11.3 ps, against 45.9 ps at P = 6).
- The review findings of release 1.1: the hand-off SDCs are written from the
  final database with every port delay as a number and no file of the
  sign-off command, and `make handoff` reads every level's views (Liberty,
  netlist, SPEF, SDC) in a fresh timing session and fails on any error or
  unconstrained endpoint (268 passed for the three levels; its bad case
  fails on 8 planted faults). runs/signoff.csv holds the partition of the
  release build.
- The project's own checks run at each top: four-state simulation, level
  figures, flat timing, SRAM rails, the floorplan of the final top and the
  scan plan with its flush (36 chains at P = 8, 4 a partition and the top's
  3 on clk and 1 on hclk, all flushed).
- The bin latency is the same before and after the rebank at both P: the
  old map, built with a simulation model of the withdrawn shape, prints 13
  cycles, as the rebanked design does (rebank note).
- Review finding DR-15 and the rule for a pair whose error is present in one
  cycle only, as in release 1.1.

Open:

- `fdeq_top_p8` setup (a listed miss): -16.3 ps at SS in the latest
  sign-off (27 endpoints, -226 ps in all); the worst eight read are all paths
  into output registers beside the east pins. Holding the output
  registers at their pins lengthened their synchronous reset: the reset
  register `bin_lanes.rst_n` stands at the west end, and its net reaches the
  east output registers through about 500 um of small repair buffers. The
  build at b345701, which split nets at 80 um, missed by 1.5 ps on the
  flow's extraction; the build at 779ca90 (120 um) by 16.3 ps. Not yet
  done: a reset register near the east end of the spine, a change of the
  top's RTL and so of both builds.
- `fdeq_top_p8` clocks (a listed miss): the port register skew of `clk` is 98.2 ps at SS against 50 ps: 18 of
  486 port registers, the `err_in` capture registers such as
  `error_lanes.east_valid`, clock 98 ps after the mean; one register clock
  pin reads 61.28 ps of slew at TT against 60. The first P = 8 sign-off had
  25.5 ps and 52.02 ps; the build at 779ca90 differs from it in placement
  (output registers at their pins, nets split at 120 um), and the cause has
  not been traced.
- `fdeq_top_p8` gate-level simulation (a listed miss): with Verilator's
  random initial values (seed 2), the final netlist fails every run in the
  second clock cycle on the write buffer's occupancy assertion in partition
  4. The top's per-column reset registers (`core_reset.column[m]`) have no
  reset of their own, so in the first cycle, while rst_n is held low, a
  column's partitions can see their reset high and take random state, which
  the assertion reads. The earlier builds passed the same seed; the random
  values fall differently on a changed netlist. Not yet done: a reset value
  for those registers (RTL, both builds). The all-ones and all-zeros runs
  pass.
- `fdeq_top_p8` record: the latest sign-off's setup and cell area moved
  from runs/signoff.csv, which keeps the first P = 8 sign-off; a failing
  build is not recorded.
- `fdeq_top_p8` flat timing: **missed**: 45 passed, 2 failed: setup -16.30 ps at SS (func, TNS -226.9 ps) on the output registers' reset; hold +5.71 ps at FF_OPEN
- DRC at each top, as a tool row. The top's drc draws a kit SRAM as its pin
  shapes only where the top's own database places one, and the SRAMs inside
  the partitions' GDS have no layout. Each V4 via enclosure of the
  partition's SRAM macro grids then stands alone and reads as M4.W.3 (M4
  width twice the minimum); on the SRAM's 14.4 um M4 rail it is part of the
  rail, as the partition's own drc draws it. The project's check
  `make check-sram-rails` stands in for this one rule at each top: all
  12,038 markers of `fdeq_top` lie on SRAM supply rails, and all 18,589 of `fdeq_top_p8`, and
  its case with a marker off a rail fails. No other drc rule fires at any
  level. Tried again with signoff 1.6d, the row still fires (11,248 markers
  on the release 1.1 database, unchanged).
- Release 2.0: the one `make signoff` from an empty build folder (commit
  b345701) signed off the partition and `fdeq_top` but its P = 8 top was
  stopped, the top flow changed after it (779ca90), and `signoff run
  --release` has not run. A release run takes no pending row, so the tops'
  drc tool row would fail it.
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
  states (section "Host interface").

## Release 1.1

Release 1.1 is commit cc2a25e, the state of the ninth full pass
(run record "Ninth full pass"). On the build of its `make signoff`,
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
and coverage on all three levels, the partition through global placement
with the flow's constraint, layout and withdrawn-macro checks,
`signoff run --early` on the placed partition and on both synthesized tops,
and the bad inputs of the project's own checks, four checks at a time. It
ends with a line of the form `N passed, N failed`. On this machine (15
cores) it passed 9 of 9 in 18 min 53 s in a clean clone of commit 779ca90
with an empty HOME and a bare environment, beside two sign-off runs and two
flow runs. Later commits change documents, run records, pictures and the
pending list, which CI's checks do not read.

The full build and sign-off:

    make -j4 signoff NUM_CORES=11 TOP_CORES=5 P8_CORES=6 SIGNOFF_PART_JOBS=4 SIGNOFF_TOP_JOBS=7

It rebuilds the three levels from a clean checkout to GDS (the partition
first, then both tops side by side), writes the hand-off views, runs
`signoff run` on the partition beside the tops' flows and then on each top,
and then the project's own checks and the partition's scan flush (each
top's flush runs among the own checks, held to its chain plan). The flow's
results repeat exactly only at the same thread counts (NUM_CORES for the
partition, TOP_CORES and P8_CORES for the tops). At commit b345701 it built
and signed off the partition and the P = 6 top in a fresh clone; its P = 8
top was stopped in detailed routing (run record "Release 2.0 build
attempt"). A sign-off run whose figures have moved
more than 2% from runs/signoff.csv fails record; `signoff run --record`
writes the new ones.

`make handoff` (part of `make signoff`) writes build/handoff/LEVEL/ for
each level (`fdeq_part`, `fdeq_top`, `fdeq_top_p8`): the GDS, the LEF
abstract, Liberty for the slow, typical and fast corners (each corner
written in a session of its own), the final netlist, SPEF for each corner
(ASAP7 has one set of extraction rules, so the three are the same
extraction), an SDC of each mode written from the final database with every
port delay as a number (scripts/handoff_sdc.tcl), and
build/handoff/MANIFEST.txt with each file's size, SHA-256, source and
database. It then reads each level's views together in a fresh timing
session, in both modes at all three corners, and fails on any error or
unconstrained endpoint (scripts/handoff_check.py). The Liberty views rest
on the SRAMs' typical-only views wherever a path touches an SRAM. The
integration notes say what each view is for.

Other targets: `make part-gds`, `make part-abstract`, `make top-gds`,
`make p8-gds` (each rebuilds from committed files), `make top-flights`,
`make p8-flights`, `make top-clock` and `make p8-clock` for the spine
flights and the partitions' clock arrivals of a signed-off top,
`make images` for the layout pictures,
`make own-checks own-cases` for the project's checks and their bad inputs,
`bash tb/run_bench.sh` for the bench alone, `python3 model/gen_cases.py` to
regenerate the bench cases.

## Layout

| Path | Contents |
|---|---|
| doc/ | interface specification, design plan, review table, rebank note, integration notes |
| rtl/ | partition, top and P = 8 wrapper RTL |
| tb/ | top-level bench (one body, a top for each P), SRAM simulation models, the old map's bench build |
| model/ | reference model and case generator |
| tests/ | model tests, generated cases and the checks' bad inputs |
| constraints/ | SDC by level and mode |
| designs/, signoff/ | sign-off configuration, locked limits, pending list |
| flow/ | synthesis, floorplan, power grid, scan, placement, clock tree (with the P = 8 trunk) and ECO scripts |
| scripts/ | rebank check, bump sites, scan flush, hand-off views and their check, spine measurements and the own sign-off checks |
| runs/ | run records and layout pictures |
