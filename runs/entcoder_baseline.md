# entcoder stock flow baseline

The entropy coder (`blocks/entcoder`, top `entcoder`) went through the stock
ORFS flow for asap7 in two configurations at a core period of 690 ps, side
by side with seven cores each, from a clean clone of commit `f3e5033`. Both
had all three Vts allowed, CORNERS slow and fast, a hold margin of 15 ps,
every repair step on and RECOVER_POWER at 100, at a CORE_UTILIZATION of 62.
They differ only in the primary Vt. `make entcoder` rebuilds them.

The baseline is the RVT configuration. Both meet setup and hold in every
mode and corner, and RVT leaks 34% less than LVT. No pwrec pass had run on
this baseline when this record was written.

## Configurations

Figures are from signoff 1.6d in fresh processes (`signoff run
signoff/entcoder.toml -D BASE=lvt|rvt`); the leakage is the CORE-class sum
of signoff's `power/instances.tsv` under the bench's workload
(`tools/signoff_leakage.py`).

| configuration | std cells | std-cell area (um2) | setup WS SS (ps) | setup failing endpoints | hold WS FF (ps) | TT CORE leakage (uW) | slew pins SS / TT / FF |
|---|---|---|---|---|---|---|---|
| lvt | 33,899 | 4,780.0 | +2.78 | 0 | +13.33 | 77.56 | 47 / 0 / 0 |
| rvt | 33,979 | 4,801.5 | +4.02 | 0 | +14.25 | 50.86 | 66 / 2 / 3 |

Cells by flavor in the RVT result are 25,461 RVT, 3,246 LVT and 5,272
SLVT, beside 38,030 tap, end-cap, fill and decap cells. Signoff's placement
check puts them at 63.1% of the core (7,666.9 um2). No pin breaks a
capacitance limit, and neither Liberty nor the constraints limit fanout.
Synthesis gives 35,514 cells.

## Period

The period was first set at 600 ps from two runs to the clock tree. That
routed run missed setup by 38.99 ps (RVT, 58 endpoints of the table's write
decode) and 60.26 ps (LVT, on the lookup), so the period was raised by the
58 ps that routing had cost beyond the tree's forecast, at the probes' rate
of 0.78 ps of slack per ps of period, to 690 ps (the entropy coder
specification, section Timing).

The stock power recovery at global route spends the setup slack that a
longer period gives. In this run it resized 2,571 instances and ran down to
+0.072 ps on its global-route estimates; the routed RVT result then came
out at +4.02 ps. A longer period would be spent in the same way, so the
routed slack cannot be brought to +5% of the period with RECOVER_POWER on.
The RVT result lies at +0.6% of the period.

| scenario | setup WS (ps) | hold WS (ps) |
|---|---|---|
| func SS | +4.02 | +36.01 |
| func TT | +99.47 | +23.19 |
| func FF | +151.03 | +14.25 |
| test SS | +4.02 | +36.01 |
| test TT | +99.47 | +23.19 |
| test FF | +151.03 | +14.25 |

The TT and FF setup figures are those of out_rst_n into the output slice,
which the port budget binds. The worst SS path is the lookup, from the
input slice's symbol register to the code register:

    setup/func/SS: 0.004015 ns (at least 0), u_in_slice.out_data[1]$_DFFE_PP_/Q to lookup_code[5]$_DFFE_PP_/D

The LVT result's worst SS path is on the same lookup.

## Why the stock power recovery stopped

`repair_timing -recover_power 100` ran in the global-route stage for 492 s
and left the estimated worst setup slack at +0.072 ps (the log is in ps).
Its last hundred iterations still resized 25 cells, so it stopped at the
close of its candidate list, not on 500 rejected moves in a row:

    6000 |     -0.1% |     2546 |    0.072 | u_out_slice.out_data[31]$_DFFE_PP_/D
    final |     -0.1% |     2571 |    0.072 | u_out_slice.out_data[31]$_DFFE_PP_/D
    [INFO RSZ-0141] Resized 2571 instances.

It times on global-route estimates, and nothing repairs after it, so what
it leaves goes to the router as it is.

## Hold buffers

The repair after the tree inserted 78 hold buffers, and the global-route
stage's repair found no hold violation. The database holds 78.

## Sign-off of the baseline

| check | RVT at 690 ps |
|---|---|
| slack | pass (30 of 30): setup +4.02 ps at SS, hold +14.25 ps at FF |
| electrical | fail: 66 / 2 / 3 slew pins over at SS / TT / FF; capacitance passes |
| clocks, sdc, constrained, exceptions, corners, parasitics | pass |
| placement | pass (4 of 4) |
| routing | pass (4 of 4), 0 router violations |
| antenna | N/A: the kit has no antenna rules |
| grid, lvs, ir | pass (7 of 7, 7 of 7, 2 of 2); IR drop 0.51% on VDD and 0.53% on VSS |
| power | pass (21.52 mW under the workload) |
| equiv, structure, size, rtl | pass (size: 32,084 cells without buffers and ties, against 25,000 planned and the check's limit of 37,500) |
| design, bench, coverage, mutants, gatesim | pass (14 of 14, 13 of 13, 3 of 3, 2 of 2, 14 of 14) |
| frozen | N/A: nothing is frozen |
| crossings | fail: the FIFO's words reach the output slice through logic behind the clock mux's select, which the check takes as a possible glitch, as on both imgpipe drops |
| drc | pass (3 of 3) on 36 of the die's 81 windows, with 14,237 unjudged markers in 11 rules that stock blocks break |
| record | N/A in the run that wrote its figures to `runs/signoff.csv` (`--record`); the run before it had no row to compare |

The LVT configuration went through the same checks with the same outcomes
but for electrical (47 / 0 / 0 slew pins) and its own figures above. The
record row is the RVT result's. `runs/signoff.csv` is written by `signoff
run signoff/entcoder.toml -D BASE=rvt --record`.

## Flow time and reproducibility

| stage | RVT elapsed (min) | CPU (min) | peak (GB) |
|---|---|---|---|
| synthesis | 0.9 | 0.8 | 0.8 |
| floorplan, taps, grid | 0.9 | 0.9 | 0.9 |
| placement | 2.5 | 5.3 | 1.3 |
| clock tree and hold repair | 0.9 | 1.9 | 1.3 |
| global route, repair, power recovery | 11.6 | 35.7 | 1.6 |
| detailed route | 15.8 | 98.5 | 11.1 |
| fill, final report, GDS | 1.6 | 1.8 | 1.8 |
| whole flow | 34.1 | | |

The LVT flow took 34.6 minutes beside it. The sha256 of the RVT
`6_final.odb` is

    14889c4e4d0298b6c39bc0a657cf73c82658347755f7a150375d69b81e567077

A second build of the RVT configuration, `python3 tools/flow.py entcoder
rvt --period 690 --cores 4` at nice 19 in another clean clone of the same
commit, ran beside the first and took 55.8 minutes. Its `6_final.odb` has
the first build's sha256, and its `1_2_yosys.v` differs only in the `src`
attributes, which name the RTL by a path relative to the clone.

## Routing reference

The empty change list's replay (`python3 tools/null_route.py
blocks/entcoder/pwrec/full.toml --threads 6`, from the clean clone of
commit `f3e5033`) routed the whole die again from the start's guides in
9.0 minutes with 0 router violations, and its `route.json` carries the
start's sha256. That count is the reference for the routing bar of every
pass on this baseline. The rerouted layout's slack was not judged.

## Bound on the gain

`tools/bound.py blocks/entcoder/pwrec/full.toml` on the export that `pwrec
optimize` wrote from this baseline (commit `f3e5033`; the optimize was
stopped once its export was written):

    bound: standard-cell leakage 54.896 uW over CORE cells
    bound: 8207 of 8518 low-Vt cells have slack for one Vt step (guard 7.0 ps)
    bound: they hold 47.925 uW (87.3%); one step saves at most 43.157 uW (78.6%) against the 15% bar

The leakage here is pwrec's own at default activity, against signoff's
50.86 uW under the bench's workload. Shared slack is ignored, so the figure
bounds the gain from above and forecasts nothing.

## Earlier baseline at 690 ps

The baseline frozen before this one (record commit `04fd919`) was built
at 690 ps from a clean clone of commit `28dec95`, whose table builder let
the lookup stage take a beat between the identity build and a commit that
waited through it. Its RVT result had 33,851 cells, setup -22.54 ps at SS
on 27 endpoints of the lookup (TNS -269.3 ps), hold +14.40 ps, CORE
leakage 53.95 uW and slew 78 / 17 / 26 pins, and its LVT result -3.42 ps
and 73.33 uW. Its stock recovery resized 3,406 instances in 1,627 s on the
machine of that time, and its `6_final.odb` had the sha256 `73fc90c7...`
from two clean clones. A first pwrec pass on it was stopped in its
relaxation to free memory and gave no result. `python3 tools/flow.py
entcoder rvt --period 690 --cores 6` in a clean clone of `04fd919`, run on
the current machine, gave the same
`73fc90c7...` sha256 in 34.3 minutes, so the tools here rebuild the earlier
result byte for byte, and the move from -22.54 to +4.02 ps comes from the
changed netlist, which the placement and the stock repairs then follow. It
was replaced by the run above.

## First run at 600 ps

The run at 600 ps, from a clean clone of commit `08fa521`, gave RVT 33,975
cells at 63.4% of the core, setup -38.99 ps at SS on 58 endpoints, hold
+16.86 ps, CORE leakage 54.99 uW and slew 99 / 0 / 30 pins, and LVT -60.26
ps on 17 endpoints and 75.01 uW. Its stock recovery resized 3,346
instances in 2,703 s. Of the sign-off checks of that time (the table above
without coverage, mutants, gatesim, rtl and record), every other one had
the outcome that the table above gives, with drc passing on 36 of 81
windows. Its databases were replaced by the runs at 690 ps.
