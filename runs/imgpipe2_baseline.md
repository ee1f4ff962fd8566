# imgpipe drop 2 baseline

Drop 2 (`blocks/imgpipe2`, top `imgpipe2`) went through the stock ORFS flow
for asap7 in two configurations at a pixel period of 1000 ps, side by side
with five cores each and other runs beside them, from a clean clone of
commit `a78614b`. Both had all three Vts allowed, CORNERS slow and fast, a
hold margin of 15 ps, every repair step on and RECOVER_POWER at 100, at a
CORE_UTILIZATION of 60. They differ only in the primary Vt. `make imgpipe2`
rebuilds them. No pwrec pass had run on the block when this record was
written.

## Configurations

Figures are from signoff 1.6d in fresh processes (`signoff run
signoff/imgpipe2.toml -D BASE=lvt|rvt`), and the leakage is the CORE-class
sum of signoff's `power/instances.tsv` under the bench's workload
(`tools/signoff_leakage.py`).

| configuration | std cells | std-cell area (um2) | setup WS SS (ps) | hold WS FF (ps) | setup failing endpoints | TT CORE leakage (uW) | SRAM leakage (uW) | slew pins SS / TT / FF |
|---|---|---|---|---|---|---|---|---|
| lvt | 54,786 | 7,037.2 | +6.61 | +13.91 | 0 | 73.39 | 1,675.7 | 931 / 113 / 9 |
| rvt | 54,176 | 7,025.0 | -5.02 | +16.87 | 4 func, 7 test | 55.90 | 1,675.7 | 260 / 53 / 54 |

Both are hold-clean in every mode and corner, and both lie inside the setup
band: the worst setup slack is -0.5% (RVT) and +0.7% (LVT) of the period,
against 10%. The RVT configuration leaks 24% less and is the baseline.
Capacitance violations are zero in both, and neither Liberty nor the SDC
limits fanout.

The RVT baseline misses setup at SS on a register-bus read path that the
stock repair did not close, in both modes:

    fail setup/func/SS: -0.005021 ns (at least 0), bus_addr[5] to u_cfg.bus_rdata[1]$_SDFFE_PN0P_/D; 4 of 5575 endpoints miss, by 0.01349 ns in all
    fail setup/test/SS: -0.005021 ns (at least 0), bus_addr[5] to u_cfg.bus_rdata[1]$_SDFFE_PN0P_/D; 7 of 5575 endpoints miss, by 0.01585 ns in all

The read mux now selects among 80 coefficients in three stages of unequal
size. No closure beyond the stock flow's own is made, so signoff's slack
check fails on the baseline, and a pass's result is held to no worse WNS
and TNS and no newly failing endpoint.

| figure (RVT) | SS func | SS test | TT func | FF func |
|---|---|---|---|---|
| setup WS (ps) | -5.02 | -5.02 | +130.54 | +159.15 |
| hold WS (ps) | +44.02 | +44.02 | +29.07 | +16.87 |

The test mode gives the func mode's figures at TT and FF.

The baseline holds 48,797 RVT, 1,537 LVT and 3,842 SLVT cells and thirteen
SRAMs (`imgpipe2_rvt_placement.png`). Cells and SRAMs fill 60.9% of the
core (signoff's `utilisation_pct`; 7,025.0 um2 of cells and 4,564.6 um2 of
SRAMs in 19,117.8 um2). The macro placer found no solution at a
CORE_UTILIZATION of 66 (MPL-0040), and at 62 the rows left beside the SRAMs
would have been 81% full.

The database holds 2,489 hold buffers (`hold*`), none in `3_place.odb`
and 2,494 after the tree. The post-tree repair's closing line reports
fewer:

    [INFO RSZ-0046] Found 546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1883 hold buffers.

Hold repair at global route found no violation. The difference between
the log and the database was not traced, as on drop 1.

## Why the stock power recovery stopped

`repair_timing -recover_power 100` ran in the global-route stage for 939 s
and ended at the close of its candidate list, with 1,002 instances resized
and the estimated worst setup slack at +0.096 ps (the log is in ps):

    5400 |     -0.0% |      991 |    0.096 | g_stage[0].u_filter.line_sum[0][97]$_DFFE_PP_/D
    [INFO RSZ-0141] Resized 1002 instances.

It times on global-route estimates, and nothing repairs after it, so what
it leaves goes to the router as it is.

## Power grid

Drop 1 has 151 end-cap and fill VSS pins cut off from the grid in the 2 um
row segment between its right SRAM column and the core edge. That segment's
M2 rail starts at 152.55 um, and the core grid's nearest VSS strap on M5
lies at 152.47 to 152.59 um, so it overlaps the rail by 36 nm, too little
for a via. A second VSS strap inside the segment runs only alongside the
SRAMs, so the rows beyond their ends stay unconnected. Drop 2 takes its own
tapcell script (`blocks/imgpipe2/flow/tapcell.tcl`), which removes every
row segment under 10.8 um, two M5 strap pitches, so that each row that is
left holds a full strap pair. The flow's own IR-drop analysis then ran:

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

signoff's grid (7 of 7), lvs (7 of 7) and ir (2 of 2) pass on both
configurations. Drop 1 keeps its flaw.

## Sign-off of the baseline

| check | RVT baseline |
|---|---|
| slack | fail: setup -5.02 ps at SS in both modes (above); hold passes |
| electrical | fail: 260 / 53 / 54 slew pins over at SS / TT / FF; capacitance passes |
| clocks, sdc, constrained, exceptions, corners, parasitics | pass |
| placement | pass (4 of 4) |
| routing | pass (4 of 4), 0 router violations |
| antenna | N/A: the kit has no antenna rules |
| grid, lvs, ir, macros | pass |
| power | pass (51.00 mW under the workload; CORE leakage 55.90 uW) |
| equiv | pass (6 of 6) |
| frozen | N/A: the baseline's configuration freezes nothing |
| size | pass (55,021 cells after synthesis against 53,000 planned) |
| structure | fail: six unread inputs (`bus_wdata[10]` to `[15]`), as on drop 1 |
| crossings | fail: see below |
| drc | pass (3 of 3) on 45 of the die's 225 windows, with 13,195 unjudged markers in 14 rules that stock blocks break (LVT: 13,239 in 13 rules) |

The crossings check, which drop 1's record did not run, finds two faults
that the shared modules bring. Synthesis merged the FIFO's top write-pointer
bit with its Gray copy, so the synchronizer samples `u_fifo.wr_bin[3]`,
which no `[[crossing]]` names. And the path from the FIFO's words to the
output slice passes logic that the clock mux's select gates, which the
check takes as a possible glitch. Both come from drop 1's `async_fifo.sv`
and its top, which drop 2 reads unchanged.

signoff's routing check on the LVT configuration was stopped by the
kernel's out-of-memory killer (`openroad exited with -9`) while other runs
were going, and was not repeated.

## Flow time and reproducibility

| stage | RVT elapsed (min) | CPU (min) | peak (GB) |
|---|---|---|---|
| synthesis | 3.9 | 4.0 | 0.8 |
| floorplan, macros, taps, grid | 4.5 | 7.8 | 1.0 |
| placement | 8.0 | 12.5 | 1.6 |
| clock tree and hold repair | 5.4 | 13.4 | 2.0 |
| global route, repair, power recovery | 33.8 | 109.4 | 2.4 |
| detailed route | 95.5 | 386.8 | 14.9 |
| fill, final report, GDS | 5.5 | 6.0 | 2.5 |
| whole flow | 156.6 | | |

The LVT flow took 159.0 minutes. The detailed route took half again as long
as drop 1's (49.2 minutes on seven cores at 46% utilization).

The sha256 of the RVT `6_final.odb` from the first clean clone is
`5ac5261f8c4a84084d212628c284daebcb99b9e11608679a0ad509bf8d4a082a`.
A second build of the RVT configuration, from another clean clone of the
same commit, was stopped by the kernel's out-of-memory killer in its
detailed route while sign-off and CI runs went beside it. Up to that point
its `2_floorplan.odb`, `3_place.odb`, `4_cts.odb` and `5_1_grt.odb` had
the first build's sha256. The same clone's flow was then resumed with
`python3 tools/flow.py imgpipe2 rvt --period 1000 --cores 5`, which kept
its finished stages and ran the detailed route and the finish again
(103.0 minutes of detailed route beside two entropy coder routes and a
pass). Its `6_final.odb` has the first build's sha256:

    5ac5261f8c4a84084d212628c284daebcb99b9e11608679a0ad509bf8d4a082a  build/imgpipe2/rvt/results/asap7/imgpipe2/base/6_final.odb

Its `1_2_yosys.v` differs from the first build's only in the `src`
attributes, which name the RTL by a path relative to the clone.

## Routing reference

The empty change list's replay (`python3 tools/null_route.py
blocks/imgpipe2/pwrec/full.toml`, from a clean clone of commit `29dd12b`, beside the first
pass) routed the whole die again from the start's guides in 55.0 minutes
with 0 router violations, and its `route.json` carries the start's sha256.
That count is the reference for the routing bar of every pass on this
baseline. The rerouted layout's slack was not judged.

## Bound on the gain

`tools/bound.py blocks/imgpipe2/pwrec/full.toml` on the export of the first
pass (commit `29dd12b`), which reads the frozen baseline unchanged:

    bound: standard-cell leakage 69.760 uW over CORE cells
    bound: 5120 of 5379 low-Vt cells have slack for one Vt step (guard 7.0 ps)
    bound: they hold 60.072 uW (86.1%); one step saves at most 54.133 uW (77.6%) against the 15% bar

The leakage here is pwrec's own at default activity, against signoff's
55.90 uW under the bench's workload. Shared slack is ignored, so the figure
bounds the gain from above and forecasts nothing.
