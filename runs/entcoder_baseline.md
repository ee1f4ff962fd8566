# entcoder stock flow baseline

The entropy coder (`blocks/entcoder`, top `entcoder`) went through the stock
ORFS flow for asap7 in two configurations at a core period of 690 ps, side
by side with five cores each and other runs beside them, from a clean clone
of commit `28dec95`. Both had all three Vts allowed, CORNERS slow and fast,
a hold margin of 15 ps, every repair step on and RECOVER_POWER at 100, at a
CORE_UTILIZATION of 62. They differ only in the primary Vt. `make entcoder`
rebuilds them.

The baseline is the RVT configuration. Both lie inside the 10% band, and
RVT leaks 26% less than LVT. No pwrec pass had run on the block when this
record was committed.

## Configurations

Figures are from signoff 1.6d in fresh processes (`signoff run
signoff/entcoder.toml -D BASE=lvt|rvt`); the leakage is the CORE-class sum
of signoff's `power/instances.tsv` under the bench's workload
(`tools/signoff_leakage.py`).

| configuration | std cells | std-cell area (um2) | setup WS SS (ps) | setup failing endpoints | TNS (ps) | hold WS FF (ps) | TT CORE leakage (uW) | slew pins SS / TT / FF |
|---|---|---|---|---|---|---|---|---|
| lvt | 33,736 | 4,772.0 | -3.42 | 2 | -5.97 | +17.27 | 73.33 | 84 / 20 / 26 |
| rvt | 33,851 | 4,792.7 | -22.54 | 27 | -269.3 | +14.40 | 53.95 | 78 / 17 / 26 |

Cells by flavor in the RVT result are 25,081 RVT, 3,362 LVT and 5,408 SLVT,
beside 37,554 tap, end-cap, fill and decap cells. The cells cover 63.3% of
the core (4,792.7 of 7,629.1 um2). No pin breaks a capacitance limit, and
neither Liberty nor the constraints limit fanout.

## Period

The period was first set at 600 ps from two runs to the clock tree. That
routed run missed setup by 38.99 ps (RVT, 58 endpoints of the table's write
decode) and 60.26 ps (LVT, on the lookup), so the period was raised by the
58 ps that routing had cost beyond the tree's forecast, at the probes' rate
of 0.78 ps of slack per ps of period, to 690 ps (the entropy coder
specification, section Timing).

At 690 ps the routed slack rose by 16.5 ps (RVT) and 56.8 ps (LVT), not by
the 70 ps forecast. The stock power recovery at global route spends the
setup slack that the longer period gives. It ran down to +0.88 ps on its
global-route estimates, and routing then cost the RVT result 23 ps. A
longer period would be spent in the same way, so the routed slack cannot
be brought to +5% with RECOVER_POWER on. The RVT result lies at -3.3% of
the period, inside the band of 10%.

| scenario | setup WS (ps) | hold WS (ps) |
|---|---|---|
| func SS | -22.54 | +29.87 |
| func TT | +87.06 | +19.12 |
| func FF | +126.24 | +14.40 |
| test SS | -22.54 | +29.87 |
| test TT | +87.06 | +19.12 |
| test FF | +126.24 | +14.40 |

The TT and FF setup figures are those of the output ports (out_rst_n to
out_valid), which the port budget binds. The worst SS path is the lookup,
in which the input slice's symbol register drives the 256:1 code mux
through two buffers with fanouts of 23 and 82:

    fail setup/func/SS: -0.022537 ns (at least 0), u_in_slice.out_data[1]$_DFFE_PP_/Q to lookup_code[8]$_DFFE_PP_/D; 27 of 6047 endpoints miss, by 0.2693 ns in all
        82   54.7885    0.0891    0.0581    0.4929 v place2690/Y (BUFx6f_ASAP7_75t_L)

The LVT result's two failing endpoints are on the same lookup
(`u_in_slice.out_data[0]` to `lookup_len[1]`).

## Why the stock power recovery stopped

`repair_timing -recover_power 100` ran in the global-route stage for 1,627 s,
resized 3,406 instances and left the estimated worst setup slack at +0.883
ps (the log is in ps). Its last hundred iterations still resized 80 cells,
so it did not stop on 500 rejected moves in a row but at the close of its
candidate list:

    6100 |     -0.1% |     3402 |    0.883 | u_fifo.store[2][5]$_DFFE_PP_/D
    [INFO RSZ-0141] Resized 3406 instances.

It times on global-route estimates, and nothing repairs after it, so what
it leaves goes to the router as it is.

## Hold buffers

The repair after the tree inserted 70 hold buffers and the global-route
stage 4 more. The database holds 74.

## Sign-off of the baseline

| check | RVT at 690 ps |
|---|---|
| slack | fail: setup -22.54 ps at SS in both modes on 27 endpoints (inside the 10% band); hold passes |
| electrical | fail: 78 / 17 / 26 slew pins over at SS / TT / FF; capacitance passes |
| clocks, sdc, constrained, exceptions, corners, parasitics | pass |
| placement | pass (4 of 4), cells fill 63.3% of the core |
| routing | pass (4 of 4), 0 router violations |
| antenna | N/A: the kit has no antenna rules |
| grid, lvs, ir | pass (7 of 7, 7 of 7, 2 of 2); IR drop 0.48% on VDD and VSS |
| power | pass (21.43 mW under the workload) |
| equiv, structure, size | pass (31,914 cells without buffers and ties, against 25,000 planned and the check's limit of 37,500) |
| frozen | N/A: nothing is frozen |
| crossings | fail: the FIFO's words reach the output slice through logic behind the clock mux's select, which the check takes as a possible glitch, as on both imgpipe drops |
| drc | pass (3 of 3) on 36 of the die's 81 windows, with 14,341 unjudged markers in 10 rules that stock blocks break |
| design, bench | pass (14 of 14, 13 of 13) at 690 ps on commit `28dec95` |

The LVT configuration went through the same checks but grid, lvs, ir,
drc, design and bench, with the same outcomes and its own figures above.
Those six were not run on it, since it is not the baseline.

## Flow time and reproducibility

| stage | RVT elapsed (min) | CPU (min) | peak (GB) |
|---|---|---|---|
| synthesis | 1.6 | 1.6 | 0.8 |
| floorplan, taps, grid | 1.8 | 1.8 | 0.9 |
| placement | 6.8 | 9.1 | 1.3 |
| clock tree and hold repair | 2.7 | 3.8 | 1.4 |
| global route, repair, power recovery | 46.4 | 82.8 | 1.6 |
| detailed route | 70.1 | 253.5 | 9.5 |
| fill, final report, GDS | 2.7 | 3.1 | 1.9 |
| whole flow | 133.1 | | |

The LVT flow took 133.2 minutes. The sha256 of the RVT `6_final.odb` is

    73fc90c725d35cdec84f5b62586d4dc631bb2970246ce1528e2dba60aa39df52

A second build of the RVT configuration, `python3 tools/flow.py entcoder
rvt --period 690 --cores 4` in another clean clone of the same commit, ran
beside the first. It was paused twice with SIGSTOP, in its global route
and in its detailed route, to free memory for the runs beside it, so its
279.6 minutes say nothing of the flow's speed. Its `6_final.odb` has the
first build's sha256, and its `1_2_yosys.v` differs only in the `src`
attributes, which name the RTL by a path relative to the clone.

## Routing reference

The empty change list's replay (`python3 tools/null_route.py
blocks/entcoder/pwrec/full.toml`, from a clean clone of commit `04fd919`, beside the first
pass) routed the whole die again from the start's guides in 37.6 minutes
with 0 router violations, and its `route.json` carries the start's sha256.
That count is the reference for the routing bar of every pass on this
baseline. The rerouted layout's slack was not judged.

## Bound on the gain

`tools/bound.py blocks/entcoder/pwrec/full.toml` on the export of the
first pass (commit `04fd919`), which reads the frozen baseline unchanged:

    bound: standard-cell leakage 59.517 uW over CORE cells
    bound: 8377 of 8770 low-Vt cells have slack for one Vt step (guard 7.0 ps)
    bound: they hold 52.515 uW (88.2%); one step saves at most 47.302 uW (79.5%) against the 15% bar

The leakage here is pwrec's own at default activity, against signoff's
53.95 uW under the bench's workload. Shared slack is ignored, so the figure
bounds the gain from above and forecasts nothing.

## First run at 600 ps

The run at 600 ps, from a clean clone of commit `08fa521`, gave RVT 33,975
cells at 63.4% of the core, setup -38.99 ps at SS on 58 endpoints, hold
+16.86 ps, CORE leakage 54.99 uW and slew 99 / 0 / 30 pins, and LVT -60.26
ps on 17 endpoints and 75.01 uW. Its stock recovery resized 3,346
instances in 2,703 s. Every other sign-off check had the outcome that the
table above gives, with drc passing on 36 of 81 windows. Its databases were
replaced by the run at 690 ps.
