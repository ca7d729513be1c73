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
footprint, 1.125 GHz and 1.25 GHz (`make GRADE=1125` or `GRADE=1250`). Each
grade is delivered in two revisions: the base, and a late-change revision
that adds `CTRL` bit 1 `IDLE_COMMIT` (commits also in idle cycles) by a
functional ECO on the base's routed top.

![The routed top at 1.25 GHz: four slices around the keep-out, master and queue SRAMs in the centre column](doc/alpm_1250_layout.png)

![The routed slice at 1.25 GHz: the SRAM band along the north edge, pivot array and compare to the south](doc/alpm_slice_1250_layout.png)

The pictures of the 1.125 GHz grade are `doc/alpm_layout.png` and
`doc/alpm_slice_layout.png`.

## Releases

Release 1.1 is commit `4fa4780` on `main`: both speed grades, each in both
revisions. `make signoff` and `make signoff GRADE=1250` ran on fresh clones
of it, with nothing beside the checkouts and side by side, in 70 and
69 minutes; every project step passed and the sign-off command gave
SIGNOFF PASS for all six configurations (`alpm_slice`, `alpm`, `alpm_eco`,
`alpm_slice_1250`, `alpm_1250`, `alpm_1250_eco`). `signoff run --release`
on the same clones then gave SIGNOFF PASS for all six; the 1.125 GHz tops
passed on a second run, since the first, started while the slice's release
run was still running, failed the sign-off's `levels` check
(`runs/make_signoff.rst`). The 1.125 GHz grade's layouts of this release
differ from release 1.0.1's: it took the fixes made for the new grade
(below).

The commits after `4fa4780` on `main` change only this README, the
integration notes and the records in `runs/`; they build the same layouts.

Release 1.0.1 is commit `7f1b6af`, the 1.125 GHz grade alone. Release 1.0
is commit `4420496`. Both were signed off the same way
(`runs/make_signoff.rst`).

## Targets and results

Figures are of the layouts that commit `4fa4780` (release 1.1) builds,
from the clean `make signoff` runs of that commit (`runs/make_signoff.rst`):
the sign-off command's whole runs, whose figures the record check found
equal to `runs/signoff.csv`, flat timing of the same layouts
(`make flat-timing-check`, `make flat-timing-check-eco`, each with
`GRADE=`), and the testbench. Figures that rest on the SRAMs' typical-only
timing and power views are estimates. Records: `runs/README.rst`. The
1.125 GHz grade was rebuilt and signed off again with the fixes made for the
new grade (planted high-fanout trees in the slice, the slice's and top's
grid, the top's clock trunk and hold-buffer removal, the synthesis
estimate's derate); release 1.0.1's figures are in `runs/signoff.csv`'s
history and `runs/make_signoff.rst`.

### 1.125 GHz grade

| Target (specification) | `alpm_slice` | `alpm` (base) | `alpm_eco` (late change) | Met |
|---|---|---|---|---|
| Core clock 888.9 ps at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup +132.3 ps | setup +52.4 ps; flat +46.8 ps | setup +52.6 ps; flat +46.8 ps | yes |
| Hold with 8 ps uncertainty, slow and fast corners | +11.5 ps (FF) | +9.5 ps (FF); flat +11.2 ps | +9.5 ps (FF); flat +11.1 ps | yes |
| APB 200 MHz asynchronous; scan shift 100 MHz with `scan_en` timed there | shift +6,494 ps | flat shift +213.1 ps | flat shift +212.3 ps | yes |
| Clock balance: slices' and top's registers within 10 ps (flat) | | 6.7 ps SS, 6.7 ps FF | 6.7 ps SS, 6.7 ps FF | yes |
| Valid inputs keep 60 ps for the late change | | commit term +150.6 ps (flat) | commit term +120.6 ps (flat), 30.0 ps spent | yes |
| Late change within 250 top cells, slices, tree, pins and outline frozen | | | 24 cells added, 0 moved | yes |
| Slice utilization 52%; die at most 15,900 um2 | 52.1%; 15,533 um2 | | | yes |
| Top 3:2, channels at most 12 um, die at most 130,000 um2, keep-out about 5% | | 438.9 x 291.6 um (1.505), 10.78 um, 127,987 um2, 5.06% | same | yes |
| SLVT at most 35% of cells (`make check-vt`) | 0% | 0% | 0% | yes |
| IR drop: 2.0% slice, 1.0% top | 0.26% | 0.51% (estimate) | 0.51% (estimate) | yes |
| DRC and LVS | 0 / pass | 0 / pass | 0 / pass | yes |
| Fixed lookup latency, at most 16 cycles; 124 results per frame | 14 cycles | 14 cycles, 124 | 14 cycles, 124 with the bit set and clear | yes |
| Power on the workload | 24.55 mW | 131.83 mW with the slices | 131.84 mW | |
| Cells | 15,999 placed, 4 SRAMs | 8,411 placed, 7 SRAMs | 8,435 placed | smaller than the first estimate |

### 1.25 GHz grade

| Target (specification) | `alpm_slice_1250` | `alpm_1250` (base) | `alpm_1250_eco` (late change) | Met |
|---|---|---|---|---|
| Core clock 800 ps at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup +60.7 ps | setup +39.8 ps; flat +37.5 ps | setup +39.8 ps; flat +37.5 ps | yes |
| Hold with 8 ps uncertainty, slow and fast corners | +7.6 ps (FF) | +9.9 ps (FF); flat +10.3 ps | +9.9 ps (FF); flat +10.3 ps | yes |
| Core budgets 40%, 45%, 50% of the period (320, 360, 400 ps); APB and scan shift as at 1.125 GHz | shift +6,079 ps | flat shift +144.0 ps | flat shift +144.0 ps | yes |
| Clock balance within 10 ps (flat) | | 3.0 ps SS, 6.1 ps FF | 3.0 ps SS, 6.1 ps FF | yes |
| Valid inputs keep 60 ps for the late change | | commit term +134.0 ps (flat) | commit term +98.7 ps (flat), 35.3 ps spent | yes |
| Late change within 250 top cells, slices, tree, pins and outline frozen | | | 24 cells added, 0 moved; frozen check passes | yes |
| Slice utilization 52%; die at most 15,900 um2 | 52.0%; 15,533 um2 | | | yes |
| Top 3:2, channels at most 12 um, die at most 130,000 um2, keep-out about 5% | | 438.9 x 291.6 um (1.505), 10.78 um, 127,987 um2, 5.06% | same | yes |
| The 1.125 GHz grade's pins (`make check-pins`) | 312 of 312 | 528 of 528 | 528 of 528 | yes |
| SLVT at most 35% of cells (`make check-vt`) | 0% | 0% | 0% | yes |
| IR drop: 2.0% slice, 1.0% top, slices at their own 26.21 mW | 0.20% | 0.55% (estimate) | 0.55% (estimate) | yes |
| DRC and LVS | 0 / pass | 0 / pass | 0 / pass | yes |
| Power on the workload | 26.21 mW | 141.10 mW with the slices | 141.12 mW | |
| Fixed lookup latency, at most 16 cycles; 124 results per frame | 14 cycles | 14 cycles, 124 | 14 cycles, 124; commit delay 8.3 cycles with the bit set, 32 clear | yes |
| Cells | 15,950 placed, 4 SRAMs | 8,551 placed, 7 SRAMs | 8,575 placed | |

Both grades pass the testbench's 12 runs on the RTL and the netlists, with
line coverage of 100% and the mutant scores of `runs/mutants.rst` (slice
30/30 and 19/20 in control, the one survivor proven unobservable at the
top's ports; top 30/30 and 20/20), since the RTL and testbench are shared.


## Status

Closed:

- Release 1.1 (`4fa4780`): clean `make signoff` of both grades and
  `signoff run --release` on all six configurations, as above.
- Release 1.0.1 (`7f1b6af`) and 1.0 (`4420496`), the 1.125 GHz grade alone.
- The 1.25 GHz grade is built beside the 1.125 GHz one: `GRADE` selects the
  build folders and configurations, and the constraints take their period
  and budgets from it (the specification, section Speed grades). The
  release layouts timed at 800 ps failed on five classes
  (`runs/alpm_1250/release_layouts_at_800.rst`), each closed at its cause
  (`runs/alpm_1250/closure.rst`).
- The slice's worst path was a 26-stage chain that the placer's slew repair
  built on a 273-load enable; every net of 48 loads or more now gets a
  planned tree (`runs/alpm_slice/buffering.rst`).
- The top's event counters were ripple chains because synthesis met its own
  estimate by 1 ps with no derate; the estimate now takes the sign-off's 5%
  (`runs/alpm/counter.rst`).
- The top's clock runs on a trunk of its own to the die centre and the
  slice columns, and the balance stage removes hold buffers that no path
  needs (`runs/alpm/clock_tree_plan.rst`).
- The slice's IR drop rose to 1.02% because the wider outline moved the
  SRAM clock buffers off their strap pair; a strap pair at each far row end
  brings it to 0.26% (`runs/alpm_slice/ir_drop.rst`). The top's grid gets an
  M7 pair over the pivot SRAMs and M6 straps over the slices
  (`runs/alpm/ir_drop_1250.rst`).
- SLVT is 0% on every level of both grades, by the project's own check
  (`make check-vt`, which fails above 35%, seen failing on a slice turned
  to SLVT).
- Both grades have the same pins: the 1.25 GHz floorplans place every pin
  from pin files written from the 1.125 GHz grade's floorplans
  (`make pin-files`), and `make check-pins` compares each final layout of
  both grades with them (seen failing on a pin moved by one track). Before,
  292 of the slice's 312 pins and 408 of the top's 528 differed between the
  grades (`runs/alpm_1250/pins.rst`).
- The flow mends the ports' buffers after each setup repair: on the first
  1.25 GHz top the repair after the tree had removed the buffer of the
  `upd_valid` input, which the sign-off's electrical check failed
  (`runs/alpm/port_buffers.rst`). At 1.125 GHz the mend finds nothing to do
  and the layouts are unchanged.

Open:

- At 1.125 GHz the slice's own clock tree came out 26.6 ps longer than the
  released one (189.3 ps of insertion at SS in its views against 162.7 ps;
  seven levels, 182 buffers), so the top's registers, which follow the
  slices, arrive at 343.7 ps (SS, mean), no earlier than the released
  342.4 ps (`runs/alpm_1250/closure.rst`). At 1.25 GHz the slice's tree has
  six levels and the top's registers arrive at 327.9 ps. Why the tree
  builder made the longer tree at 1.125 GHz was not looked into.
- The SRAMs have typical-only timing and power views, so paths through them,
  power and IR drop are estimates.
- `make equiv-slice` compares the slice's placed netlist with its RTL; the
  final netlists are compared by the sign-off command's own `equiv` and
  `rtl` checks.

The RTL is frozen at commit `a624f9b` (see the specification, section RTL
freeze). No report of the 1.25 GHz grade asked for an RTL change. The late
change lives in `eco/` as patches against the frozen sources, which make
applies to a copy.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the testbench on the RTL with mutants at both levels, the slice flow
through placement with its floorplan and equivalence checks, and the early
constraint checks of both levels in both speed grades. Every other target
builds the grade that `GRADE` names (1125, the default, or 1250) in folders
of its own (`build/alpm_slice`, `build/alpm`, `build/alpm_eco`, and the same
names with `_1250`). Other targets:

| Target | What it does |
|---|---|
| `make` | test vectors, testbench, both levels of the base and the late-change revision to GDS, and the hand-off views of both revisions |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator or in the simulator |
| `make place-slice`, `make eco-slice`, `make gds-slice`, `make views-slice` | the slice through placement, routing and its ECO stage, GDS, abstract and timing views |
| `make place-top`, `make balance-top`, `make eco-top`, `make gds-top` | the same for the top, with the clock balance stage after routing |
| `make eco-sources`, `make bench-eco`, `make synth-top-hier-eco` | the late-change revision's patched sources, its testbench and its synthesis |
| `make late-change`, `make gds-late-change` | the late change as an ECO on the base's routed top, and its GDS |
| `make handoff`, `make handoff REVISION=eco` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and stand-alone SDC of both levels, with the pin order and the keep-out view, in `build/handoff/REVISION/` (`build/handoff_1250/REVISION/` for the 1.25 GHz grade) |
| `make handoff-check`, `make handoff-compare` | the hand-off SDC read in a fresh timer session; the views both revisions share compared |
| `make flat-timing-check`, `make flat-timing-check-eco`, `make view-error` | flat timing across the hierarchy of each revision, failing on negative slack or a clock balance over 10 ps; the slice views' error against it |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets of each level |
| `make check-vt` | the share of SLVT cells on each level's final layout, at most 35% |
| `make scan-sim-slice`, `make scan-sim-top`, `make scan-sim-top-eco`, `make reset-sim` | scan shift and four-state reset simulations |
| `make equiv-slice`, `make equiv-top-eco` | equivalence of the slice's netlist and of the late-change top with their RTL |
| `make faults` | every project check on its planted fault, each of which must fail |
| `make pictures` | the layout pictures in `doc/` |
| `make model` | the protocol models (outside CI) |
| `make signoff` | both revisions of one grade from a clean build to GDS and hand-off views, the project's own checks, then the sign-off command on the grade's three configurations (`alpm_slice`, `alpm`, `alpm_eco`, or `alpm_slice_1250`, `alpm_1250`, `alpm_1250_eco`) |

Build results go to `build/`, which may be a link to a cache folder.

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
| `eco/` | the late-change revision: RTL and testbench patches, their make include |
| `tb/`, `tests/` | testbench, generated vectors in `tests/cases/`, scan and reset simulations |
| `model/`, `models/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of each level, checks and reports |
| `tools/` | tool commands, synthesis script, equivalence job, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
