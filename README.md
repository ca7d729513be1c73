# Dalaba-ALPM

Dalaba-ALPM is a hitless algorithmic longest-prefix-match engine for a router
ASIC. Four identical lookup slices (`alpm_slice`, hardened once and placed
four times) each hold a replica of the table: a pivot array in flip-flops in
place of a TCAM, two levels of tree-bitmap nodes and a next-hop level in
SRAM. They answer one 48-bit VRF-and-IPv4 lookup per pipe per cycle with a
fixed latency of 14 cycles. The top (`alpm`) holds the update engine, which
builds every change in a master table and writes it into the four replicas
in reserved slots by copy-then-redirect, so lookups never stop and always
see one complete version of the table. The block is implemented on ASAP7
(SS, 0.63 V, 100 C) in two speed grades from the same RTL and on the same
footprint, 1.125 GHz and 1.25 GHz (`make GRADE=1125` or `GRADE=1250`).

Both levels carry spare cells, 19-cell groups for 2% of their logic, for
fixes in metal. Each grade is delivered in four revisions of the top: the
base (`alpm`), the late change (`alpm_eco`, which adds `CTRL` bit 1
`IDLE_COMMIT` by a functional ECO on the base's routed top), and each of
the two with the write-error fix (`alpm_metal`, `alpm_eco_metal`), in which
a write to a read-only register completes with `apb_pslverr` = 1. The fix
is made in metal alone, by rewiring spare gates on the routed top with every
base layer, M6 and M7 frozen.

![The routed top at 1.25 GHz: four slices around the keep-out, master and queue SRAMs in the centre column](doc/alpm_1250_layout.png)

![The routed slice at 1.25 GHz: the SRAM band along the north edge, pivot array and compare to the south](doc/alpm_slice_1250_layout.png)

The pictures of the 1.125 GHz grade are `doc/alpm_layout.png` and
`doc/alpm_slice_layout.png`.

## Releases

Release 1.4 is commit `50894f9` on `main`. It mends five RTL defects found
against the interface and the integration notes, and one in the keep-out
view, and lays out every revision of both grades again:

- Line writes land only with their own slot's bubble, at any slot spacing.
  Before, with slots less than 9 cycles apart, a write could be lost or land
  up to 9 cycles early. The top now issues a line write to a memory no
  sooner than 3, 6 or 9 cycles (L1, L2 bank, leaves) after the previous
  write to the same memory.
- A debug read no longer waits for a slot while the engine waits for one.
- A `DBG_ADDR` write cut by an APB reset no longer answers the next access
  with 0, and a core reset no longer changes a response that is being
  returned.
- `IDLE_CYCLES` no longer counts a cycle at each core reset release.
- The keep-out view holds only the keep-out's placement blockage and its
  M1 to M4 obstructions.

The late change and the write-error fix are carried onto the mended sources
with the same function. Eight testbench runs show the defects (each fails on
release 1.3's RTL), and the lookup pipeline model now lets slots come in any
cycle (`runs/alpm/line_writes.rst`). `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_TOPS_AT_ONCE=1` ran for each grade on fresh clones of `50894f9`,
side by side with the lock beside the checkouts, in 187 minutes each. Every
project step passed and the sign-off command gave SIGNOFF PASS for all ten
configurations (`alpm_slice`, `alpm`, `alpm_eco`, `alpm_metal`,
`alpm_eco_metal` and the same with `_1250`), recording `runs/signoff.csv`
(`runs/make_signoff.rst`). The sign-off command does not
take `--record` together with `--release`, so release verdicts were taken
apart on the working build, whose layouts equal the clean runs' byte for
byte: SIGNOFF PASS with `--release` for both slices and both base tops, not
run on the other six tops. The commits after `50894f9` add the testbench's eighth new run
(`early_landing`, with the testbench patches carried onto it), a paragraph of
the specification and the records. The figures below come from the clean
runs.

| Figure | 1.125 GHz: release 1.3 | 1.125 GHz: 1.4 | 1.25 GHz: release 1.3 | 1.25 GHz: 1.4 |
|---|---|---|---|---|
| Slice setup; hold (SS; FF) | +53.0; +8.8 ps | +33.9; +4.7 ps | +30.8; +13.2 ps | +32.4; +9.4 ps |
| Base top setup; hold | +70.8; +9.0 ps | +67.8; +9.4 ps | +56.2; +9.3 ps | +51.1; +8.7 ps |
| Flat setup; hold (SS; FF) | +38.2; +9.3 ps | +28.4; +0.8 ps | +23.5; +9.6 ps | +31.5; +9.7 ps |
| Slice cell area; power | 2,491.9 um2; 24.46 mW | 2,500.5 um2; 24.50 mW | 2,470.5 um2; 26.26 mW | 2,489.0 um2; 26.25 mW |
| Base top power with the slices; leakage | 131.468; 0.90425 mW | 131.655; 0.90433 mW | 141.279; 0.90509 mW | 141.271; 0.90450 mW |
| Slice clock insertion at SS (sign-off; views) | 172.7; 158.0 ps | 158.9; 138.2 ps | 177.2; 162.2 ps | 174.1; 159.6 ps |
| Top registers' mean clock arrival at SS | 320.1 ps | 313.1 ps | 321.2 ps | 324.0 ps |

Release 1.3's area targets still hold (slice areas under 2,529 and
2,514 um2). Two of its other targets no longer do: the 1.125 GHz top's
power is 0.15 mW above release 1.2's 131.501 mW, mostly because each slice
draws 0.03 mW more, and the 1.25 GHz slice's insertion on the sign-off's
measure is 174.13 ps against 174.1 ps. The 1.125 GHz flat hold is thin
(+0.8 ps at the L1 SRAM's write data, inside the slice).

Release 1.3 is commit `c0f250a`. It recovers area on the slice's hold
buffers and on the clock trees at both grades, in all four revisions, with
no RTL change, and was signed off with `--release` from clean clones in 94
and 133 minutes (`runs/alpm_slice/area_recovery.rst`,
`runs/make_signoff.rst`).

Release 1.2 is commit `13cdfd1` on `main`: both speed grades, each in
four revisions, with spare cells at both levels and the write-error fix in
metal. `make signoff` and `make signoff GRADE=1250` ran on fresh clones of
it, side by side with nothing beside the checkouts, in 129 and 131 minutes;
every project step passed, and the sign-off command gave SIGNOFF PASS for
all ten configurations (`alpm_slice`, `alpm`, `alpm_eco`, `alpm_metal`,
`alpm_eco_metal` and the same with `_1250`). `signoff run --release` gave
SIGNOFF PASS for all ten on the working build at the same commit, whose
layouts the clean runs rebuilt byte for byte (`runs/make_signoff.rst`).
Release 1.2's records followed in commits that changed only this README and
`runs/`.

Release 1.1 is commit `4fa4780`: both grades in two revisions, without
spares. Release 1.0.1 is commit `7f1b6af` and release 1.0 commit `4420496`,
the 1.125 GHz grade alone. All were signed off the same way
(`runs/make_signoff.rst`).

## Targets and results

Figures are of release 1.4's layouts, from the sign-off command's whole
runs in the clean `make signoff` of `50894f9` (recorded in
`runs/signoff.csv`), the flat timing of the same runs (`make
flat-timing-check`, `-eco` and `-metal`) and the testbench. Figures that
rest on the SRAMs' typical-only timing and power views are estimates.
Records: `runs/README.rst`.

### 1.125 GHz grade

| Target (specification) | `alpm_slice` | `alpm` (base) | `alpm_eco` (late change) | `alpm_metal` (base, fix) | `alpm_eco_metal` (late change, fix) | Met |
|---|---|---|---|---|---|---|
| Core clock 888.9 ps at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup +33.9 ps | +67.8 ps; flat +28.4 ps | +67.8 ps; flat +28.4 ps | +67.8 ps; flat +28.4 ps | +67.8 ps; flat +28.4 ps | yes |
| Hold with 8 ps uncertainty, slow and fast corners | +4.7 ps (FF) | +9.4 ps; flat +0.8 ps | +9.4 ps; flat +0.8 ps | +9.6 ps; flat +0.8 ps | +9.7 ps; flat +0.8 ps | yes |
| APB 200 MHz asynchronous; scan shift 100 MHz with `scan_en` timed there | shift +6,254 ps | flat shift +125.3 ps | +125.4 ps | +75.2 ps | +75.9 ps | yes |
| Clock balance: slices' and top's registers within 10 ps (flat, SS and FF) |  | 1.4, 0.3 ps | 1.4, 0.3 ps | 1.5, 0.3 ps | 1.5, 0.3 ps | yes |
| Valid inputs keep 60 ps for the late change (commit term, flat) |  | +172.4 ps | +114.2 ps | +172.4 ps | +115.0 ps | yes |
| Late change within 250 top cells, slices, tree, pins and outline frozen |  |  | 24 cells added, 0 moved |  |  | yes |
| Fix in metal: no cell added, base layers, M6, M7, pins and tree frozen |  |  |  | 0 added, 0 moved; 27 spares, 55 nets | 0 added, 0 moved; 27 spares, 55 nets | yes |
| Slice utilization 52% +/- 1; die at most 15,900 um2 | 51.5%; 15,533 um2 |  |  |  |  | yes |
| Top 3:2, channels at most 12 um, die at most 130,000 um2, keep-out about 5% | | 438.9 x 291.6 um, 10.78 um, 127,987 um2, 5.06% | same | same | same | yes |
| Same pins as release 1.1 (`make check-pins`) | 312 of 312 | 528 of 528 | 528 of 528 | 528 of 528 | 528 of 528 | yes |
| SLVT at most 35% of cells (`make check-vt`) | 0% | 0% | 0% | 0% | 0% | yes |
| IR drop: 2.0% slice, 1.0% top | 0.29% | 0.51% (estimate) | 0.51% | 0.51% | 0.51% | yes |
| DRC and LVS | 0 / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass | yes |
| Fixed lookup latency, at most 16 cycles; 124 results per frame | 14 cycles | 14, 124 | 14, 124 | 14, 124 | 14, 124 | yes |
| Power on the workload | 24.50 mW | 131.66 mW with the slices | 131.67 mW | 131.66 mW | 131.67 mW |  |
| Cells placed, with spares | 15,148, 4 SRAMs | 8,863, 7 SRAMs | 8,887 | 8,863 | 8,887 |  |

### 1.25 GHz grade

| Target (specification) | `alpm_slice_1250` | `alpm_1250` (base) | `alpm_1250_eco` (late change) | `alpm_1250_metal` (base, fix) | `alpm_1250_eco_metal` (late change, fix) | Met |
|---|---|---|---|---|---|---|
| Core clock 800 ps at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup +32.4 ps | +51.1 ps; flat +31.5 ps | +51.1 ps; flat +31.5 ps | +51.1 ps; flat +31.5 ps | +51.1 ps; flat +31.5 ps | yes |
| Hold with 8 ps uncertainty, slow and fast corners | +9.4 ps (FF) | +8.7 ps; flat +9.7 ps | +8.6 ps; flat +9.2 ps | +8.7 ps; flat +9.7 ps | +8.8 ps; flat +9.0 ps | yes |
| Core budgets 40%, 45%, 50% of the period; APB and scan shift as at 1.125 GHz | shift +6,086 ps | flat shift +114.7 ps | +114.7 ps | +105.1 ps | +104.7 ps | yes |
| Clock balance within 10 ps (flat, SS and FF) |  | 3.3, 0.7 ps | 3.4, 0.7 ps | 3.4, 0.7 ps | 3.4, 0.7 ps | yes |
| Valid inputs keep 60 ps for the late change (commit term, flat) |  | +108.9 ps | +80.3 ps | +108.9 ps | +80.3 ps | yes |
| Late change within 250 top cells, slices, tree, pins and outline frozen |  |  | 24 cells added, 0 moved |  |  | yes |
| Fix in metal: no cell added, base layers, M6, M7, pins and tree frozen |  |  |  | 0 added, 0 moved; 27 spares, 55 nets | 0 added, 0 moved; 27 spares, 55 nets | yes |
| Slice utilization 52% +/- 1; die at most 15,900 um2 | 51.4%; 15,533 um2 |  |  |  |  | yes |
| Top outline, channels, keep-out as at 1.125 GHz | | same | same | same | same | yes |
| Same pins as release 1.1 (`make check-pins`) | 312 of 312 | 528 of 528 | 528 of 528 | 528 of 528 | 528 of 528 | yes |
| SLVT at most 35% of cells (`make check-vt`) | 0% | 0% | 0% | 0% | 0% | yes |
| IR drop: 2.0% slice, 1.0% top | 0.27% | 0.55% (estimate) | 0.55% | 0.55% | 0.55% | yes |
| DRC and LVS | 0 / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass | yes |
| Fixed lookup latency, at most 16 cycles; 124 results per frame | 14 cycles | 14, 124 | 14, 124 | 14, 124 | 14, 124 | yes |
| Power on the workload | 26.25 mW | 141.27 mW with the slices | 141.29 mW | 141.27 mW | 141.29 mW |  |
| Cells placed, with spares | 15,169, 4 SRAMs | 8,834, 7 SRAMs | 8,858 | 8,834 | 8,858 |  |

Both grades pass the sign-off's twelve testbench runs on the RTL and the
netlists of every revision, with line coverage of 99 to 100% and mutant
scores of 30/30 and 20/20 in control logic on every level. `make bench`
adds eight runs for line writes at any slot spacing, debug reads while the
engine waits, cut `DBG_ADDR` writes, responses around a core reset and the
idle count at a reset release; every revision passes all twenty on the RTL
(each of the eight fails on release 1.3's RTL), and they were not run on
netlists. The fixed revisions' `apb` run also runs the write-error rule's
cases (`ro_write`), which fail on the RTL without the fix.

### Spare cells and the fix

| Level | Groups | Spare cells | Reach |
|---|---|---|---|
| `alpm_slice` | 13 (1.125 GHz), 14 (1.25 GHz) | 247 and 266 (1.7% and 1.8% of the final cells) | 40 um |
| `alpm` (every revision) | 10 | 190 (2.4% and 2.3% of the logic at placement) | 150 um |

`make check-spares` finds every planned group whole, and every logic cell
within the reach, on every final layout of both grades
(`runs/alpm/spares.rst`). The fix uses 27 spares and 55 nets at both
grades, and taps synthesis' own decode of the APB setup phase at 1.25 GHz.
Within a group its strong NOR2 and NAND2 drive the nets that reach
farthest, its nets whose pins lie more than 100 um apart are routed at
double spacing, and its final step fails on any edge slower than 280 ps
(slowest 163 to 178 ps; `make metal-slew-fault` shows it failing). Every fixed top's mask change list names M2 to M5 and V1 to V4 as
changed, and every other layer, M1, V5, M6, V6 and M7 among them, as
unchanged (`runs/alpm/metal_fix.rst`).

### Crosstalk

The block is timed without crosstalk, and the router's noise cures are off
(the integration notes, section Crosstalk). The hand-off SPEF carries the
coupling capacitance. The top's nets that run over the slices have these
slews at SS (`make over-slice-slew` on the base tops):

| Grade | Nets over the slices | Worst slew | Slower than the router's own 71.5 ps |
|---|---|---|---|
| 1.125 GHz | 820 | 183.9 ps (`u_slice2/bc_pivot_data[28]`) | 449 |
| 1.25 GHz | 833 | 176.0 ps (`u_slice2/bc_pivot_data[7]`) | 437 |

The limit is the Liberty's 320 ps, which every net meets.

## Status

Closed:

- Release 1.4: line writes land with their own slot's bubble at any slot
  spacing, with the top spacing writes to one memory by 3, 6 or 9 cycles;
  the debug read takes any cycle in which the engine makes no master
  access; register accesses around both resets and the idle count at a
  reset release are mended; the keep-out view holds the keep-out alone and
  `make keepout-check` checks it. Each defect has a testbench run that
  fails on release 1.3's RTL, and the lookup pipeline model lets slots come
  in any cycle. All ten configurations give SIGNOFF PASS in the clean runs.
- Release 1.3: area recovery at both grades and in all four revisions. The
  slice's hold repair uses delay cells at global route, with port hold
  budgets in both modes derived from the top (`make port-budgets`, checked
  by `make check-budgets`), scan chains stitched again by clock leaf, SRAM
  clock buffers on a feed of their own and a recovery stage after routing.
  The slice is 5.4% and 5.7% smaller and the chip has 40.5% and 38.0% of
  release 1.2's hold buffers. The top's repairs leave out the DC clock
  gates, and the fix routes its long nets at double spacing. Every target
  in the table above is met, and all ten configurations give SIGNOFF PASS
  on the working build of `d78537b`.
- Release 1.2 (`13cdfd1`): spare cells at both levels of both grades, the
  late change rebuilt on the new bases, and the write-error fix in metal on
  each revision of each grade.
- Spare cells: 19-cell groups planned after global placement on a grid with
  a stated reach, tied low, dont_touch, the flop plain and off the tree;
  every check and choice by kind leaves them out (the specification,
  section Spare cells). `make check-spares` checks each final layout and was
  seen failing on the slice with one group removed.
- Write-error fix: two RTL and testbench patch pairs in `eco/metal/`, a
  scripted stage that rewires spares on the routed top, routes the changed
  nets in a scratch session in which every other net is special wiring,
  and splices them into the start's DEF. The sign-off's frozen check with
  `base_layers` and held M6, M7 and their vias passes on all four fixed
  tops, with no cell added.
- Both grades place every pin from the pin files: left to the pin placer,
  99 of the top's pins moved once the slice had spares, since the top's
  netlist follows the slice's timing views.
- `make signoff` runs the scan shift and four-state reset simulations on
  the final netlist of every revision, and its four top sign-offs two at a
  time (above); in release 1.1's clean runs, with four top runs side by
  side, one was killed for memory.
- Release 1.1 (`4fa4780`), 1.0.1 (`7f1b6af`) and 1.0 (`4420496`).

Open:

- The 1.25 GHz slice's insertion meets release 1.1's 174.1 ps on the
  views' measure (159.6 ps) but not on the sign-off's (174.13 ps), which
  counts the clock port's driver.
- The 1.125 GHz top draws 131.655 mW, 0.15 mW above release 1.2's
  131.501 mW (release 1.3's target), mostly from the slices' 0.03 mW each.
  `make breakdown` and `make hold-spreads` were not run on release 1.4's
  layouts, so the hold-buffer counts and the power split are release 1.3's.
  How leakage splits between the SRAMs and the standard cells was not read.
- The top's scan chains are not stitched again: in release 1.3 the top's
  scan-class hold buffers rose from 78 to 142 (1.125 GHz) and from 53 to 84
  (1.25 GHz).
- The event counter's clock skew at 1.25 GHz was measured, not fixed, and
  SRAM clocks that arrive early were not tried. `make hold-spreads` reads
  the base top's flat timing only.
- The 1.125 GHz flat hold is +0.8 ps at FF, on the L1 SRAM's write data
  inside the slice (slice sign-off +4.7 ps). It passes, thinly.
- `signoff run --release` gave SIGNOFF PASS on both slices and the base
  tops of release 1.4 (working build, layouts equal to the clean runs'); it
  was not run on the late-change and fixed tops, whose clean runs with
  `--record` passed.
- Crosstalk is not analyzed: the timing has no delta delays, and the
  router's noise cures are off. Integration gets the SPEF with coupling
  capacitance and the slew of the nets over the slices (above).
- The SRAMs have typical-only timing and power views, so paths through them,
  power and IR drop are estimates.
- `make equiv-slice` compares the slice's placed netlist with its RTL; the
  final netlists of every level are compared by the sign-off command's own
  `equiv` and `rtl` checks. The fixed revisions have no project equivalence
  run of their own.

The RTL was frozen at commit `a624f9b` and changed once since, at commit
`0eb1273` (release 1.4, see the specification, section RTL freeze). The late
change and the write-error fix live in `eco/` as patches against these
sources, which make applies to a copy.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the testbench's twenty runs, the sign-off's twelve with mutants at
both levels, the slice flow through placement with its floorplan and
equivalence checks, and the early constraint checks of both levels in both
speed grades. Every other target
builds the grade that `GRADE` names (1125, the default, or 1250) in folders
of its own (`build/alpm_slice`, `build/alpm`, `build/alpm_eco`,
`build/alpm_metal`, `build/alpm_eco_metal`, and the same names with `_1250`
after `alpm`). Other targets:

| Target | What it does |
|---|---|
| `make` | test vectors, testbench, both levels of the base, the late-change revision and both fixed revisions to GDS, and the hand-off views of all four |
| `make bench`, `make bench-sim` | the testbench's twenty runs in Verilator or in the simulator: the twelve that the sign-off also runs, then eight for line writes at any slot spacing, debug reads, register accesses around resets and the idle count |
| `make place-slice`, `make recover-slice`, `make eco-slice`, `make gds-slice`, `make views-slice` | the slice through placement, routing, its area recovery and ECO stages, GDS, abstract and timing views |
| `make place-top`, `make balance-top`, `make eco-top`, `make gds-top` | the same for the top, with the clock balance stage after routing |
| `make eco-sources`, `make bench-eco`, `make synth-top-hier-eco` | the late-change revision's patched sources, its testbench and its synthesis |
| `make late-change`, `make gds-late-change` | the late change as an ECO on the base's routed top, and its GDS |
| `make metal-sources`, `make bench-metal`, `make synth-top-hier-metal` | the fixed revision's patched sources, its testbench (the twenty runs and `ro_write`) and its synthesis; `REVISION=eco` for the late change with the fix |
| `make metal-fix`, `make gds-metal`, `make mask-changes` | the write-error fix in metal on the routed top of the base (or `REVISION=eco`), its GDS, and the list of masks that differ from the start's GDS |
| `make handoff REVISION=base\|eco\|metal\|eco_metal` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and stand-alone SDC of both levels, with the pin order and the keep-out view, and for a fixed revision its mask change list, in `build/handoff/REVISION/` (`build/handoff_1250/REVISION/` for the 1.25 GHz grade) |
| `make handoff-check`, `make handoff-compare`, `make keepout-check` | the hand-off SDC read in a fresh timer session; the views that all four revisions share compared with the base's; the keep-out view holding the keep-out's placement blockage and M1 to M4 obstructions and nothing else |
| `make flat-timing-check`, `make flat-timing-check-eco`, `make flat-timing-check-metal`, `make view-error` | flat timing across the hierarchy of each revision (`REVISION=eco` for the late change with the fix), failing on negative slack or a clock balance over 10 ps; the slice views' error against it |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets of each level |
| `make check-vt` | the share of SLVT cells on each level's final layout, at most 35% |
| `make port-budgets`, `make check-budgets` | the slice's port hold budgets derived from flat timing at FF, and the check that no budget in either slice SDC is looser than flat timing allows |
| `make breakdown` | cells, area and power by class, and hold buffers by endpoint kind, at every level of the grade from the final databases and the sign-off runs |
| `make hold-spreads` | each endpoint's FF hold slack at every stage and in flat timing, with the spreads by endpoint class |
| `make check-pins` | every pin of each final layout against the pin files in `flow/pins` |
| `make check-spares` | every planned spare group whole on each final layout, no stray spare, every logic cell within the level's reach of a group |
| `make over-slice-slew` | the slew of the top's nets that run over the slices (for the crosstalk note) |
| `make scan-sim-slice`, `make scan-sim-top`, `make scan-sim-top-eco`, `make scan-sim-top-metal`, `make scan-sim-top-eco-metal` | scan shift simulations of the slice and of each revision's final top |
| `make reset-sim`, `make reset-sim-final` | four-state reset simulations of the synthesized netlists, and of the final slice and all four final tops |
| `make equiv-slice`, `make equiv-top-eco` | equivalence of the slice's netlist and of the late-change top with their RTL |
| `make faults` | every project check on its planted fault, each of which must fail |
| `make pictures` | the layout pictures in `doc/` |
| `make model` | the protocol models (outside CI) |
| `make signoff` | all four revisions of one grade from a clean build to GDS and hand-off views, the project's own checks, then the sign-off command on the grade's five configurations (`alpm_slice`, `alpm`, `alpm_eco`, `alpm_metal`, `alpm_eco_metal`, or the same with `_1250`) |

Build results go to `build/`, which may be a link to a cache folder.

A top's sign-off run takes up to about 10 GB of memory. `make signoff` runs
the four tops two at a time (`SIGNOFF_TOPS_AT_ONCE=2`), which a machine of
48 GB takes with the project's steps beside it; three top runs at once took
32 GB there, and four at once were killed for memory. Two `make signoff`
runs side by side on such a machine need `SIGNOFF_TOPS_AT_ONCE=1` each. A
run that was killed or crashed gives no verdict and fails its step.

## Required tools

- `signoff`, the project's sign-off command, configured in `signoff/`
- synthesis, the router, the simulator and the equivalence checker named in
  `tools/README.rst`, with their versions and the step each one runs
- OpenROAD (pictures, flat timing in `sta`), KLayout (GDS merge), Verilator
  (testbench), Python 3 (reference model and vectors)
- rumur (Debian package) for `make model`, and Xvfb (Debian package `xvfb`)
  for the congestion picture of `make congestion-top`; neither is used in CI

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `eco/` | the late-change revision's RTL and testbench patches, the write-error fix's two patch pairs in `eco/metal/`, their make includes |
| `tb/`, `tests/` | testbench, generated vectors in `tests/cases/`, scan and reset simulations |
| `model/`, `models/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of each level, checks and reports |
| `tools/` | tool commands, synthesis script, equivalence job, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
