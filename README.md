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

The routed tops (`make images`, from the build at commit 3d49ac1):
`fdeq_top` with six partitions and `fdeq_top_p8` with eight, each in two
rows round the spine, with the channels between them.

Every figure below comes from the build of commit 3d49ac1 (run record
"Slew measure build"): the partition of the reset register build (commit
e930f4a; of what the partition's build reads only flow/eco_vt.tcl has
changed since, and its margin stays 5 ps for the partition), both
tops laid out again from synthesis with the flow of this commit, and
`signoff run --record` on each top. The partition ends in SIGNOFF PASS (28
checks passed) on a die of 138.24 x 138.24 um (19,110 um2, goal at most
19,245 um2). `fdeq_top` and `fdeq_top_p8` each end in SIGNOFF OPEN: 28
checks passed and only drc is open, on its tool row. Neither top is signed
off.

## Release 2.0

Not made. At commit 3d49ac1 the partition signs off, and `fdeq_top` and
`fdeq_top_p8` are each open on the drc tool row alone. `signoff run
--release` was not run on this build; it takes no pending row, so the tops'
drc tool row would fail it, as at release 1.1.

## Targets and results

All three levels from the build of commit 3d49ac1 (run record "Slew
measure build"): the partition from the reset register build (commit
e930f4a, `make part-gds part-abstract NUM_CORES=10`), both tops by `make
-j2 top-gds p8-gds NUM_CORES=10 TOP_CORES=7 P8_CORES=7` in the same folder
(the P = 6 top's finish and routed repair run again by hand at the tops'
10 ps repair margin), each top's `signoff run --record` after its GDS, and
the hand-off views, their check and the project's own checks run on that
folder afterwards. Timing is at SS
(0.63 V, 100 C) and FF with 5% OCV, 30 ps setup and 10 ps hold uncertainty,
propagated clocks and extracted parasitics. Paths through the SRAMs rest on
their typical-only views and are estimates, as are power and IR drop.

| Target | Limit | Partition | Top, P = 6 | Top, P = 8 | Source |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS: 28 checks passed (record written) | OPEN: drc (tool row); 28 checks passed | OPEN: drc (tool row); 28 checks passed | `signoff run --record` of each level |
| Partition outline | die area at most 19,245 um2 | 19,110 um2 (138.24 um square) | | | sign-off goals |
| Die | | | 438.528 x 321.3 um | 586.512 x 321.3 um | floorplan |
| Setup, SS and FF, extracted | slack >= 0 | +7.5 ps (SS) | +11.0 ps (SS) | +17.9 ps (SS) | sign-off slack |
| Output setup at SS | slack >= 0 | +70.2 ps | +396.9 ps | +317.7 ps | sign-off slack |
| Hold, SS and FF, extracted | slack >= 0 | +9.1 ps (FF) | +21.0 ps (FF) | +18.4 ps (FF) | sign-off slack |
| Detailed routing | no violation | 0 | 0 | 0 | sign-off routing |
| DRC, LVS | stock-block classes only | drc pass, lvs pass | drc OPEN: 11,153 M4.W.3 markers, all on SRAM rails, no other rule; lvs pass | drc OPEN: 18,173 M4.W.3 markers, all on SRAM rails, no other rule; lvs pass | sign-off drc, lvs; check-sram-rails |
| Slew, capacitance | Liberty and SDC limits | met (worst slew 295.4 ps at SS) | met (worst slew 286.6 ps at SS) | met (worst slew 296.7 ps at SS, 308.1 ps at FF, `_19725_/A1`) | sign-off electrical |
| Clock slew at TT | at most 60 ps | 51.84 ps | 49.67 ps | 44.67 ps | sign-off clocks |
| Port register skew | 50 ps (5%) | 38.3 ps | 38.7 ps (clk, at FF), 38.1 ps of 125 (hclk) | 24.9 ps (clk), 57.1 ps of 125 (hclk) | sign-off clocks |
| Static IR drop (estimate) | 0.5% partition, 2.5% top | 0.30% | 1.79% | 1.79% | sign-off ir |
| Power of the workload run (estimate) | | 126.2 mW | 763.9 mW | 1,019.8 mW | sign-off power |
| Block interval | 256 cycles | | 256 | 256 | sign-off bench |
| Bin latency | at most 14 cycles, the same before and after the rebank | | 13 (12 for even partitions); 13 with the old map | 13 | bench, latency figures, check-rebank-latency |
| Rotation latency | at most 16 cycles | | 13 | 13 | bench, latency figures |
| SLVT share | at most 25% | 9.1% of 57,122 cells | 9.0% of 19,654 cells | 7.9% of 24,663 cells | level figures on the final databases |
| Partition utilization | 56% | 56.50% placed, 60.04% final (cells, taps and macros over the core) | | | level figures |
| Channels between partitions | at most 10 um | | 9.74 um, all four | 9.74 um, all six | level figures |
| Top wiring inside a partition | none below M7 | | none, in all six outlines | none, in all eight outlines | level figures, floorplan check |
| fakeram7_128x64 in a netlist | none | none | none | none | level figures |
| Scan flush | every chain | 5 passed (4 chains, 5,028 flops) | 30 passed (28 chains, 32,469 flops) | 38 passed (36 chains, 42,960 flops) | scripts/scan_flush.py on the final netlists |
| Flat timing across the hierarchy | slack >= 0 | | 47 passed: setup +5.98 ps at SS, hold +13.02 ps at FF (functional and shift) | 47 passed: setup +7.48 ps at SS, hold +9.44 ps at FF (functional and shift) | scripts/checks/flat_timing.py |
| Four-state simulation after reset | no unknown control output | | 12 passed | 12 passed | scripts/checks/fourstate.py |
| Hand-off views in a fresh timing session | no error, no unconstrained endpoint | 268 passed for the three levels | | | make handoff |
| Cells after synthesis | | 52,664 | 11,756 (11,273 logic) | 13,000 (12,562 logic) | sign-off size |
| Longest spine flight, partitions' clock arrivals | | | not measured on this build | not measured on this build | make top-flights, p8-flights, top-clock, p8-clock |

## What is closed and what is open

Closed:

- The specification ("Interface", with its sections "What depends on P" and
  "Resets"), the design plan with the derivative's floorplan, spine, track
  count, clock, power and scan sections, the review table (DR-1 to DR-23,
  none open), the rebank note with its bit check (scripts/check_rebank.py)
  and the integration notes with the P = 8 top.
- The core reset reaches the top's own registers only through a register on
  clk (`core_reset.reset_sample`, then `core_rst_n`), and the output
  registers and the rotation estimator each take a registered enable of
  their own, so no register whose value reaches a port or crosses into hclk
  takes the synchronizer's asynchronous fall through logic. Folded bins due
  up to two cycles after the cycle in which rst_n falls are delivered, and
  `fold_out_valid` is 0 from the fifth cycle (Interface, "Resets").
  STATUS.core_ready still rises 146 cycles after rst_n rises.
- The reference model (model/), cycle-exact at the top ports, and the
  top-level bench, written apart from the RTL. Its twelve runs pass
  bit-exact against the model's cases at P = 6 and at P = 8 (cases at
  N = 2,048 in tests/cases/p8, from the same generator). The bench tops
  `fdeq_tb` and `fdeq_tb_p8` share one body, so the design stands as dut in
  both. The rotation run fails unless every partition takes up a new matrix
  in the same block, and the tap runs read back every partition at P = 8.
  The core_reset run holds 13 core resets, 12 of them placed so that the
  last folded bin delivered is the last, first, second, third, fourth,
  129th, 130th or 255th of a block or none, in a gap; rst_n falls at 0.02,
  0.3, 0.55, 0.8 and 0.98 of a period after the rising edge in turn, and
  the bench fails any `fold_out_valid` from the fourth cycle after the fall
  cycle. On the RTL before the mend it fails at the first reset. Coverage
  is 100% in the partition and 99.5% of lines and 99.1% of branches at both
  tops, and CI checks all three.
- Mutants: the sign-off mutant check passes at every level. The partition
  catches every mutant of its main set and 19 of 20 control mutants, the top
  29 of 30 and every control mutant, and `fdeq_top_p8` 30 of 30 and 20 of 20.
  The partition's 107 is answered by a proof
  (`make check-weighted-load-proof`): every read of the weighted error comes
  one cycle after its load, or two cycles after it with no error use, block
  start or reset between. That the register's inputs cannot change without
  one of those three is read from the RTL, not proved. The top's 111 is
  proved redundant (`make check-tap-init-proof`).
- The partition on the 56% outline: 138.24 um square, SIGNOFF PASS, with
  setup +7.5 ps, hold +9.1 ps, clock slew 51.84 ps at TT, port register
  skew 38.3 ps and IR drop 0.30%. Its abstract obstructs the whole outline
  on M1 to M6, so the tops route nothing inside it below M7.
- `fdeq_top`: SIGNOFF OPEN with only the drc tool row open: setup +11.0 ps,
  hold +21.0 ps, output setup +396.9 ps with the output registers at their
  pins, no pin over a slew or load limit (worst 286.6 ps of 320), port
  register skew 38.7 ps (clk) and 38.1 ps (hclk), clock slew 49.67 ps, IR
  drop 1.79%, routing and lvs clean, flat timing passed in both modes at
  both corners.
- `fdeq_top_p8`: SIGNOFF OPEN with only the drc tool row open: setup
  +17.9 ps, hold +18.4 ps, no pin over a slew or load limit (worst
  296.7 ps at SS and 308.1 ps at FF, of 320), port register skew 24.9 ps
  (clk) and 57.1 ps (hclk), clock slew 44.67 ps, IR drop 1.79%, routing
  and lvs clean, flat timing passed in both modes at both corners. The
  slew miss of the reset register build (`_19727_/E`, 392.6 ps at SS) is
  gone, and its pending rows are out of signoff/pending.
- Long nets at the tops: after global routing, every net of up to 8 loads
  is split by a buffer halfway along its path in the spine and channels,
  in a channel or the spine, where the path is longer than 120 um or where
  its worst load slew at SS, timed with the cells' Liberty on a wire of the
  most resistive long top net that an extraction here has shown (60.4 ohm
  and 0.298 fF per um), is over 300 ps while its driver's inputs are not
  (flow/fdeq_top/grt_slew.tcl). In this build that added 609 buffers at
  P = 6 and 889 at P = 8. Where the split leaves setup below zero on the
  global routes (P = 8 here: -0.7 ps), setup is repaired again by sizing,
  threshold-voltage and pin swaps only (+25.1 ps). The tops' routed repair
  (flow/eco_vt.tcl) aims at 10 ps of setup, since flat timing read 5.5 ps
  less than the sign-off views on a path out of a partition.
- Output registers at their pins (flow/fdeq_top/post_global_place.tcl),
  with their data gates (161 of 162 at P = 8, 121 of 122 at P = 6).
- The P = 8 floorplan: eight partitions in two rows of four, 9.744 um
  channels, die 586.512 x 321.3 um, the south pins, clk and hclk in the
  centre channel on the die centre. Its floorplan check (eight partitions,
  positions, pin sides, channels, centre channel, clock entry, no top cell
  or wire below M7 inside a partition) passes on the final top.
- The P = 8 spine: its global route has no overflow on any layer with the
  40.5 um spine, and 1,064 nets cross its centre cut (M4 at 54% of its
  tracks there), so the spine and the centre OR of the tap responses stay
  (design review, DR-22). The register depth of every lane is that of P = 6,
  and the latencies are 12/13, 13 and 13 cycles at both P.
- The P = 8 clock: a balanced trunk from the clock pin up the centre channel
  to the spine centre and out to one tap pair a column; the register taps
  take the partitions' internal latency (7 buffers), and the balance step is
  kept. In this build the tree step's balance put the eight partitions'
  registers 0.5 to 2.7 ps ahead of the top's mean at SS (the flow's
  estimate before routing) and the top's 2,567 registers within -12.8 to
  +12.9 ps of it.
- The review findings of release 1.1: the hand-off SDCs are written from the
  final database with every port delay as a number and no file of the
  sign-off command, and `make handoff` reads every level's views (Liberty,
  netlist, SPEF, SDC) in a fresh timing session and fails on any error or
  unconstrained endpoint (268 passed for the three levels in this build; its
  bad case fails on 8 planted faults).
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

- The routed slew ECO of the reset register build
  (flow/fdeq_top/eco_slew.tcl) stays in the tree, outside make and CI. It
  runs on the final P = 8 database of commit e930f4a, where it left one pin
  over the slew limit; the layout of commit 3d49ac1 does not need it.
- The P = 8 top's worst slew at FF, 308.1 ps at `_19725_/A1`, keeps 11.9 ps
  to the 320 ps limit; the long-net measure times the slow corner only.
- The long-net measure did not cover every pin at P = 6: before the routed
  repair the flow's extraction found `_18079_/A` over its slew limit, on a
  net driven by an SDFHx1 flop 67 um away, and the routed repair mended it
  by a threshold-voltage swap of that flop (286.6 ps at sign-off).
- DRC at each top, as a tool row. The top's drc draws a kit SRAM as its pin
  shapes only where the top's own database places one, and the SRAMs inside
  the partitions' GDS have no layout. Each V4 via enclosure of the
  partition's SRAM macro grids then stands alone and reads as M4.W.3 (M4
  width twice the minimum); on the SRAM's 14.4 um M4 rail it is part of the
  rail, as the partition's own drc draws it. The project's check
  `make check-sram-rails` stands in for this one rule at each top: all
  11,153 markers of `fdeq_top` lie on SRAM supply rails, and all 18,173 of `fdeq_top_p8`, and
  its case with a marker off a rail fails. No other drc rule fires at any
  level. Tried again with signoff 1.6d in this build: the row still fires.
- Release 2.0: not made, and `signoff run --release` was not run on this
  build (section "Release 2.0").
- The fabric reset's fall reaches the slave's response registers
  (`ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata`) through logic straight from
  its synchronizer, so they are not defined in the hclk cycle in which
  hresetn falls. The master takes the same reset then (integration notes,
  "Resets"). This is read from the RTL; no case probes it.
- The bench's rst_n reaches the synchronizer in the cycle in which it
  falls, so it checks the fourth cycle after the fall; the specification's
  fifth cycle allows for the pin's 1 ns delay bound and the synchronizer's
  aperture, which no simulation here models.
- The top's mutant draw left one survivor, number 19: the clock gate's
  test enable inverted at the back-rotation error gate of partition 1
  (`rtl/common/fdeq_clock_gate.sv`), which keeps that gate open in
  functional mode. No better test has been written for it yet.
- The spine flights and the partitions' clock arrivals at the top (`make
  top-flights`, `p8-flights`, `top-clock`, `p8-clock`) were not measured on
  this build.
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
cores) it passed 9 of 9 in 28 min 52 s in a clean clone of commit 68649c4
with an empty HOME, PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
and nothing else in the environment, CI_JOBS=2 and NUM_CORES=2 at nice 19.
Later commits change only the README and the run record.

The full build and sign-off:

    make -j4 signoff NUM_CORES=10 TOP_CORES=7 P8_CORES=7 SIGNOFF_PART_JOBS=2 SIGNOFF_TOP_JOBS=7

It rebuilds the three levels from a clean checkout to GDS (the partition
first, then both tops side by side), writes the hand-off views, runs
`signoff run` on the partition beside the tops' flows and then on each top,
and then the project's own checks and the partition's scan flush (each
top's flush runs among the own checks, held to its chain plan). The flow's
results repeat exactly only at the same thread counts (NUM_CORES for the
partition, TOP_CORES and P8_CORES for the tops); the partition built at 10
threads for commit e930f4a came out with the sign-off figures of the
release build at 11. For commit 3d49ac1 the partition is that of commit
e930f4a, the tops came from `make -j2 top-gds p8-gds` with the P = 6
top's finish and routed repair run again by hand with the recipe's
commands, and the sign-off runs, hand-off views and own checks were run by
hand on the folder (run record "Slew measure build"). A sign-off run whose figures
have moved more than 2% from runs/signoff.csv fails record;
`SIGNOFF_FLAGS=--record` on the make command line writes the new ones.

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
`bash tb/run_bench.sh` for the bench alone (`PARTITIONS=8` for the
derivative), `python3 model/gen_cases.py` to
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
